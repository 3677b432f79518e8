Meghna-SFD verification
=======================

The design is checked against the Python model in ``model/``, which is bit-exact to the arithmetic and exact in the
reports, their order and the cycle in which each one leaves. The model writes each test case into ``tests/cases/NAME/``,
and the self-checking testbench ``tb/meghna_sfd_tb.sv`` plays the case into the design and compares what comes out.

Cycle numbering in a case
-------------------------

The testbench numbers ``clk`` cycles from 0, the cycle that starts at the first rising edge of ``clk``. The rising edges
of ``axi_clk`` coincide with the rising edges of even-numbered ``clk`` cycles. The testbench drives every input for cycle
n after the rising edge that starts it and before the falling edge, so each input is stable across the edge that ends the
cycle. Both clocks are generated in one process with blocking assignments, so that the two domains see one edge.

Case files
----------

Every file is hexadecimal text for ``$readmemh``, one entry a line. A case may leave out a file that it does not use.

.. list-table::
   :header-rows: 1

   * - file
     - entry
     - fields
   * - ``length.hex``
     - one 32-bit word
     - the number of cycles to play
   * - ``stimulus.hex``
     - one 32-bit word a cycle, from cycle 0
     - 31 ``sym_valid``, 30 ``rpt_ready``, 29 ``rst_n``, 28 ``axi_rst_n``, 27 ``scan_mode`` (held over each
       ``axi_clk`` cycle), 26:24 ``sym_tag``, 15:8 ``sym_i``, 7:0 ``sym_q``
   * - ``axi.hex``
     - one 128-bit word an access, in order
     - 127:96 start cycle (even), 95 write, 91:80 address, 79:48 write data or expected read data, 47:44 strobes,
       41:40 expected response, 31:0 0
   * - ``reports.hex``
     - one 96-bit word a report, in order
     - 95:64 the cycle in which the report leaves, 63:0 the report

An access starts in its start cycle. The testbench raises ``awvalid`` and ``wvalid`` (or ``arvalid``) in that cycle, holds
them until the handshake, holds ``bready`` and ``rready`` high, and compares the response and the read data. The model
places accesses at least 8 cycles apart, so each one finds the slave idle.

The testbench ends a case at cycle ``length``. It fails when a report differs from the next expected one, leaves in
another cycle, or when an expected report is missing, or when any port rule below is broken.

Port rules checked in every run
-------------------------------

- ``sym_ready`` is low exactly while the core is in reset, as the reset timing in the specification gives it.
- ``rpt_valid`` is low while the core is in reset; a presented report holds until it leaves.
- AXI valid and ready outputs are low while the AXI domain is in reset; responses follow the timing of the interface.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - eight carriers at 34 Msym/s in aggregate, with detections, tracking and FI, and the NOISE and TRACK registers of
       every carrier read in mid-run and near the end, each NOISE value after several updates of its estimate; prints
       ``FIGURE block_cycles``, ``FIGURE block_offsets`` and ``FIGURE detect_latency_cycles``
   * - ``test=single_carrier``
     - all 34 Msym/s on one carrier; prints the cycles per offset as ``FIGURE single_carrier_block_cycles``
   * - ``test=backpressure``
     - eight fast locked carriers with ``rpt_ready`` low for 10,000 cycles, so that credits run out and tracking and FI
       jobs are lost, then a long stall with single-cycle ``rpt_ready`` pulses, after which loss counts of 16 or more
       pass through every waiting slot of the report FIFO
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic with reports waiting, and a symbol in the first cycle after it ends; every carrier
       then detects an SOSF early in its new history, which a search or tracking position kept from before the reset
       would miss; near the end, in scan mode, ``rst_n`` pulses of 9 cycles and 1 cycle with STATUS and a core register
       read in reset and in the first cycle out of it
   * - ``test=axi_reset``
     - ``axi_rst_n`` alone in mid-traffic with reports waiting, and an AXI access in the first cycle after it ends; the
       reset is timed so that the core first sees it in the decision cycle of a block, which is discarded; later, in
       scan mode, an ``axi_rst_n`` pulse of two ``axi_clk`` cycles that the core sees in the next block's decision
       cycle, one cycle after it begins
   * - ``test=config``
     - SOSF index, threshold and enables written during a search; two SOSF index writes are timed so that the core sees
       one in the start cycle of a tracking block and the other in the cycle after
   * - ``test=tracking``
     - lock, misses, lock loss and reacquisition
   * - ``test=fi_values``
     - every FI value, from two carriers at the centres of bins -2 and +2, then three values from each of six carriers
       that start one at a time across the searched range (-2.45, -1.5, -0.5, +0.7, +1.5 and +2.45 bins); the case
       generator stops unless every FI report gives the value that was sent
   * - ``test=fi_meets_block``
     - an FI report and a block report generated in the same cycle
   * - ``test=registers``
     - the register map, strobes and SLVERR cases, and carriers 6 and 7 with SF_LENGTH values whose sums carry through
       the upper bits, with SKIPPED read after both lose their lock
   * - ``test=loss_saturation``
     - one carrier that locks on 39 SOSFs with the receiver stalled and loses every tracking block, so that its
       lost-job count is reported at 255 after exactly 256 losses, and one lock-ending tracking miss on a block that
       started within a few words of losing its data
   * - ``test=decisions``
     - three phases on carriers of their own. One carrier's DETECT is decided in the start cycle of its next
       acquisition block, and each of its tracking blocks must hit with deviation 0 at e. Two carriers at 34 Msym/s
       each receive their SOSFs together, and each hit of each must give one FI report of the value sent. Carrier 6
       is disabled and enabled again while an acquisition block with a valid estimate runs, and carrier 1 while its
       FI job runs, with no symbol after either re-enable: neither may send a report, and LOCKED, NOISE(6) and
       TRACK(6) read back 0

