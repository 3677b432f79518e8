# Meghna-SFD

Meghna-SFD is a DVB-S2X superframe and header detector, built as one hard macro on IHP SG13G2 for the hub return-link
demodulator. It holds the last 1,024 symbols of each of eight carriers in its own 256x64 SRAM, searches each carrier for
the start-of-superframe field with nine correlator lanes in five frequency bins, reports every detection a fixed
41 cycles after the block's last read, decodes the format indicator that follows, and tracks every locked carrier. It
runs at 136 MHz (`clk`, 7.35 ns) with an AXI4-Lite slave on a 68 MHz clock divided from the same source.

![Routed layout](runs/layout.png)

The picture is the match stage's database of the whole run of commit `c9099b5` (Back end to GDS, section Whole run
of c9099b5), which the final stage writes out with only the supply connections of the added cells: eight SRAMs in
two rows along the long edges, the logic band between them, and the signal wires over it. `flow/image.tcl` draws it.

## Status

The RTL at the head of the repository is **signed off** by the whole run of `c9099b5` (Back end to GDS, section Whole
run of c9099b5): sign-off gives **SIGNOFF PASS** with 29 checks passed and `lock`, `frozen`, `rebuilt`, `levels` and
`record` not applicable, and every own check passes. The RTL carries five repairs of release 1.1 and a hand-off SDC
that reads on its own (specification, section Changes after the freeze):

| repair | commit | test that failed before it |
|---|---|---|
| one pending FI job per carrier, so that a hit on one carrier no longer throws away another's FI | `9bcad09`, `9bc93f8` | `test=decisions`, and eight other bench runs against the mended model |
| no result from a job whose carrier was disabled in any cycle from its start to its decision cycle | `9bcad09` | `test=decisions` |
| no acquisition step on top of the tracking offset that a DETECT writes in the start cycle of the next block | `9bcad09` | `test=decisions` |
| in scan mode the in-reset flag follows the reset port | `556b309` | the scan-mode phases of `test=core_reset` and `test=axi_reset` |
| the FI decision tests three frequency hypotheses, so a carrier anywhere in the searched range is decoded | `0c28155` | the carriers between bins in `test=fi_values` |
| the views stage writes `meghna_sfd_func.sdc` in one file with the clock arrivals of both corners | `bcd5337` | `make read-views-fault` on the checkout's pair of SDC files |

These changes let the layout of the repaired RTL sign off:

| change | commit | what it mended |
|---|---|---|
| registers that the flow copies take the core reset, the carrier decoders take a one-hot carrier from the power detector, and the clone stage finds a reset in each register's next-state logic | `76c4512` | the clone stage had copied 26 registers without a reset in the RTL, whose synthesized names looked like resets |
| the clone stage keeps the loads in the next-state logic of the registers that it copies on those registers | `2a4113a` | sign-off's `rtl` left 6,073 registers unproved where copies fed such logic |
| tie cells shared by up to 8 nearby pins, sink clusters on `sg13g2_buf_4`, and scan chains taken leaf by leaf after the clock trees | `76c4512`, `2a4113a` | the own clock report's utilization: standard cells filled 65.6% of the core against the placement density of 62% |
| a match stage after settle joins the AXI tree's root to an earlier net of its delay chain on the routed extraction | `702fd21`, `c9099b5` | the own clock report's crossing item: the AXI crossing registers arrived 0.260 ns after the core's, over the 0.220 ns window |

`make signoff THREADS=8 RECORD=1` ran in a clean checkout of `2a4113a`, with the synthesis through placement stages
copied from a build of `76c4512` and kept by their hashes (their inputs are the same), and ran again in the same build
once the checkout had moved to `c9099b5`, which adds the match stage: the stages through settle were kept, and match,
final, views, the sign-off and the own checks ran (Back end to GDS, section Whole run of c9099b5). `runs/signoff.csv`
holds the run's figures, and the table below gives them. The commits after `c9099b5` change only the records.

The kit's extra DRC decks are left out, as sign-off does at a release over 10,000 cells.

