Meghna-SFD integration notes
============================

Meghna-SFD is a DVB-S2X superframe and header detector for eight return-link carriers, delivered as one hard macro (cell
``meghna_sfd``) on IHP SG13G2. It takes symbols from the channelizer on a valid/ready stream, keeps the last 1,024
symbols of each carrier in its own SRAM, and sends 64-bit detection, tracking, format-indicator and loss reports to the
burst demodulators on a second valid/ready stream. An AXI4-Lite slave carries its configuration. Your chip places four
of these blocks, one for each group of eight carriers, each in a slot with the channelizer to its north and the
demodulators to its south. What the block does at its ports is given in the interface description, and its behaviour in
the specification.

The hand-off views named here are those of the whole run of ``c9099b5`` (Back end to GDS, section Whole run of
c9099b5), which lays out the repairs after release 1.1 in the frozen outline and is signed off: ``meghna_sfd.gds``,
the abstract ``meghna_sfd.lef``, the timing models ``meghna_sfd_slow.lib`` and ``meghna_sfd_fast.lib``, the netlist
``meghna_sfd.v`` and the functional constraints (section Functional constraints). Its outline, pins and supply straps
come from floorplan and power grid scripts that have not changed since the whole run of ``72c0d18`` (same section
title), so the tables of those still hold. The other tables that name a run give that run's figures: the insertion
delays and the models' margins are those of release 1.1, the whole run of ``103e874``, and were not measured again.
The static IR drop of the whole run of ``c9099b5`` was 0.10% at sign-off.

Outline and origin
------------------

.. list-table:: Outline in the abstract of the whole run of 72c0d18
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 4,298.40 um (east-west) by 865.62 um (north-south), 3.72 mm2
   * - origin
     - the south-west corner of the outline, (0, 0), with no ``ORIGIN`` offset in the abstract
   * - core inside the outline
     - 4,290.72 um by 858.06 um, from (3.84, 3.78)
   * - SRAMs inside
     - eight of 784.48 um by 118.78 um, four along the north edge and four along the south edge
   * - class
     - ``CLASS BLOCK``, no ``SYMMETRY`` statement

The outline was fixed at RTL freeze (specification, section RTL freeze), so later runs keep it.

Orientation
-----------

You can place the block in R0 or MY. Both keep the symbol pins on the north edge and the report pins on the south edge.
MY mirrors the block about its north-south axis, which puts the AXI and scan pins on the east edge and moves every pin
from x to 4,298.40 um - x. MX and R180 would swap the north and south edges, and the turned orientations do not fit the
slot. Since the abstract has no ``SYMMETRY`` statement, set the orientation explicitly (for example with ``place_macro
-orientation``). Note that sign-off ran on the block in R0 only.

The pins lie on the block's own routing grid. Every north and south pin (Metal2) is centred on a multiple of 0.48 um in
x, and every west pin (Metal3) on a multiple of 0.42 um in y, which are the pitches and directions of the kit's
technology LEF. Place the block's origin on a multiple of 0.48 um in x and 0.42 um in y, and give your Metal2 tracks a
0.48 um pitch in x and your Metal3 tracks a 0.42 um pitch in y, both from offset 0. Because 4,298.40 um and 865.62 um
are whole multiples of those pitches, the pins stay on the grid in MY as well. The track script of the IHP platform in
OpenROAD-flow-scripts (``make_tracks.tcl``) swaps the two pitches (Metal2 0.42 um in x, Metal3 0.48 um in y). With those
tracks, OpenROAD's ``place_macro`` warned that most of the block's pins were off the grid (MPL-0002). With the tracks
above and the origin at (100.32, 117.18) it placed every pin on the grid.

Keep-out and halo
-----------------

