Back end to GDS
===============

These runs took the design from its placed database through scan stitching, clock trees, global and detailed
routing, antenna repair and fill to a GDS, and ran the sign-off on the result. Timing is the functional mode at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty; hold is the fast corner. Flow figures use the
flow's own parasitics (placement or global-route estimates); sign-off figures use sign-off's extraction.

Trial build
-----------

The first pass ran the new back-end stages on the placed database of commit ``27b5d56`` (the RTL before the timing
fixes), in a build folder of its own, at 4 to 6 threads. The stitch stage did not exist yet, so the trial has no scan
chains: every scan input is open.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - clock trees and repair
     - WNS -1.68 ns, TNS -80.5 ns (the RTL's own paths); hold +0.050 ns after 1,292 hold buffers; 65% utilization
     - 14 min
   * - global routing and repair
     - no overflow (Metal2 57.6%, Metal3 58.0%, Metal4 20.2%, Metal5 27.3% used); WNS -2.38 ns at global route,
       -2.09 ns after repair; hold +0.032 ns; 37 diodes; 334,652 fill cells
     - 24 min
   * - detailed routing
     - 21,470 violations after the first pass, none after the last; antenna violations 11, 1, 1 and none after
       three rounds of diodes and routing
     - 92 min
   * - GDS
     - merged by KLayout from the DEF and the kit's cell and SRAM layouts
     - 19 s

The clock report on the trial tree showed what the tree builder leaves on this floorplan:

.. code-block:: text

    clk       slow      10646   2.460   2.773   3.083   0.623     (latency min, mean, max, skew, ns)
    MISS clk tree net clknet_0_rotator/product_clock drives 32 pins, limit 8
    MISS clock pin slew 0.291 ns at typical at bank_mux/pair_word[13]$_DFF_P_, limit 0.150 ns
    MISS crossing registers of the two clocks differ by -0.231 ns at fast, window 0.220 ns

The 291 ps slew came from a leaf net 1,220 um wide with four registers, and the 0.23 ns at the fast corner from
delay cells at the AXI tree's root, which slow down less than buffers do at the fast corner. The clock tree stage now
splits every clock net over 8 loads or with registers spread over more than 300 um behind buffers at the centre of
each group, puts a buffer beside each SRAM clock pin, and matches the AXI tree with buffers.

The trial's sign-off run (every check, on the trial's GDS) gave these failures, each with its cause and what
changed:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause and change
   * - grid
     - 703,856 supply pins on no net
     - cells added after the power grid stage had no supply connection; the final stage now runs ``global_connect``
   * - parasitics, gatesim
     - 355 nets without parasitics; the netlist did not elaborate
     - clones and the AXI delay buffers shared their names with their nets; the nets are now named apart
   * - electrical
     - an SRAM output at 81.6 fF (limit 64 fF), two drivers over 300 fF, ten tree nets with 32 loads
     - repair now keeps 20% slew and capacitance margins; tree nets are split to 8 loads
   * - slack
     - setup -2.04 ns (the old RTL); hold -0.067 ns at slow on SRAM inputs; hold -0.060 ns in shift mode at fast on
       ``axi_rst_n``
     - the RTL fixes; a hold margin of 0.1 ns; the flow now repairs the reset ports' hold, which only shift mode
       times
   * - clocks
     - clock pin slew 187.7 ps at typical (limit 150 ps)
     - the clock net splitting above
   * - constrained
     - 10,962 unconstrained scan inputs
     - no chains in the trial; the stitch stage connects them
