# Meghna-SFD

Meghna-SFD is a DVB-S2X superframe and header detector, built as one hard macro on IHP SG13G2 for the hub return-link
demodulator. It holds the last 1,024 symbols of each of eight carriers in its own 256x64 SRAM, searches each carrier for
the start-of-superframe field with nine correlator lanes in five frequency bins, reports every detection a fixed
41 cycles after the block's last read, decodes the format indicator that follows, and tracks every locked carrier. It
runs at 136 MHz (`clk`, 7.35 ns) with an AXI4-Lite slave on a 68 MHz clock divided from the same source.

![Placed layout](runs/placement.png)

The picture is the placed design of the run recorded in `runs/placement.rst`: eight SRAMs in two rows along the long
edges, with the logic band between them.

## Status

The design is **not signed off**. The RTL, the model and the testbench are complete, the bench passes against the
model cycle for cycle, and the flow runs to a placed database on the designed floorplan. Placed timing at the slow
corner misses the clock by far more than the 5% that the first milestone allows, and clock tree, routing, GDS and the
full sign-off have not been run.

| target | specification | measured | run and commit |
|---|---|---|---|
| Throughput, eight carriers at 34 Msym/s | at most 9 cycles per offset | 8.05 (72.49 cycles per block of 9 offsets) | bench `test=workload`, signoff function run |
| Throughput, all traffic on one carrier | at most 9 cycles per offset | 8.45 (76.01 cycles per block) | bench `test=single_carrier` |
| Detection latency | fixed, at most 44 cycles | 41 cycles in every run (spread 0) | bench, every run |
| Bench | every run passes against the model | 10 of 10 runs pass | signoff `--only lock,design,bench` |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.1% of branches | signoff `--only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 caught; four survivors (see below) | signoff `--only mutants` |
| Size | about 33,000 cells; limits ceiling 66,000 | 71,980 cells without buffers at 9 lanes | `runs/synthesis-lane-count.rst` (68,667 at commit a577898) |
| Core clock at placement | WNS no worse than -0.37 ns at slow, 1.08 V, 125 C with 5% OCV | -2.16 ns WNS, -122 ns TNS after placement and cloning; hold -0.74 ns at fast with ideal clocks | `runs/placement.rst` |
| Outline | 5:1 at 53% starting utilization | core 4,253 by 851 um (5.000:1), 52.8% at the floorplan, 60% after placement | `runs/placement.rst` |
| Hold at fast, IR drop, fanout after routing, DRC, LVS | see the specification | not run | |

Every figure in this table comes from one `make ci` run of commit `27b5d56` from a clean checkout, unless its row says
otherwise.

## What is open

- Placed timing misses 7.35 ns at the slow corner by 2.16 ns, against the -0.37 ns that the first milestone allows.
  Every path over 0.5 ns lies in the search controller (`runs/placement.rst`).
- The mutation run leaves four survivors. Three lie in the carry network of the search controller's 32-bit prefix
  adder, which forms 24-bit sums with the superframe length; the `registers` case now drives carries through bits 16
  to 23 of those sums and the three still survive, and whether they change any output at all was not decided (the
  tool's proof did not finish). The fourth is the saturation value of the 8-bit lost-tracking count, which only 255
  lost jobs of one carrier reach, and no short run does.
- The design is about twice the 33,000 cells of the requirements at any lane count, and 9% over the limits'
  planned-size ceiling of 66,000 cells (`runs/synthesis-lane-count.rst` gives the count by unit).
- The FI decision needs the carrier within about a quarter of a frequency bin of the bin centre (specification,
  section Format indicator).
- Clock trees, scan stitching, routing, GDS, the full sign-off run in both modes, gate-level and four-state
  simulation, and the hand-off views are not built yet.

## Using the repository

You need the `signoff` command (the project's sign-off tool), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in `read_slang`, Verilator 5, Python 3 with NumPy and pytest, and the IHP SG13G2 kit with its SRAMs under
`$PDK_ROOT/ihp-sg13g2`. Make `build/` a link to a roomy folder first if you like; every result goes there.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, committed cases against the model, reset check, bench, coverage and mutants in sign-off, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its planted fault |
| `make test-model` | the model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make function` | bench, coverage, mutants and goals in sign-off |
| `make lanes` | the bench at 8 and 10 lanes, with the model's cases for each |
| `make synth`, `make cells` | ORFS synthesis and the cell count by unit (`NUM_LANES=N` builds another lane count apart) |
| `make floorplan`, `make place` | the project's floorplan, scan replacement, power grid, placement and register cloning |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Stages rerun when the content of their inputs changes. `THREADS` pins the thread count of the flow (default 4).

## Documents

- `doc/specification.rst`: the design, its schedule, arithmetic, detection, tracking, FI coding, reports, pipeline,
  floorplan and clocking.
- `doc/interface.rst`: ports, report formats, registers, AXI timing, and the outcome wherever requests meet.
- `doc/verification.rst`: the model, the case files and the bench runs.
- `doc/design_review.rst`: the faults found in the plan, their fixes and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