You must treat the whole outline as blocked for your cells and for your wires on Metal1 to Metal5 and TopMetal1. The
abstract obstructs the rectangle (0, 0) to (4,294.56, 865.62) on those six layers. The strip of 3.84 um along the east
edge, from x = 4,294.56 um to the outline, is not obstructed in the abstract. It holds no metal in the GDS, and the last
shape of any layer (the n-well) ends at x = 4,294.80 um. Add your own blockage over that strip if your router would
otherwise use it.

The block needs no halo for its own design rules. Inside the outline, the Metal1 rails end 3.56 um inside the north and
south edges and 3.84 um inside the west and east edges. Only the pins and the wires that reach them come closer, on
Metal2 to Metal5. Your cells may therefore abut the east edge, and two blocks may abut where neither edge has pins.
Along the north, south and west edges, keep a placement halo of 10 um, so that your router can reach pins that stand as
close as 0.96 um on Metal2 (the 66 report pins fill 97 um of the south edge) and 0.84 um on Metal3.

Pins
----

Every pin is a rectangle 0.20 um wide along its edge and 0.72 um deep. The flow places the pins of each group after
global placement, next to the logic that they serve, so a position within a group can change from one run to the next.
Use the table of the run that you integrate.

.. list-table:: Pins by edge, abstract of the whole run of 72c0d18
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span along the edge (um)
   * - north
     - the symbol ports ``sym_valid``, ``sym_i[7:0]``, ``sym_q[7:0]``, ``sym_tag[2:0]`` and ``sym_ready``, the core
       reset ``rst_n`` (x = 1,795.68) and the core clock ``clk`` (x = 2,695.20)
     - Metal2
     - x = 1,603.68 to 2,695.20
   * - south
     - the report ports ``rpt_valid``, ``rpt_ready`` and ``rpt_data[63:0]``
     - Metal2
     - x = 2,597.28 to 2,694.24
   * - west
     - the AXI4-Lite slave ``s_axil_*`` (106 pins), ``axi_clk`` (y = 697.62), ``axi_rst_n`` (y = 467.46),
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - Metal3
     - y = 365.82 to 722.82
   * - east
     - none
     -
     -

The table of every pin follows. A script writes it from the abstract, so refresh it with each new abstract.

.. include:: pins.rst

Supply
------

The block has no ring. Its supply pins are the TopMetal1 straps of its power grid, which run north-south over the whole
core.

.. list-table:: Supply straps, power grid script and abstract of the whole run of 72c0d18
   :header-rows: 1

   * - figure
     - value
   * - straps
     - 57 of ``VDD`` and 57 of ``VSS``, on TopMetal1, north-south
   * - width
     - 2.20 um
   * - pitch
     - 75.60 um between straps of one net, with ``VDD`` and ``VSS`` alternating 37.80 um apart
   * - first and last centres
     - ``VSS`` from x = 17.44 um to 4,251.04 um, ``VDD`` from x = 55.24 um to 4,288.84 um
   * - length
     - from y = 3.56 um to 862.06 um (a few straps reach 3.15 um or 862.47 um)

Inside the block, the Metal1 rails join the straps directly, and Metal5 straps over each SRAM row join the SRAMs' supply
pins to them. TopMetal2 belongs to your chip. Run your TopMetal2 straps east-west across the block (the preferred
direction of TopMetal2 in the technology LEF), ``VDD`` and ``VSS`` alternating, and join every crossing with a strap of
the same net through TopVia2. In a trial OpenROAD session, the abstract of the whole run of d2fe3b2, whose straps are
those of 72c0d18, was placed at
(100.32, 117.18) under a chip grid of 2.2 um TopMetal2 straps at 75.6 um per net, which is the pitch of the kit's
platform grid. ``pdngen`` put 1,311 TopVia2 onto the block's straps, one at every crossing, it cut the chip's own
TopMetal1 straps at the block, and ``check_power_grid`` found every shape of ``VDD`` and ``VSS`` connected.

You must connect every strap. The block's static IR drop was measured with an ideal supply on all 57 straps of each net.
Along a strap the drop is small, because a TopMetal1 strap of 2.2 um has 0.0095 ohm per um and carries about 1 mA. With
your straps 75.6 um apart it adds less than 0.01 mV.