``block_cycles`` is measured from the BLOCKS register, read twice in the steady state of the workload run.
``detect_latency_cycles`` is the cycle in which a block report leaves minus its stamp, taken over block reports during
which ``rpt_ready`` was high from 16 cycles before the stamp; every such report must give the same value.

Mutants that survived
---------------------

The mutation check of the sign-off once left the five mutants below alive in every run. Each of them can change an
output, so each now has a run that fails on it. The numbers are those of the check's default draw. To repeat a check,
apply the change to a copy of the RTL, build the testbench on that copy and run the case.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what it changes
     - run that fails
   * - 11
     - ``sfd_rotator``, ``first_ii``: bit 8 of the sum of the four coefficient rows inverted
     - every Pii product of bins 1 and 3 by one, so the coherent sums of those bins by up to six
     - ``test=registers``: carrier 0 sends its SOSF at three times the usual amplitude in bin 3, and the power field
       of its first DETECT report moves by one
   * - 22
     - ``sfd_search_ctrl``, carrier 7's step of a lost tracking block: bit 16 of the half sum held at 1 in the first
       propagate level
     - the new block offset when bit 16 kills a carry that enters bit 15
     - ``test=registers``: a lost block of carrier 7 takes such a step, and the SKIPPED read after the lock loss shows
       the jump that follows
   * - 25
     - ``sfd_search_ctrl``, carrier 6's step of a lost tracking block: the propagate of bits 3 and 2 held at 0
     - the new block offset when a carry enters bit 2 and passes bits 2 and 3
     - ``test=registers``: carrier 6's SF_LENGTH of 0xFD9325 makes one step do so, and the same SKIPPED read shows it
   * - 27
     - ``sfd_search_ctrl``, loss test of the acquisition offset after a lock-ending miss: bit 18 of the upper limit
       inverted
     - a new acquisition offset from 716 to 262,859 symbols behind its data is not seen as lost in the cycle after
       the decision, so the jump comes one cycle late and, with a write in that cycle, lands 4 offsets further on
     - ``test=loss_saturation``: the tracking block starts within four words of losing its data, misses with
       MISS_LIMIT 1, and its decision cycle has no write while the next cycle has one; SKIPPED is read at the end
   * - 101
     - ``sfd_search_ctrl``, carrier 1's count of lost tracking blocks: 0xFD instead of 0xFF as the saturated value
     - the count after the 256th loss without a report
     - ``test=loss_saturation``: carrier 1 loses 256 tracking blocks while every credit is held, and its loss report
       gives 255


Checks on the netlist and the layout
------------------------------------

