Placement at the real clock
===========================

The flow was run through placement and register cloning on the designed floorplan: a 5:1 core sized from the
synthesized area at 53% starting utilization, the SRAMs in two rows by query (north row R0, south row MX, pairs flush
with the west and east edges), Metal1 rails, TopMetal1 straps and Metal5 over the SRAM rows, every flop replaced by
``sg13g2_sdfrbpq_1`` before the grid, timing-driven global placement, detailed placement, and cloning of registers
that drive more than 24 loads. The figures below are the functional mode at the slow corner with 5% OCV and 0.2 ns
setup uncertainty, read with ``constraints/meghna_sfd_func.sdc`` on placement parasitics with ideal clocks.

First run
---------

The first placement of commit ``a577898`` missed the clock by 2.77 ns. The worst path groups were:

.. code-block:: text

     slack  paths  start -> end
    -2.769    120  axil_regs/miss_limit -> search_ctrl/block_offset
    -1.876     16  power_det/best_cell -> report/rpt_data
    -1.508     57  power_det/best_cell -> report/slot.data
    -1.344     12  axil_regs/miss_limit -> search_ctrl/fi_offset
    -0.944     48  power_det/best_cell -> tracker/carrier.position

Two causes stood out. The configuration registers sit at the west end beside the AXI pins, and the tracker's miss
limit crossed about 2 mm into the search controller's next-offset logic in the same cycle. The block decision, the
tracker's position adders and the report buffer's slot selection also formed one cycle of about 8.9 ns.

Fix
---

The specification now gives the core a registered copy of the configuration and gives every generated report one
register before the report buffer, which moves the detection latency from 40 to 41 cycles (limit 44). The search
controller registers the decision bases, the one-hot carrier selects and the loss flags one cycle ahead from their
next-state values, so its behaviour at the ports is unchanged. The model and the cases follow the specification, and
all ten bench runs pass.

Second run
----------

Commit ``27b5d56``, built from a clean checkout by ``make ci`` (the same run that CI makes):

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - WNS, after placement
     - not recorded
     - -2.36 ns
   * - WNS, after cloning
     - -2.77 ns
     - -2.16 ns
   * - TNS, after cloning
     - -412 ns
     - -122 ns
   * - hold WNS at fast, ideal clocks
     - -0.74 ns
     - -0.74 ns
   * - synthesized cells without buffers
     - 68,667
     - 71,980
   * - core
     - 4,196 by 839 um
     - 4,253 by 851 um
   * - utilization after placement
     - not recorded
     - 60%
   * - register clones
     - not recorded
     - 356

.. code-block:: text

     slack  paths  start -> end (second run, after cloning)
    -2.161      8  search_ctrl/decision_select -> search_ctrl/offset_lost
    -1.545     88  search_ctrl/decision_select -> search_ctrl/block_offset
    -1.037      8  search_ctrl/advance (clone) -> search_ctrl/job_sosf_index
    -0.769      8  carrier_enable -> search_ctrl/blocks_count
    -0.683     11  carrier_enable -> search_ctrl/skipped_count

The target of this stage, a WNS no worse than -0.37 ns, is not met. Every remaining path of more than 0.5 ns lies in
the search controller: the decision's superframe-length select and the next-offset sum still share a cycle with the
loss-range compare, and the 32-bit SKIPPED and BLOCKS counters are mapped as ripple adders. The hold figure is from
ideal clocks and is left to the clock tree stage. Not checked in this run: clock trees, routing, and any corner but
the slow one for setup.

Third run, on the frozen RTL
----------------------------

The search controller, rotator, noise estimate, tracker and FI despreader were retimed without any change at the
ports: decision sums and the noise update are formed ahead of the decision cycle, the skipped-offset count is kept
in carry-save form, the block count and the writes that a decision adds are registered ahead, and the rotator's
segment is a one-hot select. The bench passes with the same figures. The CI run of commit ``3fdfcfc`` (the frozen
RTL of ``0bb2687``), from a clean checkout:

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - WNS, after cloning
     - -2.16 ns
     - -0.074 ns
   * - TNS, after cloning
     - -122 ns
     - -0.101 ns
   * - synthesized cells without buffers
     - 71,980
     - 72,959
   * - core
     - 4,253 by 851 um
     - 4,291 by 858 um
   * - register clones
     - 356
     - 338

.. code-block:: text

     slack  start -> end (third run, after cloning)
    -0.07   fi_despread/chip_im -> fi_despread/turn_product_im
    -0.02   search_ctrl/prior_write -> search_ctrl/length_bias_partial
    -0.01   ingress/write_select -> search_ctrl/offset_lost