.. list-table:: Static IR drop, sign-off of the whole run of 103e874
   :header-rows: 1

   * - figure
     - value
   * - block power, sustained workload
     - 68.9 mW at 1.2 V
   * - block's static drop, worse rail (``VDD``)
     - 0.11% (1.37 mV)
   * - the specification's limit
     - 3% per rail, for the drop at the cells from your supply
   * - left for your grid, at this power
     - 2.89% per rail, at the block's straps

The limit is shared out between the levels, since the drops add. The block's share rises with its activity, so keep some
of the 2.89% in hand. Four blocks draw about 276 mW from your grid at this workload.

Layers
------

.. list-table:: Layers, abstract of the whole run of 72c0d18
   :header-rows: 1

   * - layer
     - inside the block
     - for your chip over the block
   * - Metal1
     - cell wiring and supply rails
     - obstructed
   * - Metal2 to Metal4
     - signal routing
     - obstructed
   * - Metal5
     - signal routing, and supply straps (3.0 um wide, 20 um pitch) over the SRAM rows
     - obstructed
   * - TopMetal1
     - the supply straps, which are the supply pins
     - obstructed, apart from your TopVia2 onto the straps
   * - TopMetal2
     - not used
     - free for your supply straps and your signals

The abstract has one obstruction rectangle on each of Metal1 to TopMetal1, from (0, 0) to (4,294.56, 865.62). It covers
the TopMetal1 supply pins as well, and the trial session above shows that ``pdngen`` still places its vias onto them.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - port
     - edge and position
     - period
     - relation
   * - ``clk``
     - north, x = 2,695.20 um
     - 7.35 ns (136 MHz)
     - the core clock
   * - ``axi_clk``
     - west, y = 697.62 um
     - 14.7 ns (68 MHz)
     - ``clk`` divided by two at the source; every rising edge of ``axi_clk`` coincides with every second rising
       edge of ``clk``

You must divide ``axi_clk`` from ``clk`` at the source with the rising edges aligned, and deliver the two clocks to
their pins with at most 100 ps of skew between them, at every corner. Every path between the two clock domains inside
the block is a synchronous path, and the block's constraints add these 100 ps to the uncertainty of each one (0.3 ns for
setup, 0.15 ns for hold). The timing models carry no check between the block's own registers, so no timing run at your
level will show a larger skew. Check the arrival at the two pins yourself once your clock tree is built.

.. list-table:: Insertion delay from each clock pin, whole run of 103e874 (ns)
   :header-rows: 1

   * - clock
     - corner
     - registers, min
     - registers, mean
     - registers, max
     - timing model, min to max
   * - ``clk``
     - slow
     - 2.430
     - 2.534
     - 2.711
     - 1.703 to 2.732
   * - ``clk``
     - fast
     - 1.093
     - 1.156
     - 1.233
     - 0.771 to 1.233
   * - ``axi_clk``
     - slow
     - 2.621
     - 2.709
     - 2.765
     - 2.621 to 2.866
   * - ``axi_clk``
     - fast
     - 1.110
     - 1.148
     - 1.180
     - 1.108 to 1.219

The register columns are the block's clock report (``make clock-report``), with extracted RC at its nominal value at
both corners. The model column is the minimum and maximum clock tree path of each timing model, as ``make read-views``
printed it for that run. Each SRAM clock leads
its bank registers by 0.62 to 0.74 ns at slow, which is why the model's minimum for ``clk`` lies below every register's
latency.

Your tree should bring the block's registers in line with your own, so make each clock pin early by about the mean
latency of its registers. The port budgets below count from that mean arrival. If your tool offsets each macro clock pin
by the insertion delay of its model (OpenROAD's ``clock_tree_synthesis`` does so unless you give
``-no_insertion_delay``), check that it does not move ``clk`` and ``axi_clk`` apart, since the two models give different
ranges.

