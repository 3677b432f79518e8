Meghna-SFD design review
========================

The plan of Meghna-SFD was reviewed against the requirements before design work, and a second review of the plan
followed. Each row below is a fault shown with a concrete case, with its severity, the fix that the specification now
carries, and the test or run that covers it. The last column names what is run today; a row whose check has not run
yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At nominal traffic a carrier gains 18 symbols between its acquisition blocks while a block advances 8 offsets.
       Between the start margin failing and a jump rule that waited for a full 1,024-symbol lag, the carrier could
       neither start nor jump, so slots idled or overruns were counted thousands of times a second.
     - breaks throughput
     - A carrier jumps as soon as its next block fails the overwrite margin, and a carrier that can't start yields its
       turn in the same cycle. Skipped offsets are a statistic (SKIPPED register).
     - bench run ``test=workload`` (``block_cycles``, SKIPPED read back against the model)
   * - 2
     - At ten lanes, lane k needs reference bits that span N+3 bits, so an 11-bit window gave lanes 8 and 9 wrong bits.
       At 9 and 10 lanes a block reads 71 words and leaves one spare cycle.
     - breaks function at 9 and 10 lanes
     - Reference window of N+3 bits. The stall budget is stated for each lane count.
     - model tests at N = 8, 9 and 10; ``make lanes`` builds the RTL at 8 and 10 lanes with the model's cases for
       each, and all ten runs pass at both
   * - 3
     - An FI result and a block report reach the report unit in one cycle with the FIFO empty and ``rpt_ready`` high;
       the block report leaves a cycle late, so the latency is not fixed.
     - breaks the fixed latency, rarely
     - Block reports take precedence over FI and loss reports at the report unit.
     - bench run ``test=fi_meets_block``; ``detect_latency_cycles`` equal in every run
   * - 4
     - ``axi_rst_n`` asserts in mid-traffic: configuration registers clear at a time unrelated to ``clk``, and core
       registers that sample them can resolve differently. The same holds for ``rst_n`` and the AXI slave.
     - breaks function
     - Each reset port is synchronised on both edges and used as a synchronous reset of its whole domain, so every
       change seen across the boundary happens on a clock edge and is timed (see row 10).
     - bench runs ``test=core_reset`` and ``test=axi_reset``; ``scripts/check_resets.py`` on the RTL; the crossings
       check of the release build's sign-off, which passes (``runs/backend.rst``)
   * - 5
     - A locked carrier at 34 Msym/s with ``rpt_ready`` low: its tracking block waits until its oldest word is
       overwritten and then can never start, so the schedule stalls for good or skips the job unflagged.
     - breaks function
     - The overwrite test applies to every job type. A tracking block that lost its data counts as a miss; an FI job
       that lost its data is dropped; both are counted and reported.
     - bench run ``test=backpressure`` against the model
   * - 6
     - Two tracking blocks back to back with ``rpt_ready`` low and 7 of 8 FIFO entries full both see a free entry when
       they start, and the second report is lost.
     - breaks function
     - Report credits: a job takes a credit at its start and keeps it until its report leaves.
     - bench run ``test=backpressure``
   * - 7
     - The unit table added to about 40,000 cells at 8 lanes, 21 to 27% above the planned 33,000, with ten squarers
       busy 8 cycles in 72.
     - breaks the size target
     - Six shared squarers read the final sums through a second accumulator port. The lane count is set from the first
       synthesis's cell count.
     - first synthesis cell count, recorded in ``runs/``
   * - 8
     - SRAM inputs launched by bank registers on the same clock arrival miss the SRAM's hold time (about 1 ns at the slow
       corner against a clock-to-output of 0.37 ns), which would need about 1,150 delay cells.
     - costs cells and area
     - Each SRAM clock is taken about 0.7 ns ahead of its bank registers by the clock tree; delay cells cover the rest.
     - sign-off hold at every corner and ``scripts/clock_report.tcl``; on the whole run of ``639f4f1``
       (``runs/backend.rst``) the SRAM clocks lead their bank registers by 0.51 to 0.78 ns at slow and sign-off hold
       passes in both modes at every corner (+0.034 ns at the least, at an SRAM data input)
   * - 9
     - All 34 Msym/s on one carrier with 8 lanes: 4.4 writes during a block's 70 reads give 9.3 cycles per offset.
     - breaks throughput for one traffic mix
     - See row 13: a product build uses 9 or 10 lanes.
     - bench run ``test=single_carrier`` (``single_carrier_block_cycles``)
   * - 10
     - ``rst_n`` alone falls close to a ``clk`` edge. The synchroniser output falls at once, and a single copy flop that
       samples it can go metastable, while other core registers clear asynchronously under registers that cross to the
       AXI domain. A false response or corrupt status can cross untimed.
     - breaks function
     - Both edges of each reset port pass two flip-flops without asynchronous clear, and the result is the synchronous
       reset of the whole domain.
     - ``scripts/check_resets.py``, which fails on the plan's synchroniser (a planted fault); bench runs
       ``test=core_reset`` and ``test=axi_reset``; the crossings check of the release build's sign-off (passes);
       ``scripts/four_state.py`` on the final netlist
   * - 11
     - The macro was timed with ``clk`` and ``axi_clk`` aligned at its ports, but in the chip the two ports lie almost
       2 mm apart. With ``clk`` 0.3 ns late at the fast corner, a configuration register's new value reaches a core
       register before its edge and hold fails, while the macro's Liberty model shows no check.
     - breaks function in the chip
     - The specification bounds the skew between the two clock ports at 100 ps, and the constraints add it to the setup
       and hold uncertainty of every path between the two clocks.
     - the func SDC's inter-clock uncertainty, held by ``signoff run --early`` in CI; on the whole run of ``639f4f1``
       the sdc check passes and every path between the two clocks meets setup and hold at sign-off
   * - 12
     - Report credits do not balance: a lost job holds no credit but its report needs an entry, and an acquisition block
       without a hit takes a credit that never returns, so eight such blocks stop the search.
     - breaks function
     - A job that ends without a report returns its credit at its decision cycle. Lost jobs are counted per carrier and
       kind, and each loss report takes a credit when it is issued.
     - bench runs ``test=workload`` and ``test=backpressure`` against the model; model tests of credit accounting
   * - 13
     - At 8 lanes a block's 72-cycle slot is exactly the limit of 9 cycles an offset, so one FI job in 1,000 blocks, or
       all traffic on one carrier (9.3 cycles an offset), misses the throughput target.
     - breaks throughput
     - A product build uses 9 or 10 lanes; 8 remains only as a test build of the parameter.
     - bench runs ``test=workload`` and ``test=single_carrier`` at 9 lanes (8.05 and 8.45 cycles per offset), and
       the same runs at 8 lanes in ``make lanes`` (9.04 and 9.45)