Besides the bench, the project runs its own checks on the synthesized, placed and final designs. Each one reports its
progress, fails when it can't run, and has a planted fault that it must reject. ``make signoff`` runs the checks on
the final design after the GDS, and writes a PASS or FAIL line for each to ``build/own/verdict.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - planted fault (make target)
   * - ``scripts/check_resets.py``
     - no register is cleared or set without a clock edge, and each reset port passes two flip-flops without
       asynchronous clear
     - the plan's asynchronously asserted synchroniser (``make check-resets``, and sign-off's ``faults``, which
       expects the check's failure line)
   * - ``scripts/check_floorplan.tcl``
     - the frozen die and core, starting utilization, keep-outs, pin sides, SRAM orientations, scan flops and routing
       layers of the placed design
     - one SRAM turned, and the die one site wider (``make check-floorplan-fault``)
   * - ``flow/stitch.tcl`` (its own trace)
     - every scan flop on exactly one chain, each chain in one clock domain, no chain ending on a possible
       synchroniser first stage
     - stops the stage with an error
   * - ``flow/clone.tcl`` (before each copy)
     - every register that the stage copies has a synchronous reset from synthesis (``$_SDFF*`` in its name) and
       the reset synchroniser's output in its next-state logic, so that its copies start equal (specification,
       section Registers that the flow may clone)
     - stops the stage with an error; seen on the placed database of ``f12c9b2``, whose RTL gave
       ``bank_mux/centre_select_pair`` no reset, and on the placed database of ``5528ae9``, where it stopped at
       ``fi_despread/chip_count[3]``, a register without reset that synthesis had named ``$_SDFFE_PN0P_`` (no make
       target)
   * - ``scripts/scan_shift.py``
     - a random pattern and 0011 shifted through all 8 chains of the final netlist in Verilator at the 40 ns shift
       period, every bit checked at ``scan_out``
     - one scan enable tied low in chain 3 (``make scan-shift-fault``)
   * - ``scripts/four_state.py``
     - in Icarus with four-state values, no control output is unknown in any cycle after both resets together, the
       AXI reset alone and the core reset alone in mid-traffic
     - the ``bvalid`` flop held at its power-up value (``make four-state-fault``)
   * - ``scripts/netlist_latency.py``
     - the bench's ``workload`` and ``single_carrier`` runs pass on the final netlist with the RTL's detection latency
     - the report arrival register bypassed (``make netlist-latency-fault``)
   * - ``scripts/fanout_report.tcl``
     - no register or SRAM output drives more than 24 loads, counted through buffers and inverters
     - one clone merged back into its register (``make fanout-report-fault``)
   * - ``scripts/clock_report.tcl``
     - utilization; insertion delay and skew of both trees at slow and fast, with every register of each clock within
       5% of the core period (0.367 ns) at slow; port registers within 0.22 ns of their clock's mean; each SRAM clock
       0.7 +- 0.2 ns ahead of its bank registers at slow; the two trees matched at the crossing registers; clock pin
       slew at typical
     - no tree, one SRAM clock delayed, and one leaf of registers behind a delay cell (``make clock-report-fault``)
   * - ``scripts/database_content.tcl`` (``make compare-builds OTHER=...``)
     - two builds of one commit at one thread count hold the same cells, nets and DEF at every stage
     - the builds of ``639f4f1`` and ``d2fe3b2``, whose clone stage ordered its cells by memory address, fail at
       that stage

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. It failed from the cloning
stage on until the RTL gave every register that the flow may clone a reset, and kept ``fi_despread/step[0]`` and the
ingress's carrier out of the logic of other cloned registers (specification, section RTL freeze; Back end to GDS,
section Closing the rtl check). On the final database of the whole run of ``057e810`` every register paired and
was proved, but 4 of the 64 random runs differed at the FI transform's first-stage outputs, which read its delay
lines. Synthesis had built those lines, unpacked arrays in the RTL, as memories and packed their bits under other
names, so the check could not pair them. The lines are now packed vectors, which keep their names, and the check
passes all its items without an entry for them, on the cloning stage's database and on the final database of the
whole run of ``67e93fe``; 5 of its 36,935 compare points rest on 20,000 random cycles rather than a proof. ``equiv`` proves the final netlist
equal to the synthesized one. One entry of ``[[retimed]]`` in the sign-off configuration names three bits of the FI
and loss report registers that always load the constant report type, which synthesis replaces by the constant.

The Verilator runs use a copy of the kit's cell models in which the internal delayed copies of each flop's pins
follow the pins, because Verilator ignores the timing checks that drive them. The Icarus run uses a copy in which
each flop's outputs change in the non-blocking region, so that no flop behind a zero-delay clock tree samples a value
from the same edge. Neither copy is kept in the repository; each is written into the check's work folder.