Resets
------

Each reset port is active low and may change at any time. Each domain synchronises both edges of its reset port through
two flip-flops without an asynchronous clear, and every other register of the domain uses the result as a synchronous
reset. With a reset port low from the start of cycle n to the start of cycle n+k, the domain is in reset in cycles n+2
to n+k+1, and cycle n+k+2 is its first cycle out of reset. You must keep both clocks running while a reset is low. The
outputs are defined from the third clock cycle of a reset.

.. list-table:: A reset of one domain alone (specification, section Resets)
   :header-rows: 1

   * - reset
     - what it clears
     - ports while in reset
     - first cycle out of reset
     - what the other domain sees
   * - ``rst_n``, core domain (``clk``)
     - all symbol history, jobs, trackers, noise estimates, credits, the report FIFO and the cycle counter
     - ``sym_ready`` and ``rpt_valid`` low, and ``rpt_data`` carries no report
     - ``sym_ready`` high, so a symbol offered in that cycle is taken, ``rpt_valid`` low and the cycle counter at 0
     - the STATUS register reads 1 in its ``core_reset`` bit, an access to a core-domain register ends with SLVERR
       (``rdata`` 0), and the configuration is kept
   * - ``axi_rst_n``, AXI domain (``axi_clk``)
     - every configuration register, so every carrier is disabled, and the AXI slave's state
     - every AXI ready and valid output low
     - readies and valids still low; a request offered in that cycle is seen at its end and served as in any idle
       cycle
     - the core sees every carrier disabled and clears each carrier's state, ``sym_ready`` stays high and symbols
       are taken and discarded, and reports already in the FIFO still leave

No port therefore accepts a transfer while the logic behind it is in reset.

In functional use the block bounds the path from ``rst_n`` to its synchroniser to one ``clk`` period (7.35 ns) and the
path from ``axi_rst_n`` to one ``axi_clk`` period (14.7 ns), with no hold requirement. Treat both ports as asynchronous
in your functional timing. In scan mode the synchronisers are bypassed and each reset port drives its domain's reset
directly, so a domain is in reset exactly in the cycles in which its port is low, and in shift mode both ports are timed
inputs with the 16 ns budget below.

Port budgets
------------

The budgets are the block's constraints in functional and shift mode. A maximum input delay is the time after the clock
edge that your logic may take to present an input; the block uses the rest of the period less 0.2 ns of uncertainty. A
maximum output delay is the time that your logic needs after the output before the next edge. The minimum delays of 0
mean that an input may change at the clock edge, and that an output may change right after it, so your registers that
take an output must not need it held beyond the edge. Every budget counts from the mean clock arrival at the block's
registers, not from the clock pin.

