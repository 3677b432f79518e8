Reading of the hand-off views
=============================

The hand-off views of the whole run of ``dcd2e24`` (Back end to GDS, section Whole run of dcd2e24) were read back
once, as a chip team reads them: ``make read-views`` on that build, which runs ``scripts/read_views.tcl`` in one
OpenROAD session a corner. Each session reads the kit's technology and cell abstracts, the block's abstract
``views/meghna_sfd.lef`` and that corner's timing model, and links a generated top with one instance of the block. A
second session a corner times the final netlist with that corner's extracted parasitics under the same constraints, so
that the model and the block are compared port by port, with every budget counted from the clock port. This is a
one-time reading, not a CI test.

Pins and arcs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - netlist port bits, abstract signal pins with shapes
     - 215, 215
     - 215, 215
   * - ports with timing arcs in the model
     - 202
     - 202
   * - ports without arcs, each held, tied or unread, with no timed path in the block either
     - ``scan_en``, ``scan_mode``, ``s_axil_bresp[0]``, ``s_axil_rresp[0]``, ``s_axil_wdata[31:24]``,
       ``s_axil_wstrb[3]``
     - the same
   * - clock tree path in the model, ``clk``
     - 1.666 to 2.888 ns
     - 0.774 to 1.305 ns
   * - clock tree path in the model, ``axi_clk``
     - 2.696 to 2.880 ns
     - 1.146 to 1.221 ns
   * - verdict
     - ``read_views: PASS at slow``
     - ``read_views: PASS at fast``

The abstract carries antenna areas on 206 signal pins: gate area on the 91 inputs that reach a gate, and driver
diffusion on the 115 outputs (the views stage's log: ``Antenna areas on 206 pins of the abstract``).

Models against the block
------------------------

How far each model is optimistic against the block's own timing, at the worst port of each interface (ns):

.. list-table::
   :header-rows: 1

   * - interface
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - symbol inputs
     - 0.176
     - 0.177
     - 0.077
     - 0.078
   * - ``sym_ready``
     - 0
     - 0.083
     - 0
     - 0.034
   * - report outputs
     - 0
     - 1.636
     - 0
     - 0.653
   * - ``rpt_ready``
     - 0.281
     - 0.143
     - 0.094
     - 0.063
   * - AXI inputs
     - 0.453
     - 0.212
     - 0.170
     - 0.086
   * - AXI outputs
     - 0
     - 1.070
     - 0
     - 0.410
   * - scan inputs
     - 0.177
     - 0.176
     - 0.078
     - 0.077
   * - scan outputs
     - 0
     - 0.087
     - 0
     - 0.036

The outputs' hold figures are the largest because each output arc of the models has one delay table: the earliest
arrival at your receivers is taken from the latest path, which for ``rpt_valid`` lies 1.636 ns later at slow than the
block's earliest. The input checks are looser than the block's by about the block's 5% on-chip-variation derate of the
clock and pin paths. The reset ports are not compared: the block bounds them with a maximum delay to their
synchronizers, and the model gives each a plain setup arc. The integration notes (section Timing models) ask you to add
these figures as margin.

Views of the whole run of 3c03f8b
---------------------------------

The same reading was repeated on the hand-off views of the whole run of ``3c03f8b`` (Back end to GDS, section Whole
run of 3c03f8b), whose eco stage repaired the clock tree: ``scripts/read_views.tcl`` once a corner on that build, in
the same sessions as ``make read-views`` runs. Pins and arcs came out as above, and both corners gave ``read_views:
PASS``. The clock tree paths of the models changed with the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - netlist port bits, abstract signal pins with shapes, ports with arcs
     - 215, 215, 202
     - 215, 215, 202
   * - clock tree path in the model, ``clk``
     - 1.805 to 2.865 ns
     - 0.818 to 1.295 ns
   * - clock tree path in the model, ``axi_clk``
     - 2.692 to 2.878 ns
     - 1.145 to 1.222 ns
   * - largest optimism of the model against the block, setup and hold
     - 0.452 ns (AXI inputs) and 1.599 ns (report outputs)
     - 0.170 ns (AXI inputs) and 0.637 ns (report outputs)

Views of the whole run of 103e874
---------------------------------

The reading was repeated on the hand-off views of the whole run of ``103e874`` (Back end to GDS, section Whole run of
103e874), the views of release 1.1: ``make read-views THREADS=2`` on that build, after its sign-off. Pins and arcs
came out as in the first reading: 215 netlist port bits, 215 abstract signal pins with shapes, 202 ports with arcs,
and the same 13 ports without arcs. Both corners gave ``read_views: PASS``.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clock tree path in the model, ``clk``
     - 1.703 to 2.732 ns
     - 0.771 to 1.233 ns
   * - clock tree path in the model, ``axi_clk``
     - 2.621 to 2.866 ns
     - 1.108 to 1.219 ns
   * - largest optimism of the model against the block, setup and hold
     - 0.440 ns (AXI inputs) and 1.544 ns (AXI outputs)
     - 0.167 ns (AXI inputs) and 0.617 ns (AXI outputs)

How far each model is optimistic against the block's own timing, at the worst port of each interface (ns):

.. list-table::
   :header-rows: 1

   * - interface
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - symbol inputs
     - 0.228
     - 0.169
     - 0.093
     - 0.075
   * - ``sym_ready``
     - 0
     - 0.081
     - 0
     - 0.033
   * - report outputs
     - 0
     - 1.339
     - 0
     - 0.591
   * - ``rpt_ready``
     - 0.217
     - 0.159
     - 0.092
     - 0.071
   * - AXI inputs
     - 0.440
     - 0.219
     - 0.167
     - 0.089
   * - AXI outputs
     - 0
     - 1.544
     - 0
     - 0.617
   * - scan inputs
     - 0.173
     - 0.171
     - 0.073
     - 0.073
   * - scan outputs
     - 0
     - 0.086
     - 0
     - 0.035

The AXI outputs now lead the hold figures at both corners (1.544 ns at slow, on ``s_axil_rdata[19]``), ahead of the
report outputs (1.339 ns, against 1.636 ns in the first reading); the cause is the same single delay table of each
output arc. The slacks that the reading prints count every budget from the clock port, before your tree makes the pin
early by the block's insertion delay, so the report outputs' -1.888 ns of setup in the block's own timing is the
reading's convention, not a miss: sign-off, which counts from the clock tree, gave the outputs +0.675 ns of setup at
slow.
