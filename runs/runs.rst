Meghna-SFD runs
===============

One row for each run that decided something. Timing is the functional mode at the slow corner (1.08 V, 125 C) with 5%
OCV and 0.2 ns setup uncertainty, from placement parasitics and ideal clocks; hold is the fast corner at the same
stage, from the flow's own parasitics; rows that reach sign-off give sign-off's figures in their records. Overflow is
the global router's (or, before routing, the placer's estimate), and DRC is the router's violation count at the end
of detailed routing.

``runs/signoff.csv`` holds the figures of the last sign-off run with ``--record`` (``make signoff RECORD=1``); the
sign-off command writes it, and no file of the project edits it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `First synthesis and the lane count <synthesis-lane-count.rst>`_
     - ``a577898``
     - synthesis at 8, 9 and 10 lanes
     -
     -
     -
     -
     -
     - 68,667 cells, 1.02 mm2 at 9 lanes
   * - `Placement <placement.rst>`_, first
     - ``a577898``
     - placement and cloning
     - -2.77
     - -412
     - -0.74
     - not recorded
     - not routed
     - core 4,196 by 839 um
   * - `Placement <placement.rst>`_, after the RTL fixes
     - ``27b5d56``
     - placement and cloning (``make ci``)
     - -2.16
     - -122
     - -0.74
     - 16.1% of tiles
     - not routed
     - core 4,253 by 851 um, 60% after placement
   * - `Trial back end <backend.rst>`_
     - ``253eb69`` flow on the placement of ``27b5d56``
     - GDS and a sign-off run (stopped in DRC)
     - -2.09 (global route)
     - -102 (global route)
     - +0.032 (global route)
     - 0
     - 0
     - 65% after the tree
   * - `Release build <backend.rst>`_
     - ``2e5b55f`` (RTL of ``defb536``)
     - GDS, own checks and the full sign-off (``make signoff`` steps)
     - -0.138 (global route)
     - -0.333 (global route)
     - +0.008 (global route)
     - 0
     - 0
     - core 4,291 by 858 um, 65% after the tree
   * - `Placement <placement.rst>`_, frozen RTL
     - ``3fdfcfc``
     - placement, cloning and stitching (``make ci``)
     - -0.074
     - -0.101
     - -0.736
     - not recorded
     - not routed
     - core 4,291 by 858 um, 59% after placement
   * - `Build of the frozen RTL <backend.rst>`_
     - ``33dbd4f``
     - global routing (detailed routing stopped with its session)
     - -0.117 (global route)
     - -0.117 (global route)
     - +0.093 (global route)
     - 0
     - not routed
     - 65% after the tree
   * - `ECO on the release build's routing <backend.rst>`_
     - ``400ce3b`` eco stage on the routed database of ``2e5b55f``
     - eco and final views
     - -0.138 (flow, scaled extraction; -0.471 at sign-off before the ECO)
     - -0.437
     - +0.002
     - 0
     - 0
     - 65%
   * - `Whole run of the frozen RTL <backend.rst>`_
     - ``613af55`` (stages to routing from ``0f697d0``), pending list of ``36e8415``
     - GDS, hand-off views, own checks and the full sign-off (DRC decks running at this record)
     - -0.147 (sign-off; the flow's final report gave the same)
     - -0.147
     - passes at sign-off; +0.035 in the flow
     - 0
     - 0
     - 65.5% with macros, 56.7% without
   * - `Long-wire ECO <backend.rst>`_
     - ``571b8ae`` eco stage on the routed database of ``613af55``
     - eco and final views (4 threads, outside make)
     - +0.053 (flow, scaled extraction)
     - 0
     - +0.035
     - 0
     - 0
     - 65.5%
   * - `Whole run with the long-wire ECO <backend.rst>`_
     - ``639f4f1`` (checkout of ``67571fa`` brought forward during routing), clean build folder
     - GDS, hand-off views, own checks and the full sign-off (``make signoff THREADS=8 RECORD=1``)
     - +0.027 (sign-off; the flow's final report gave the same)
     - 0
     - +0.034 at sign-off
     - 0
     - 0
     - 65.5% with macros, 56.7% without
   * - `Sign-off of the whole run with the long-wire ECO <backend.rst>`_
     - ``40dc115`` on the build folder of the whole run of ``639f4f1`` (no stage's inputs changed)
     - own checks and the full sign-off: SIGNOFF OPEN, ``rtl`` pending
     - +0.027 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0
     - 65.5% with macros, 56.7% without
   * - `Whole run of d2fe3b2 <backend.rst>`_
     - ``d2fe3b2``, clean checkout and empty build folder, one ``make signoff THREADS=8 RECORD=1``
     - GDS, hand-off views, own checks and the full sign-off: SIGNOFF OPEN, ``rtl`` pending
     - +0.012 (sign-off; the flow's final report gave +0.011)
     - 0
     - +0.032 at sign-off
     - 0
     - 0
     - 65.5% with macros, 56.7% without
   * - `Whole run of 72c0d18 <backend.rst>`_ (release 1.0)
     - ``72c0d18``: clean checkout and empty build folder at ``69549be``, the eco stage run again at ``dcd2e24`` and
       ``72c0d18`` (no earlier stage's inputs changed), ``make signoff THREADS=8 RECORD=1``
     - GDS, hand-off views, own checks and the full sign-off: SIGNOFF OPEN, ``rtl`` pending; ``--release``: SIGNOFF
       FAIL on ``rtl``; own clock report fails on register skew (0.673 ns) and one SRAM clock lead
     - +0.113 (sign-off; the flow's final report gave +0.113)
     - 0
     - +0.048 at sign-off
     - 0
     - 0
     - 65.2% with macros, 56.4% without
   * - `Whole run of 3c03f8b <backend.rst>`_
     - ``3c03f8b``: clean checkout and empty build folder at ``3510634`` through routing, the eco stage onward in a
       clean checkout of ``3c03f8b`` with those stage folders (no earlier stage's inputs changed), ``make signoff
       THREADS=8 RECORD=1``
     - GDS, hand-off views, own checks and the full sign-off: SIGNOFF OPEN, ``rtl`` pending; every own check passes,
       the clock report with 0.279 ns of register skew
     - +0.067 (sign-off; the flow's final report gave +0.067)
     - 0
     - +0.051 at sign-off
     - 0
     - 0
     - 65.4% with macros, 56.6% without
   * - `Whole run of 057e810 <backend.rst>`_
     - ``057e810``: clean checkout and empty build folder, ``make signoff THREADS=8 RECORD=1``, uninterrupted
     - GDS, hand-off views, own checks and the full sign-off: SIGNOFF FAIL on ``rtl`` (random runs only; every
       register proved); every own check passes, the clock report with 0.309 ns of register skew
     - +0.042 (sign-off; the flow's final report gave +0.042)
     - 0
     - +0.069 at sign-off
     - 0
     - 0
     - 65.8% with macros, 57.1% without
   * - `Whole run of 67e93fe <backend.rst>`_
     - ``67e93fe``: clean checkout and empty build folder, ``make signoff THREADS=8 RECORD=1``, uninterrupted
     - GDS, hand-off views, own checks and the full sign-off: SIGNOFF FAIL on ``slack`` (one endpoint); ``rtl``
       passes; every own check passes but the clock report (one clock net with 4 antenna diodes, 9 pins)
     - -0.003 (sign-off; the flow's final report gave -0.003)
     - -0.003
     - +0.070 at sign-off
     - 0
     - 0
     - 65.5% with macros, 56.8% without
   * - `A third ECO round <backend.rst>`_
     - ``ed816c2`` on the build of ``67e93fe``, from its eco database
     - a third ECO round and the final stage; sign-off's ``slack`` only
     - -0.051 (sign-off)
     - -0.224
     - +0.070
     - 0
     - 0
     -
   * - `The settle stage and the clock tree's diodes <backend.rst>`_
     - ``12c58fd`` and ``29d73f6`` on the eco database of ``67e93fe``, in a separate checkout
     - the settle stage (sizing only; in ``29d73f6`` also the copied clock driver); sign-off's ``slack`` and
       ``electrical``, and the own clock report
     - +0.054 (sign-off)
     - 0
     - +0.070
     - 0
     - 0
     -
   * - `Whole run of 29d73f6 <backend.rst>`_
     - ``29d73f6``: clean checkout and empty build folder, ``make signoff THREADS=8 RECORD=1``, uninterrupted
     - GDS, hand-off views, own checks and the full sign-off: SIGNOFF FAIL on ``slack`` (three endpoints); ``rtl``
       passes; every own check passes, the clock report too
     - -0.017 (sign-off; the flow's final report gave -0.017)
     - -0.028
     - +0.069 at sign-off
     - 0
     - 0
     - 65.5% with macros, 56.8% without
   * - `Slews before routing <backend.rst>`_
     - ``d41060d``: clean checkout and empty build folder, ``make signoff THREADS=8 RECORD=1``
     - detailed routing; the eco stage stopped in its first round (EST-0104)
     - -0.152 (global routing, after repair)
     - -0.385
     - +0.063
     - 0
     - 0
     - 66% at global routing
   * - `Slews before routing <backend.rst>`_ (the eco stage of ``ecc151f``)
     - ``ecc151f`` on the build of ``d41060d``, resumed from the eco stage; not a whole run
     - GDS and hand-off views
     - -0.082 (the flow's final report)
     - -0.159
     - +0.071
     - 0
     - 0
     - 66%
   * - `Extracted parasitics after repair <backend.rst>`_
     - ``40edaba``: the settle stage alone, on the eco database of the resumed build of ``ecc151f``; not a whole run
     - settle, then extracted and reported as in the final stage
     - +0.136 (fresh extraction)
     - 0
     - +0.071
     - 0
     - 0
     - 66%
   * - `Whole run of 103e874 <backend.rst>`_ (release 1.1)
     - ``103e874``: clean checkout and empty build folder, ``make signoff THREADS=8 RECORD=1``
     - sign-off, SIGNOFF PASS
     - +0.137 (sign-off)
     - 0
     - +0.071
     - 0
     - 0
     - 65.8% with macros, 57.1% without
   * - `Whole run of 103e874 <backend.rst>`_, ECO name lookup
     - ``103e874`` with the changed nets' names compared without backslashes, on a copy of that run's build through
       detailed routing; not a whole run
     - GDS
     - +0.137 (the flow's final report)
     - 0
     - +0.071
     - 0
     - 0
     - the same databases as the whole run
   * - `Repairs after release 1.1 <backend.rst>`_, placement
     - ``2a71304``, 8 threads, a build of its own
     - cloning
     - -0.062
     - -0.098
     - -0.738
     - not recorded
     -
     - 82,050 cells; 57.5% at the floorplan
   * - `Repairs after release 1.1 <backend.rst>`_, placement
     - ``e48703e``, 8 threads
     - cloning
     - -0.358
     - -1.219
     - -0.745
     - not recorded
     -
     - 57.5% at the floorplan
   * - `Repairs after release 1.1 <backend.rst>`_, whole run, stopped
     - ``ae5417a``: clean checkout, ``make signoff THREADS=8 RECORD=1``
     - global routing (stopped in detailed routing)
     - -0.558
     - -4.781
     - +0.099
     - 0
     -
     - 82,161 cells; 57.5% at the floorplan
   * - `Repairs after release 1.1 <backend.rst>`_, whole run
     - ``1f7018a``: clean checkout, ``make signoff THREADS=8 RECORD=1``
     - eco round 1, stopped by GRT-0703 in setup repair; the figures are those of global routing
     - -0.279
     - -2.722
     - +0.082
     - 0
     - 0
     - 82,473 cells; 57.6% at the floorplan
   * - `Repairs after release 1.1 <backend.rst>`_, ECO probes
     - ``8e02bc3`` to ``5528ae9``, 6 threads, on a copy of the build of ``1f7018a``
     - eco rounds 1 and 2 (figures of round 2's extraction)
     - +0.037
     - 0
     - +0.069
     - 0
     -
     - each round with the same counts of changed cells and nets and the same slacks as in the whole run of
       ``5528ae9``
   * - `Repairs after release 1.1 <backend.rst>`_, whole run
     - ``5528ae9``: ``make signoff THREADS=8 RECORD=1`` in the checkout of the run of ``1f7018a``, moved between
       stages; synthesis kept
     - sign-off: SIGNOFF FAIL, ``rtl`` failed; sign-off's slack figures
     - +0.062
     - 0
     - +0.070
     - 0
     - 0
     - 82,473 cells (87,352 by sign-off's count); 57.6% at the floorplan
   * - `Repairs after release 1.1 <backend.rst>`_, whole run
     - ``bfb7de8``: ``make signoff THREADS=8 RECORD=1`` in a clean checkout, with synthesis through detailed
       routing copied from the build of ``5528ae9`` and kept by their hashes
     - sign-off: SIGNOFF OPEN, ``rtl`` pending as a tool problem; the own clock report fails on utilization
     - +0.062
     - 0
     - +0.070
     - 0
     - 0
     - the same DEF and netlist as ``5528ae9``, byte for byte; 65.6% standard-cell fill
   * - `Repairs after release 1.1 <backend.rst>`_, probe
     - shared tie cells in the clone stage and ``sg13g2_buf_4`` sink clusters, on a copy of the build of
       ``bfb7de8``, 8 threads
     - global routing
     - -0.559
     - -57.880
     - +0.038
     - 0
     -
     - 92,411 um2 less cell area at cloning; not taken into the flow
   * - `Repairs after release 1.1 <backend.rst>`_, rtl probes
     - scratch copies of the clone stage's databases of ``5528ae9`` and ``76c4512``, each with copies merged back,
       pins moved or registers renamed
     - sign-off ``rtl`` alone
     -
     -
     -
     -
     -
     - passes once the copies feed no next-state logic of copied registers
   * - `Repairs after release 1.1 <backend.rst>`_, two builds
     - ``76c4512`` with shared tie cells, at 8 threads with ``sg13g2_buf_4`` sink clusters and at 6 threads without
     - global routing
     - -0.208 and -0.105
     - -0.208 and -0.223
     - +0.041 and +0.069
     - 0
     -
     - 61.6% and 61.8% standard-cell fill after global routing; ``rtl`` fails on the clone stage's database
   * - `Repairs after release 1.1 <backend.rst>`_, probe
     - the clock tree stage of ``2a4113a`` (scan chains taken leaf by leaf) on a copy of the stitched database of
       ``76c4512``, 6 threads
     - clock trees
     - +0.048
     - 0
     - +0.097
     -
     -
     - 2,201 hold buffers against 3,489; 60.3% standard-cell fill
   * - `Repairs after release 1.1 <backend.rst>`_, whole run
     - ``c9099b5``: ``make signoff THREADS=8 RECORD=1`` in a clean checkout of ``2a4113a`` with synthesis through
       placement copied from a build of ``76c4512``, run again after the checkout moved to ``c9099b5`` (match stage)
     - sign-off: SIGNOFF PASS, 29 passed; every own check passes; sign-off's slack figures
     - +0.055
     - 0
     - +0.044
     - 0
     - 0
     - 82,412 cells (87,366 by sign-off's count); 57.6% at the floorplan, 61.1% standard-cell fill at the end