.. list-table:: Port budgets, functional mode (ns)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - max delay
     - min delay
   * - symbol input
     - ``sym_valid``, ``sym_i[7:0]``, ``sym_q[7:0]``, ``sym_tag[2:0]`` (in), ``sym_ready`` (out)
     - ``clk``
     - 2.8
     - 0.0
   * - report output
     - ``rpt_valid``, ``rpt_data[63:0]`` (out), ``rpt_ready`` (in)
     - ``clk``
     - 3.1
     - 0.0
   * - AXI4-Lite slave
     - every ``s_axil_*`` port, in and out
     - ``axi_clk``
     - 6.9
     - 0.0
   * - scan
     - ``scan_in[7:0]``, ``scan_en``, ``scan_mode`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 2.94 (40% of the period)
     - 0.0
   * - core reset
     - ``rst_n``
     - ``clk``
     - 7.35 to the synchroniser, no hold
     -
   * - AXI reset
     - ``axi_rst_n``
     - ``axi_clk``
     - 14.7 to the synchroniser, no hold
     -

In shift mode both clocks run at 40 ns (25 MHz), and every port, the resets included, has a maximum delay of 16 ns (40%
of the period) and a minimum of 0.

The block was timed with an ``sg13g2_buf_4`` driving each input, an ``sg13g2_buf_8`` driving each clock pin and 20 fF on
each output. Inside, every output is driven by an ``sg13g2_buf_1``, apart from ``scan_out[0]`` (a delay cell) and
``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which are tied low because the slave answers OKAY or SLVERR only. Put your
first buffer near the pin when the wire beyond it is long. The inputs ``s_axil_wdata[31:24]`` and ``s_axil_wstrb[3]``
are not read, since no register has a writable bit above bit 23. In functional use ``scan_mode`` and ``scan_en`` must be
0. Note that ``scan_in[0]`` and ``scan_out[0]`` serve a chain of ``axi_clk`` registers, although the constraints time
them against ``clk``, which is synchronous to it.

Functional constraints
----------------------

You read the block's functional constraints from one file, ``meghna_sfd_func.sdc`` in the views. It needs no file of
the block's repository and no sign-off script, so you can copy it anywhere and re-time the block from the netlist and
the SPEF. It holds the clocks and their uncertainties, the case analysis of ``scan_mode`` and ``scan_en``, the drivers,
loads and 5% derates of the boundary, the port budgets above and the bounds of the reset ports.

Every budget counts from the mean clock arrival at the block's registers. The file therefore carries a table with the
arrival of each clock at the register nearest its mean, early and late, at the slow and the fast corner, which the
views stage measures on the final database and parasitics of each corner. This is the register that the block's
sign-off counts the budgets from. Each port delay is written as a plain number against the clock, the budget plus the
arrival at an input and the budget less the arrival at an output, late for a maximum delay and early for a minimum
one. On the block's own netlist these delays give the same port slacks as the block's sign-off constraints.

The file times the slow corner unless you name the corner before you read it:

.. code-block:: tcl

   set meghna_sfd_corner fast
   read_sdc meghna_sfd_func.sdc

Any other name than ``slow`` or ``fast`` stops the reading with an error. Since the delays are fixed numbers, time one
corner in a session and read the file there with that corner's name, as the block's sign-off did. The views carry no
shift-mode constraints. Their budgets are given in section Port budgets.

``make read-views`` copies the file alone into a new folder under the build, reads it from there at each corner and
refuses any file that it would source from elsewhere. It then compares the port slacks on the final netlist and that
corner's parasitics with those of the block's own constraints, and fails on a difference above 1 ps.
``make read-views-fault`` shows that the reading fails on the pair of files that the views of release 1.1 carry
(``meghna_sfd_func.sdc`` with ``meghna_sfd_common.sdc``). That pair sources its common part by a path of the block's
checkout and the sign-off script by an absolute path, so it reads only inside the checkout. No whole run has yet
written the single file. On a trial database after clock tree synthesis, with estimated parasitics, its slacks matched
those of the block's constraints to within 0.1 ps at every port at both corners.

Timing models
-------------

There is one Liberty model for each corner: ``meghna_sfd_slow.lib`` (cells at 1.08 V and 125 C) and
``meghna_sfd_fast.lib`` (cells at 1.32 V and -40 C, SRAMs at -55 C). There is no typical model. The views stage
(``flow/views.tcl``) writes each one with OpenROAD's ``write_timing_model`` in a session of its own, which loads only
that corner's cell and SRAM libraries, the final database and that corner's extracted parasitics (capacitance scaled by
1.12 at slow and 0.88 at fast, as sign-off does). It then reads the functional constraints with ``set_driving_cell``
switched off and propagates the clocks. A session holds one corner because, with both loaded, the fast model took the
slow corner's clock-to-output and hid hold misses at your level. The drivers are left out because ``write_timing_model``
would add a driver's delay to every arc, which your own driver then counts a second time.

.. list-table:: What an arc of the models holds
   :header-rows: 1

   * - pin
     - arc
     - includes
     - leaves out
   * - data input
     - setup and hold to the rising edge of ``clk`` or ``axi_clk``, one value each for a rising and a falling input
     - the clock insertion delay to the capturing registers, the logic and wire from the pin, the register's
       setup or hold time
     - the slew of your input, which the arc does not depend on
   * - data output
     - delay and output slew from the rising clock edge, tables over 1 to 300 fF of load
     - the clock insertion delay, clock-to-output and the path to the pin with its buffer
     - a separate earliest delay: one table serves both the latest and the earliest arrival
   * - ``clk``, ``axi_clk``
     - minimum and maximum clock tree path
     - the insertion delay range over every register and SRAM clock pin
     -

The models leave out every path between the block's own registers, the checks between the two clock domains, shift mode
and the reset ports' bounds (each reset port has a plain setup arc and no hold arc). ``scan_en`` and ``scan_mode``,
which the functional constraints hold at 0, the unread inputs and the two tied outputs have no arc at all.

A reading of the views as your chip reads them (``scripts/read_views.tcl``) linked the abstract and each model under a
small top, with the block's own constraints counted from the clock pins and the usual 5% derate applied to the models'
delay arcs. It compared the slack at every port with that of the final netlist and the same corner's parasitics, timed
with the same constraints. The model was optimistic by up to these amounts.

.. list-table:: How far the models are optimistic against the block's own timing, whole run of 103e874 (ns)
   :header-rows: 1

   * - interface
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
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
   * - report outputs (worst port ``rpt_valid``)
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
   * - AXI outputs (``s_axil_rdata`` and the valids)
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

The hold figures at the outputs come from the single delay table. The real earliest output arrives up to 1.54 ns
(``s_axil_rdata[19]``) before the model's at slow and 0.62 ns at fast. At the inputs the models' checks are looser than the
block's by about 5% of the clock insertion delay and of the path from the pin, which is the size of the block's OCV
derate. Until a run with better models replaces these, add the figures as margin to the hold checks of your registers
that take the block's outputs, and to the setup and hold of the paths that feed its inputs. The latest output arrival
was 0.1 ns pessimistic with the 5% derate applied, so keep that derate on the models' delay arcs.

Scan
----

Every flip-flop of the block is a scan flip-flop on one of 8 chains, and each chain stays within one clock domain. The
clock gates take ``scan_en`` on their test enable. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Along a chain
the flip-flops of one clock leaf follow each other, so that few shift paths cross a leaf's skew.

.. list-table:: Scan chains of the whole run of c9099b5
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0
     - ``axi_clk``
     - 316
   * - 1, 2, 3, 5, 6, 7
     - ``clk``
     - 1,866 each
   * - 4
     - ``clk``
     - 1,867

.. list-table:: Modes (specification, section Modes)
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 7.35 ns, ``axi_clk`` 14.7 ns
   * - shift
     - 1
     - 1 while shifting, 0 for capture, timed with the 16 ns budget
     - ``clk`` and ``axi_clk`` both 40 ns (25 MHz)

Shift at 25 MHz on both clock pins, driven from one test clock with the rising edges aligned and the same 100 ps limit
on the skew between the pins. Hold ``scan_mode`` at 1 for the whole test, and hold ``rst_n`` and ``axi_rst_n`` high
while shifting, since in scan mode they reset their domains directly. The block's shift simulation (``make scan-shift``)
shifted patterns through all 8 chains of the final netlist of the whole run of 72c0d18 at the 40 ns period, 11,437
flip-flops in 4,768 cycles, with no wrong bit at ``scan_out``.

Connect each ``scan_in`` and ``scan_out`` to your test controller, or chain the blocks by joining ``scan_out[i]`` of one
to ``scan_in[i]`` of the next. Keep chain 0 with chain 0 of the other blocks, because its flip-flops shift on
``axi_clk``. With the four blocks in series, the longest chain holds 6,356 flip-flops. In functional use, tie
``scan_mode`` and ``scan_en`` to 0.

Antennas
--------

Every signal pin of the abstract carries the antenna areas of the cells that its net reaches inside the block, so that
your antenna check sees them at the macro's edge. The views stage (``flow/views.tcl``) sums them from the kit's cell and
SRAM abstracts over the final database, because OpenROAD's abstract of a block has none of its own.

.. list-table:: Antenna areas on the pins, abstract of the whole run of 72c0d18
   :header-rows: 1

   * - pins
     - statement
     - area
   * - 91 inputs
     - ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``
     - 0.11 to 2.90 um2 of gate: 0.18 um2 behind 55 of them, 0.11 um2 behind 30 (those that start with a delay cell or
       a reset synchronizer), 2.90 um2 behind ``clk``
   * - 9 inputs that the block never reads (``s_axil_wdata[31:24]``, ``s_axil_wstrb[3]``)
     - none
     - no gate behind them
   * - 115 outputs
     - ``ANTENNADIFFAREA``
     - 0.30 to 0.71 um2 of driver diffusion

No input has diffusion area: the block puts no diode at its input pins. You must protect the gates behind each input pin
that you wire, for example with ``repair_antennas`` on your routed chip, which reads these areas, or with a diode
(``sg13g2_antennanp``) beside the pin on your side. With the kit's cumulative ratio of 200 for metal over gate, a plain
wire of about 110 um of minimum-width Metal2 can already exceed it on the smallest gate. The block's own antenna check
passed at sign-off for every wire inside the outline, up to the pins.

Fill
----

The GDS holds no fill on any layer, and neither it nor the kit's SRAM layouts carry a no-fill marker. The block's
sign-off DRC left out the density rules. The drawn layers of the final GDS of the whole run of 72c0d18, read with
``scripts/layer_density.py`` in KLayout, have these densities over the outline and over windows of 800 um stepped by
400 um.

.. list-table:: Drawn density of the block, whole run of 72c0d18 (``scripts/layer_density.py``)
   :header-rows: 1

   * - layer
     - over the outline
     - 800 um windows
     - the kit's global range
   * - Activ
     - 33.6%
     - 27.5% to 36.5%
     - 35% to 55%
   * - GatPoly
     - 18.5%
     - 18.0% to 20.1%
     - at least 15%
   * - Metal1
     - 29.7%
     - 22.3% to 35.0%
     - 35% to 60%
   * - Metal2
     - 14.6%
     - 7.0% to 37.2%
     - 35% to 60%
   * - Metal3
     - 18.5%
     - 9.8% to 40.6%
     - 35% to 60%
   * - Metal4
     - 14.6%
     - 2.5% to 46.1%
     - 35% to 60%
   * - Metal5
     - 14.1%
     - 1.8% to 27.0%
     - 35% to 60%
   * - TopMetal1
     - 5.8%
     - 5.5% to 6.0%
     - 25% to 70%
   * - TopMetal2
     - none
     - none
     - 25% to 70%

No layer is above its maximum, and every metal layer is below its minimum, so your fill must cover the block's area as
it covers the rest of the chip. Run the kit's filler on the merged layout, which fills Activ, GatPoly, Metal1 to Metal5
and both top metals in the free space with the kit's spacing to the block's shapes. The kit's local rules (Metal1 to
Metal5 between 25% and 75% and Activ between 25% and 65% in any 800 um window) then apply across the block as well. Your
TopMetal2 straps and fill over the block count toward TopMetal2.

What was run and what was not
-----------------------------

The figures here come from the whole runs of 72c0d18 and 103e874 and from readings of their final files. The pin
table, the antenna areas and the density figures were produced from the abstract, final database and GDS of 72c0d18.
The insertion delays, the static IR drop and the reading of the views at both corners come from 103e874. The grid of
the pins, the supply connection and the pin alignment come from one trial OpenROAD session with the abstract of the
whole run of d2fe3b2 alone, whose pins and straps are those of 72c0d18. No chip-level timing, antenna check, fill or
DRC has been run with the block, and the block in MY has not been through sign-off.