| target | specification | measured | run and commit |
|---|---|---|---|
| Throughput, eight carriers at 34 Msym/s | at most 9 cycles per offset | 8.06 (72.54 cycles per block of 9 offsets) | whole run of `c9099b5`: sign-off bench `test=workload` on the RTL, and gate-level simulation |
| Throughput, all traffic on one carrier | at most 9 cycles per offset | 8.45 (76.01 cycles per block) | same run, `test=single_carrier` |
| Detection latency | fixed, at most 44 cycles | 41 cycles in every run (spread 0), on the RTL and on the final netlist | same run, bench and the own check `make netlist-latency` |
| Bench | every run passes against the model | 16 of 16 sign-off bench items pass on the RTL; gate-level simulation passes on both netlists (24 items) | same run |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 caught (one more proved equivalent, two set aside by sign-off's rule), and 20 of 20 in control logic | same run |
| Size | about 33,000 cells; limits' ceiling 66,000 (sign-off allows 1.5 times) | 82,412 cells without synthesis buffers (87,366 by sign-off's count, 82,360 without buffers and ties), 12,995 registers | same run (synthesis of `76c4512`, whose inputs are the same) |
| Outline | die at most 3,720,782 um2 (4,298.40 by 865.62 um, frozen at RTL freeze); starting utilization 53% | die 4,298.40 by 865.62 um (3,720,781 um2), core 4,290.72 by 858.06 um; starting utilization 57.6% (the floorplan check's ceiling is 58%) | same run; sign-off `goals` and the floorplan check |
| Setup and hold, both modes, three corners, sign-off | no negative slack; +0.03 ns of margin asked in closure | setup +0.055 ns (func, slow, `search_ctrl/skipped_sum[4]` to `axil_regs/read_data[31]`); hold +0.044 ns (fast, `coh_acc/held_im[94]` to the scan input of `request_data[77]`); the flow's final report gave +0.055 and +0.044 ns | same run |
| Electrical, clock slew, port skew, power, IR drop | sign-off's limits | pass: port skew at most 0.199 ns (0.157 ns in the functional mode), clock slew 98 ps, 69.2 mW on the workload, IR drop 0.10% | same run |
| Equivalence with the synthesized netlist (`equiv`) | every register proved | passes | same run |
| Equivalence with the RTL (`rtl`) | every register proved, random runs equal | passes, 7 of 7 items; 11 of 42,692 compare points rest on 20,000 random cycles | same run |
| Routing, antennas, LVS | no overflow, no marker; every pin on its net | pass | same run |
| DRC | no marker | `drc` passes: front, back and wells decks, no marker; the kit's extra rules left out | same run |
| Scan | 8 chains, each in one domain | 8 chains, 13,379 flops; shift simulation passes | own checks of the same run, `make scan-shift` |
| Four-state reset simulation | no control output unknown after each reset | passes, and its planted fault is rejected | own checks of the same run, `make four-state` |
| Register fanout after routing | at most 24 loads | 24 at most; 13,379 register and 512 SRAM outputs checked | own checks of the same run, `make fanout-report` |
| Clock report | at most 8 pins a clock net; port registers within 0.22 ns of the mean; register skew at most 0.367 ns; SRAM leads 0.7 +- 0.2 ns; standard cells within the placement density | passes: standard cells fill 61.1% of the core without macros (placement density 62%); largest clock fanout 8; register skew 0.271 ns at slow (3.025 to 3.296 ns); port registers within 0.136 ns of the mean; SRAM leads 0.663 to 0.788 ns; AXI crossing registers 0.070 ns after the core's at slow, -0.037 ns at fast (window 0.220 ns) | own checks of the same run, `make clock-report` |
| Sign-off verdict | SIGNOFF PASS | `--record`: **SIGNOFF PASS**, 29 passed; `lock`, `frozen`, `rebuilt`, `levels` and `record` not applicable | same run; `build/signoff-full` |

Release 1.1, commit `103e874`, is the last named release (section Release 1.1); the head's sign-off above has not been
named a release.

## Release 1.1

Release 1.1 is commit `103e874`, and the whole run of that commit is its record (Back end to GDS, section Whole run of
103e874). The repository names each release by its commit hash and carries no tag. `make signoff` from a clean
checkout of `103e874` builds the release's databases. The commits after it carry the repairs of the Status section
and change records, and `beb1136` fixes the ECO rounds' second reading of the extraction, where a changed net with a
bracket in its name was read again from its old wire. Run with that fix on the release's build, the eco, settle and
final stages gave the same databases, DEF and netlist, byte for byte (Back end to GDS, section Whole run of 103e874).
The whole run of `c9099b5` signs off the repairs (Status).

| item | result |
|---|---|
| figures | setup +0.137 ns and hold +0.071 ns at sign-off; 8.05 cycles per offset on the workload, 8.45 on one carrier; latency 41 cycles; 73,559 cells without synthesis buffers; starting utilization 52.9%; register skew 0.281 ns (`runs/backend.rst`, section Whole run of 103e874) |
| sign-off, `--record` | SIGNOFF PASS: 29 passed, none pending |
| sign-off, `--release` on the same build | SIGNOFF PASS: 30 passed, `record` among them (21 of 21 figures equal to `runs/signoff.csv`); `lock`, `frozen`, `rebuilt` and `levels` do not apply |
| own checks | all pass: scan shift, four-state reset, netlist latency, register fanout and the clock report, and each one's planted fault is rejected |
| hand-off views | `final/meghna_sfd.gds`, `views/meghna_sfd.lef` (with antenna areas), `views/meghna_sfd_slow.lib` and `views/meghna_sfd_fast.lib` (one corner a session), `views/meghna_sfd.v`, SPEF for each corner, the SDC; latency and fanout report (`runs/latency-fanout.rst` at `44ec304`; the whole run of `c9099b5` replaced it) |
| views read back | `make read-views` on the same build: every port has its pin and, unless held, tied or unread, its arcs, at both corners; the models are optimistic by up to 0.44 ns in setup and 1.54 ns in output hold at slow (`runs/views.rst`) |
| integration notes | `doc/integration.rst`, with the generated pin table `doc/pins.rst` |

## Release 1.0

Release 1.0 is commit `ae4debd`, the record of the whole run of `72c0d18`, made before the eco stage repaired the
clock tree (Back end to GDS, section Whole run of 72c0d18). The tag `v1.0` was made on that commit but did not reach
the repository. Release 1.0 is **not signed off**: its `--record` verdict was SIGNOFF OPEN (29 passed, `rtl` pending
as a tool problem), its `--release` verdict SIGNOFF FAIL on `rtl`, and its clock report failed (register skew
0.673 ns; bank 0's SRAM clock lead 0.499 ns). Release 1.1 replaces it.

## What is open

At the head, no check of sign-off and no own check is open (whole run of `c9099b5`). These limits of the design, its
flow and its records stand:

- The timing models are optimistic against the block's own timing, most at the outputs' hold (up to 1.54 ns at slow
  on `s_axil_rdata[19]` in the whole run of `103e874`), because each output arc has one delay table; the integration
  notes give the margins to add. They were not tabulated again for the whole run of `c9099b5`.
- The kit's extra DRC decks are not run on this design. Decks 0 (179 rules) and 4 (latch-up) run flat on one thread
  and had not ended after 3 hours in the whole runs of `613af55` and `639f4f1`, so the sign-off configuration leaves
  the kit's extra rules out, as sign-off does at a release over 10,000 cells. Extra decks 1, 2, 3 and 5 ran in the
  whole run of `639f4f1` and had no marker.
- The design is about two and a half times the 33,000 cells of the requirements: 82,412 cells at 9 lanes (the search
  controller alone 18,383), 25% over the limits' planned-size ceiling of 66,000 cells, within the sign-off's size bar
  of 99,000 (synthesis of `76c4512`). The repairs after release 1.1 take the starting utilization in the frozen core
  from 52.9% to 57.6%, above the 53% that fixed the outline at the freeze; the outline stays as frozen and the
  floorplan check holds the utilization at or below 58% (specification, section Changes after the freeze).
- Mutant 13 of sign-off's default draw (the test enable of the FI despreader's soft-chip clock gate stuck at 1)
  survives: with the gate always open the soft-chip register loads in cycles in which the transform does not take it,
  which no output shows, so no test can catch it. This rests on reading the RTL; sign-off's proof did not decide it
  within its time.
- The SOSF and the FI field are sequences of the project's own, not those of ETSI EN 302 307-2 (DVB-S2X), Annex E
  (specification, sections Reference sequence and Coding).
- `rtl` proves all but a few of its compare points and rests those on 20,000 random cycles (sign-off's note); the
  random runs agree.
- Sign-off's `rtl` leaves a register's copies without partner where copies of a copied register feed the next-state
  logic of copied registers; the clone stage keeps those loads on the registers. Why the check pairs copies in some
  such cases and not in others was not traced (Back end to GDS, section Register copies in the next-state logic of
  copied registers).
- The register skew leans on the eco stage: the routed clock tree reads 0.574 ns at the first extraction, and the
  908 changes of round 0 and the 148 of round 1 bring it to 0.291 ns at round 2's extraction.
- `make read-views` read the hand-off views of the whole run of `c9099b5` back at both corners and passed: every port
  has its pin and arcs, and the hand-off SDC read on its own gives the project's port slacks within 0.0001 ns.
- The flow's buffer-chain removal was judged on one database: it takes out `rebuffer` cells only, and it counts
  0.15 ns of hold for each removed buffer rather than timing each removal.
- The bench's twelve runs take about 28 s of simulation together on an idle machine, against sign-off's 40 s; a loaded
  machine has taken them to 39 s.

## Using the repository

You need these tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command, which judges the design; the project never edits or wraps it |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis through ORFS, and every back-end stage |
| Yosys with its built-in `read_slang` | synthesis and the reset check |
| Verilator 5 | the bench, the scan shift simulation and the netlist latency check |
| Icarus Verilog | the four-state reset simulation |
| KLayout | the GDS |
| Python 3 with NumPy and pytest | the model, the cases and the own checks |
| the IHP SG13G2 kit with its SRAMs (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAMs, rules |

Make `build/` a link to a roomy folder first if you like; every result goes there.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, committed cases against the model, reset check, bench, coverage and mutants in sign-off, the flow through placement and scan stitching, `signoff run --early` on the placed database, and the floorplan and fanout checks with their planted faults |
| `make signoff` | everything from a clean checkout: every stage to the GDS and the hand-off views, then the own checks on the final design beside the full sign-off; prints each own check's verdict and the sign-off's last line (`RECORD=1` also writes `runs/signoff.csv`) |
| `make layout` | every stage to the GDS (`build/final/`) and the hand-off views (`build/views/`) |
| `make test-model`, `make cases`, `make check-cases` | the model's tests, the cases it generates, and the committed cases against it |
| `make function` | bench, coverage, mutants, the placement check on the placed database and the goals in sign-off |
| `make lanes` | the bench at 8 and 10 lanes, with the model's cases for each |
| `make synth`, `make cells` | ORFS synthesis and the cell count by unit (`NUM_LANES=N` builds another lane count apart) |
| `make floorplan`, `make place` | floorplan, scan replacement, power grid, placement and register cloning |
| `make stage-stitch`, `stage-cts`, `stage-grt`, `stage-route`, `stage-eco`, `stage-settle`, `stage-match`, `stage-final`, `stage-views` | one back-end stage and those before it |
| `make scan-shift`, `four-state`, `netlist-latency`, `fanout-report`, `clock-report` | an own check on the final design; each has a `-fault` target that must see it fail |
| `make compare-builds OTHER=DIR` | compares this build with another build of the same commit, stage by stage, by cells, nets and DEF, and by bytes |
| `make pin-table RUN="name"`, `make read-views`, `make read-views-fault` | the generated pin table `doc/pins.rst` from the abstract; the reading of the hand-off views under a small top at each corner, with the hand-off SDC copied alone into a folder of its own and its port slacks compared with the project's SDC; and that reading's planted faults (the checkout's pair of SDC files, and a source of the sign-off helper) |

Stages rerun when the content of their inputs changes, and each saves a database under `build/STAGE/`. `THREADS`
pins the thread count (default 4); `BUILD_DIR` puts a build elsewhere.

From placement to global routing, repair holds data slews to 1.0 ns, 60% under the library's 2.51 ns limit, so
that no gate that the clone and placement stages leave weak drives a long net at a slew that extraction then makes
worse; the ECO rounds hold them to 2.0 ns.

The eco stage extracts the routed design with the kit's OpenRCX rules and scales the capacitance as sign-off does
(1.12 at slow, 0.88 at fast). Each round reads the SDC once that extraction is in, so that the port budgets count
from the register nearest the extracted mean clock arrival, as in the final stage and sign-off. Round 0 repairs
the clock tree alone on those parasitics (`flow/skew.tcl`) and routes the changed clock nets: each leaf of the core
clock whose registers arrive after a window of 0.28 ns joins an earlier net of its branch nearby, or its clock gate
does, each leaf before the window gets a delay cell at its input (each pass adds its delay cells before its joins),
and each SRAM clock is held to its lead over its bank's registers. Round 1, on a fresh extraction, puts a delay cell
before each hold endpoint under its margin, then repairs slew, capacitance, fanout, setup and hold from the same
parasitics, without removing buffers. A net that repair touches, even by a move that it takes back, is estimated
from placement for the rest of the round, so the round then reads the extraction again for every net whose pins did
not change (names compared without their escapes) and sizes cells on that view, for up to three passes, before it
reroutes only the nets that changed. Round 2, on a fresh extraction, repairs the data paths again unless round 1
already left +0.04 ns of setup and hold. Rounds after round 0 report the clock tree but leave it as it is. Each round
ends by copying the driver of any clock tree net that antenna diodes took past the fanout limit of 8, since the
Liberty counts a diode's pin as one load: the copy, beside the driver, takes the loads that carry diodes, with them.
The settle stage then runs round 3 on a fresh extraction of the eco stage's output, which repairs setup by cell
sizing only, to a margin of 0.15 ns, so that it reroutes few nets; it passes its input on when the extraction
already meets +0.04 ns with no electrical violation.
The match stage then measures, on a fresh extraction, how far the AXI crossing registers arrive after the core's and
joins the AXI tree's root to the net of its delay chain that brings the two means closest, removing the delay cells
that it passes by. The final stage reports timing from the same scaled extraction.

## Hand-off views

`make layout` writes these into `build/final/` and `build/views/`:

| view | file | note |
|---|---|---|
| layout | `final/meghna_sfd.gds`, `final/meghna_sfd.def` | no metal fill; signal routing on Metal2 to Metal5, supply on TopMetal1 |
| database | `final/meghna_sfd.odb` | the file that sign-off reads |
| netlist | `views/meghna_sfd.v` | fill cells left out |
| parasitics | `final/meghna_sfd.spef`, and `.slow.spef`, `.fast.spef` with the corner's capacitance scale | OpenRCX with the kit's rules |
| abstract | `views/meghna_sfd.lef` | pins with their antenna gate and diffusion areas, supply pins on TopMetal1, obstructions on the layers in use |
| timing models | `views/meghna_sfd_slow.lib`, `views/meghna_sfd_fast.lib` | each written in a session with only its corner loaded, from the functional constraints without the ports' driving cells |
| constraints | `views/meghna_sfd_func.sdc` | functional mode in one file that reads on its own, with the clock arrivals of the slow and fast corners; set `meghna_sfd_corner` before you read it (integration notes, section Functional constraints) |
| latency and fanout report | `final/latency.rpt`, `final/fanout.rpt` | from `make netlist-latency` and `make fanout-report` |

## Documents

- `doc/specification.rst`: the design, its schedule, arithmetic, detection, tracking, FI coding, reports, pipeline,
  floorplan, clocking and the RTL freeze.
- `doc/interface.rst`: ports, report formats, registers, AXI timing, and the outcome wherever requests meet.
- `doc/verification.rst`: the model, the case files, the bench runs, the mutants that survived once, and the own
  checks on the netlist and the layout.
- `doc/design_review.rst`: the faults found in the plan, their fixes and what covers each.
- `doc/integration.rst`: how you place the block in a chip: outline, pins (`doc/pins.rst`), supply, layers, clocks,
  resets, port budgets, timing models, scan, antennas and fill.
- `runs/`: the table of runs and a record of each run that decided something, with the latency and fanout report of
  the whole run of `c9099b5` (`runs/latency-fanout.rst`) and the readings of the hand-off views of the whole runs of
  `dcd2e24`, `3c03f8b` and `103e874` (`runs/views.rst`).
- `signoff/pending`: each sign-off check that fails, with its figure and reason; empty at release 1.1 and at the
  head.
