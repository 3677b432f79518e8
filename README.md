# Meghna-SFD

Meghna-SFD is a DVB-S2X superframe and header detector, built as one hard macro on IHP SG13G2 for the hub return-link
demodulator. It holds the last 1,024 symbols of each of eight carriers in its own 256x64 SRAM, searches each carrier for
the start-of-superframe field with nine correlator lanes in five frequency bins, reports every detection a fixed
41 cycles after the block's last read, decodes the format indicator that follows, and tracks every locked carrier. It
runs at 136 MHz (`clk`, 7.35 ns) with an AXI4-Lite slave on a 68 MHz clock divided from the same source.

![Routed layout](runs/layout.png)

The picture is the routed release build of `runs/backend.rst`: eight SRAMs in two rows along the long edges, the
logic band between them, and the signal wires over it.

## Status

The design is **not signed off**. The RTL is frozen (specification, section RTL freeze). The flow runs from synthesis
to a GDS, and the release build has gone through every stage and the sign-off run; at the time of this record that
run had finished every check but DRC, power, IR drop and the project checks (goals, faults, record), whose decks
were still running. See "What is open" for what fails.

| target | specification | measured | run and commit |
|---|---|---|---|
| Throughput, eight carriers at 34 Msym/s | at most 9 cycles per offset | 8.05 (72.49 cycles per block of 9 offsets) | CI run of `83f8e6f` (frozen RTL), bench `test=workload` |
| Throughput, all traffic on one carrier | at most 9 cycles per offset | 8.45 (76.01 cycles per block) | same run, `test=single_carrier` |
| Detection latency | fixed, at most 44 cycles | 41 cycles in every run (spread 0) | same run, every bench run |
| Bench | every run passes against the model | 11 of 11 runs pass | same run |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | same run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 20 of 20 caught | same run |
| Size | about 33,000 cells; limits' ceiling 66,000 (sign-off allows 1.5 times) | 72,959 cells without synthesis buffers | frozen RTL `0bb2687`, specification section RTL freeze |
| Outline | 5:1 at 53% starting utilization | core 4,290.72 by 858.06 um, die 4,298.40 by 865.62 um | same |
| Placed timing | WNS no worse than -0.37 ns at slow | -0.074 ns (TNS -0.101 ns) after placement and cloning on the frozen RTL; +0.029 ns on the release build | CI run of `3fdfcfc`, `runs/placement.rst`; release build, `runs/backend.rst` |
| Sign-off setup, func, slow | no negative slack | -0.471 ns, 35 of 23,690 endpoints, TNS -2.56 ns | release build, sign-off run |
| Sign-off hold, every mode and corner | no negative slack | -0.054 ns worst in func (fast), -0.118 ns in shift (`axi_rst_n`) | same |
| Routing | no overflow, no DRC marker | no overflow; router and sign-off routing check clean; antenna clean | same |
| Clock pin slew at typical | at most 150 ps | 153.9 ps on 2 of 11,437 pins | same |
| Gate-level simulation | every run on both netlists | synthesized netlist passes; final netlist fails 8 of 11 runs (bank 0's SRAM clock on a gated branch) | same |
| Scan | 8 chains, each in one domain | 8 chains, 11,437 flops; shift simulation passes | release build, `scripts/scan_shift.py` |
| Register fanout after routing | at most 24 loads | 24 at most | release build, `scripts/fanout_report.tcl` |
| LVS | every pin and port on its net | passes | release build, sign-off run |
| DRC, IR drop, power | clean; IR at most 3% | not finished when this record was written; the decks that had finished found nothing | same |

## What is open

- The release build (commit `2e5b55f`, RTL of `defb536`) is the first full pass, and it is not clean. Its sign-off
  fails in structure, electrical, slack, clocks and gate-level simulation; every failing item stands in
  `signoff/pending` with its figure. The flow changes that answer them (`f024b28` to `33dbd4f`) have not yet been
  through a whole build: a build of `33dbd4f` was under way when this record was written.
- The final netlist of the release build loses reports: the clock tree stage joined bank 0's SRAM clock gate to a
  gated branch of the tree. `33dbd4f` restricts the join to the free-running tree.
- The four-state simulation fails on the release build: `rpt_valid` is unknown from cycle 3336. The RTL freeze
  (`0bb2687`) resets the pending FI job's offsets and carrier for this; that RTL has passed the bench and the
  mutation check, but not yet the four-state simulation on a final netlist.
- The clock report misses on the release build: SRAM clocks lead their bank registers by 0.10 to 0.93 ns, not
  0.7 +- 0.2 ns, and one port register is 0.31 ns from the mean (the report holds it to 3% of the period).
- `runs/signoff.csv` does not exist yet, so the sign-off's `record` check has nothing to compare.
- The design is about twice the 33,000 cells of the requirements, and 11% over the limits' planned-size ceiling of
  66,000 cells, within the sign-off's size bar.
- The FI decision needs the carrier within about a quarter of a frequency bin of the bin centre (specification,
  section Format indicator).
- The hand-off views beyond the GDS, DEF, netlist and SPEF (LEF abstract, Liberty per corner) are not written yet.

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
| `make function` | bench, coverage, mutants and goals in sign-off |
| `make lanes` | the bench at 8 and 10 lanes, with the model's cases for each |
| `make synth`, `make cells` | ORFS synthesis and the cell count by unit (`NUM_LANES=N` builds another lane count apart) |
| `make floorplan`, `make place` | floorplan, scan replacement, power grid, placement and register cloning |
| `make stage-stitch`, `stage-cts`, `stage-grt`, `stage-route`, `stage-eco`, `stage-final`, `stage-views` | one back-end stage and those before it |
| `make scan-shift`, `four-state`, `netlist-latency`, `fanout-report`, `clock-report` | an own check on the final design; each has a `-fault` target that must see it fail |

Stages rerun when the content of their inputs changes, and each saves a database under `build/STAGE/`. `THREADS`
pins the thread count (default 4); `BUILD_DIR` puts a build elsewhere.

The eco stage extracts the routed design with the kit's OpenRCX rules and scales the capacitance as sign-off does
(1.12 at slow, 0.88 at fast), repairs slew, capacitance, fanout, setup and hold from those parasitics, and reroutes
only the nets that changed. The final stage reports timing from the same scaled extraction.

## Hand-off views

`make layout` writes these into `build/final/` and `build/views/`:

| view | file | note |
|---|---|---|
| layout | `final/meghna_sfd.gds`, `final/meghna_sfd.def` | no metal fill; signal routing on Metal2 to Metal5, supply on TopMetal1 |
| database | `final/meghna_sfd.odb` | the file that sign-off reads |
| netlist | `views/meghna_sfd.v` | fill cells left out |
| parasitics | `final/meghna_sfd.spef`, and `.slow.spef`, `.fast.spef` with the corner's capacitance scale | OpenRCX with the kit's rules |
| abstract | `views/meghna_sfd.lef` | pins, supply pins on TopMetal1, obstructions on the layers in use |
| timing models | `views/meghna_sfd_slow.lib`, `views/meghna_sfd_fast.lib` | each written in a session with only its corner loaded, from the functional constraints without the ports' driving cells |
| constraints | `views/meghna_sfd_func.sdc`, `views/meghna_sfd_common.sdc` | functional mode |
| latency and fanout report | `final/latency.rpt`, `final/fanout.rpt` | from `make netlist-latency` and `make fanout-report` |

## Documents

- `doc/specification.rst`: the design, its schedule, arithmetic, detection, tracking, FI coding, reports, pipeline,
  floorplan, clocking and the RTL freeze.
- `doc/interface.rst`: ports, report formats, registers, AXI timing, and the outcome wherever requests meet.
- `doc/verification.rst`: the model, the case files, the bench runs, the mutants that survived once, and the own
  checks on the netlist and the layout.
- `doc/design_review.rst`: the faults found in the plan, their fixes and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: each sign-off check that fails, with its figure and reason.
