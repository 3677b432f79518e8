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

Release build
-------------

The release build ran ``make signoff``'s steps from a clean checkout at 8 threads: every stage of commit ``defb536``
to the clock tree, then commit ``b89a182`` (the final stage's supply connection and the antenna loop) for routing and
the final views, and commit ``2e5b55f`` (the new cases) for the sign-off. The clock tree stage was finished by hand
once, when its make process was stopped: the stage's database and log are the stage's own, and its input hash was
written as make writes it. The own checks ran from the main checkout's scripts on the release build's final files.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis and floorplan
     - 72,842 cells without synthesis buffers; core 4,290.72 by 858.06 um at 52.8%
     - 5 min
   * - placement and cloning
     - WNS +0.029 ns, TNS 0 after 338 clones; 59% utilization
     - 16 min
   * - scan chains
     - 8 chains: the AXI domain's 316 flops on chain 0, 1,588 or 1,589 core flops on each of the others
     - 10 s
   * - clock trees and repair
     - WNS -0.145 ns, TNS -0.147 ns; hold +0.048 ns after 1,945 hold buffers; 114 split buffers; 65% utilization
     - 12 min
   * - global routing and repair
     - no overflow; WNS -0.642 ns at global route, -0.138 ns (TNS -0.333 ns) after repair; hold +0.008 ns;
       658 diodes
     - 10 min
   * - detailed routing
     - no violation after the last pass; antenna violations 17, 1 and none after two rounds
     - 62 min
   * - final views and GDS
     - database, DEF, netlist, SPEF and GDS
     - 2 min

Sign-off (``signoff run signoff/meghna_sfd.toml``, all checks, both modes, three corners):

.. code-block:: text

    PASS  design, size, bench, coverage, placement, antenna, crossings, grid, macros, parasitics,
          corners, exceptions, constrained, sdc, routing
    FAIL  structure    constant_output: s_axil_bresp[0], s_axil_rresp[0]; unread_input: s_axil_wdata[31:24], wstrb[3]
    FAIL  electrical   capacitance: place36097/X 359.1 fF (at most 300); port_buffers: 152 ports
    FAIL  slack        setup/func/slow -0.4714 ns, 35 of 23690 endpoints, by 2.557 ns in all
                       hold/func/fast -0.054375 ns, 19 endpoints; hold/shift/slow -0.11825 ns (axi_rst_n)
    FAIL  clocks       slew/func/typ 153.94 ps (at most 150), 2 of 11437 pins
    FAIL  gatesim      final netlist: 8 of 11 runs lose their reports, from every start
    FAIL  rtl          macros: history[0].bank.memory.macro/A_CLK differs from the RTL (5,900 registers follow)
    FAIL  equiv        history[0].bank.sram_clock_gate and its SRAM's A_CLK; every other register proved
    PASS  mutants, lvs
    DRC   the front, back, wells and four of the six extra decks had finished with no marker after about
          70 minutes; two extra decks were still running after 85 minutes of CPU each, and power, IR drop,
          goals, faults and record had not reported, when this record was written

Own checks on the final design:

.. code-block:: text

    scan_shift: PASS, 8 chains, 11437 flops, 4768 cycles, 26707 bits checked, 0 mismatches
    fanout: PASS, 11437 register and 512 SRAM outputs within 24 loads, largest 24
    four_state: FAIL, 201 unknown output cycles ..., the first UNKNOWN rpt_valid = x in cycle 3336, phase 1
    netlist_latency: netlist workload: BENCH FAIL, detect_latency_cycles none
    clocks: FAIL, 8 misses (SRAM clock lead 0.10 to 0.93 ns; clock pin slew 0.152 ns at typical)
    each check's planted fault: rejected

The clock report on the final database (``scripts/clock_report.tcl``, extracted parasitics at nominal RC):

.. code-block:: text

    Standard cells over the core without macros: 56.2%; cells and macros over the core: 65.0%
    clock     corner  registers     min    mean     max    skew   (latency at register clock pins, ns)
    clk       slow      11121   2.354   2.617   3.001   0.647
    clk       fast      11121   1.075   1.193   1.363   0.289
    axi_clk   slow        316   2.797   2.825   2.930   0.133
    axi_clk   fast        316   1.186   1.199   1.247   0.061
    SRAM clock lead over its bank registers at slow, banks 0 to 7 (ns):
              -0.100 -0.794 -0.931 -0.434 -0.336 -0.455 -0.437 -0.513

The gate-level failure traced to the clock tree stage: bank 0's SRAM clock gate had been joined to the root buffer
of that bank's gated data clock, so its SRAM clocked only while the data registers were enabled. Commit ``33dbd4f``
joins SRAM clock gates to the free-running tree only. The four-state failure is the one that the RTL freeze answers
(the pending FI job's offsets had no reset). The remaining misses each have a flow change since; see
``signoff/pending``.

Build of the frozen RTL
-----------------------

A clean checkout of commit ``33dbd4f`` (the frozen RTL with the flow changes above) was built at 4 threads. Its
figures through global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement and cloning
     - WNS -0.074 ns, TNS -0.101 ns (as in the CI run of ``3fdfcfc``)
   * - clock trees and repair
     - WNS -0.013 ns, hold +0.096 ns; every SRAM clock leads its bank registers by 0.56 to 0.70 ns at slow; clock
       pin slew 176 ps at typical on a register hanging on a trunk net (commit ``76bdf5c`` answers it)
   * - global routing and repair
     - no overflow; WNS -0.455 ns at global route, -0.117 ns (one path in the FI despreader) after repair; hold
       +0.093 ns; 567 diodes

Detailed routing was running when this record was written.
