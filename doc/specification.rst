Meghna-SFD specification
========================

Meghna-SFD is a hard macro on IHP SG13G2 that searches the symbol streams of eight DVB-S2X return-link carriers for the
start-of-superframe field (SOSF), reports each detection within a fixed latency, decodes the format indicator (FI) that
follows a detected SOSF, and tracks every locked carrier. It runs at 136 MHz (``clk``, 7.35 ns), holds each carrier's last
1,024 symbols in its own 256x64 single-port SRAM, and is configured over AXI4-Lite on a 68 MHz clock (``axi_clk``) that
is ``clk`` divided by two at its source.

This document is the reference for the RTL, the Python model in ``model/`` and the testbench. Ports, report formats and
the register map are in the interface description. Every number that verification needs is given once, here or there.

Parameters and constants
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``NUM_LANES`` (N)
     - 9 or 10 in a product build; 8 builds for test only
     - correlator lanes, so offsets searched by one block
   * - history
     - 256 words of 4 symbols per carrier
     - one SRAM per carrier
   * - margin
     - 8 words
     - least distance of a job's oldest word from the overwrite point
   * - slot
     - 72 cycles
     - least spacing of two block starts
   * - credits
     - 8
     - report FIFO entries
   * - L
     - 41 cycles
     - block report latency (see `Pipeline and detection latency`_)
   * - L_FI
     - 161 cycles
     - FI report latency
   * - SOSF length
     - 270 symbols, 6 segments of 45
     -
   * - FI field length
     - 450 symbols, of which the first 448 carry chips
     -

``NUM_LANES`` is 8 to 10 in the RTL. At 8 lanes a block tests 8 offsets in its 72-cycle slot, which is exactly the throughput
target, so any FI job or any write stall breaks the target. A product build therefore uses 9 or 10 lanes, chosen from the
first synthesis's cell count. The RTL's default is 9, the least that meets the target, because every lane count
synthesizes well above the planned size. A build at 8 lanes exists only to test the parameter.

Clocks, resets and modes
------------------------

``clk`` and ``axi_clk`` come from one source. The rising edges of ``axi_clk`` coincide with every second rising edge of
``clk``. Every path between the two domains is a synchronous path, timed with the real skew of the two trees, and no data
synchroniser is needed. Configuration registers live in the AXI domain and are read directly by core logic. Status
registers live in the core domain and are read directly by the AXI slave.

The integrating chip must deliver the two clocks to their ports with at most 100 ps of skew between the ``clk`` and
``axi_clk`` pins, at every corner. The constraints add this skew to the setup and hold uncertainty of every path between
the two clocks, so the macro's own timing covers it.

Core logic reads every configuration field through one register of the core domain, so that the long wires from the
AXI slave at the west end get a cycle of their own. The carrier enables in that register are also forced low while the
AXI domain is in reset. A core cycle therefore sees a configuration change from the first ``clk`` edge after the
``axi_clk`` edge that wrote it.

Clock cycles are numbered. Cycle n of a domain is the interval that starts at its rising edge n. A register written "at the
end of cycle n" holds its new value in cycle n+1.

Resets
~~~~~~

Each reset port (``rst_n`` for the core domain, ``axi_rst_n`` for the AXI domain) is active low and may change at any time.
Each domain synchronises both edges of its reset port through two flip-flops that have no asynchronous clear
(``sfd_reset_sync``). The second flip-flop's output is the domain's reset, which every other register of the domain uses as
a synchronous reset. In functional mode a domain is *in reset* in every cycle in which its second synchroniser stage
holds 0 (section Modes gives scan mode).

With a reset port low from the start of cycle n to the start of cycle n+k, the domain is in reset in cycles n+2 to n+k+1, all
its registers hold their reset values in cycle n+k+2, and that cycle is the domain's first cycle out of reset. Clocks must
run while a reset is low; the outputs are defined from the third clock cycle of reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - what it clears
     - what the other domain sees
   * - core (``rst_n``)
     - all history, write pointers, symbol counts, jobs, trackers, noise estimates, lost-job counts, credits, the report
       FIFO and the cycle counter
     - the STATUS register's ``core_reset`` bit is 1; an access to a core-domain register ends with SLVERR; configuration
       is kept
   * - AXI (``axi_rst_n``)
     - every configuration register (so every carrier is disabled) and the AXI slave's state
     - the core sees every carrier disabled and clears each carrier's state as when software disables it; reports already
       in the FIFO still leave

While the core domain is in reset ``sym_ready`` and ``rpt_valid`` are low, STATUS reads 1 in ``core_reset`` and an access
to a core-domain register ends with SLVERR. While the AXI domain is in reset every AXI ready and valid output is low, and
the core's copy of the carrier enables is loaded with 0. No port therefore accepts a transfer while the logic behind it is
in reset, in either mode.

The 16-bit cycle counter is 0 in the core's first cycle out of reset and counts every ``clk`` cycle after it, wrapping.

Registers that the flow may clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's clone stage copies every register whose output drives more than 24 loads after placement, so that no copy
drives more than the register fanout limit of 24. Copies of a register without a reset power up in states of their own, so that their loads could see different
carriers or selects until the register is first written, which the RTL, with one register, never does. Every register
that drives more than 24 loads after synthesis therefore takes the core domain's synchronous reset. The registers below
had none before; each resets to 0, except ``word_negate``, which resets to the first word's 1111. In the power
detector's fetch registers, only bit 16 of each part takes the reset, since the other bits drive fewer loads, and a
reset on all 114 bits would take the starting utilization over 53%. Where a register sits behind a clock gate, the
gate's enable also takes the reset, so that the register sees a clock edge in reset.

The copies of a register drive only loads outside the next-state logic of the registers that the stage copies;
loads in that logic stay on the register itself. The clone stage stops on any register without reset that it would
copy. It asks for both a synchronous reset in the
register's synthesized name (``$_SDFF*``) and the reset synchroniser's output in its next-state logic, since synthesis
also names a one-hot decoder ``$_SDFF*`` when it takes one bit of the decoded value for a reset.

.. list-table::
   :header-rows: 1

   * - unit
     - registers (reset value 0)
     - clock gate opened in reset
   * - ``sfd_bank_mux``
     - ``column_select_carrier``, ``pair_select_carrier``, ``centre_select_pair``
     - none (free-running clock)
   * - ``meghna_sfd``
     - ``broadcast_word``
     - ``broadcast_gate``
   * - ``sfd_corr_lane`` (each lane)
     - ``partial_first``, ``partial_boundary``
     - ``partial_gate``
   * - ``sfd_fi_despread``
     - ``turned``; ``word_ends``, ``word_negate``, ``chip_count``; ``chip_turn_re``; ``residual_re``, ``residual_im``
     - ``operand_gate``; ``word_gate``; ``chip_gate``; ``residual_gate``
   * - ``sfd_fht32`` (each stage)
     - ``out_value``, ``out_index``
     - ``stage_gate``
   * - ``sfd_ingress``
     - ``input_carrier``, ``input_symbol``
     - ``input_clock_gate``
   * - ``sfd_noise_est``
     - ``decision_select``
     - ``select_clock_gate``
   * - ``sfd_power_det``
     - ``block_carrier`` (``result_carrier``), ``block_select`` (``result_select``), ``block_tracking``
       (``result_tracking``); ``fetch_re``, ``fetch_im`` (bit 16 of each part); ``power_first``, ``power_noise``
     - ``block_gate``; ``fetch_gate``; ``power_gate``
   * - ``sfd_ref_gen``
     - ``word_first``, ``window_reference``, ``window_inside``
     - ``window_gate``
   * - ``sfd_rotator``
     - ``serial_segment``
     - ``serial_gate``
   * - ``sfd_search_ctrl``
     - ``decision_select``, ``prior_write``; ``decision_write``; ``job_carrier``
     - ``early_clock_gate``; ``ahead_clock_gate``; ``descriptor_clock_gate``
   * - ``sfd_tracker``
     - ``decision_select``
     - ``detected_clock_gate``

The power detector's ``result_select`` is a one-hot copy of ``result_carrier``, loaded with it. The tracker, the noise
estimate and the search controller take their carrier selects from it rather than decoding ``result_carrier``, which
therefore drives fewer than 24 loads and is not cloned. The other registers that the flow clones already had a reset. Registers without a reset that share one of these clock
gates load in reset whatever their inputs hold, which is harmless, since none of them is read before it is written.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.35 ns, ``axi_clk`` 14.7 ns
   * - ``shift``
     - 1
     - free (timed input)
     - ``clk`` and ``axi_clk`` 40 ns

In ``scan_mode`` each reset synchroniser is bypassed, so that each reset port drives its domain's reset directly. In
``scan_mode`` a domain is in reset in every cycle in which its reset port is low, and the first cycle with the port high
is its first cycle out of reset. ``sym_ready``, the STATUS register's ``core_reset`` bit, the SLVERR of core-domain
registers and the forcing of the carrier enables low follow the port in the same cycle, through combinational paths
that only scan mode selects. ``axi_rst_n`` and ``scan_mode`` must be held over whole ``axi_clk`` cycles, because the AXI
outputs follow ``axi_rst_n`` at once but the AXI registers take it only at the ``axi_clk`` edge.

Every flip-flop is a scan flip-flop on one of 8 chains, each chain within one clock domain. Clock gates take ``scan_en`` on
their test enable. The scan ports exist in the RTL, where ``scan_out`` is tied low; the flow stitches the chains.

Data flow and units
-------------------

Symbols enter at the north centre, are packed four to a word and are written to their carrier's SRAM. The search controller
streams one carrier's history, one word per cycle, through the bank multiplexer to the centre, where the word is broadcast
to the correlator lanes (block jobs) or to the FI despreader (FI jobs). Results leave as 64-bit reports at the south centre.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``sfd_ingress``
     - accepts symbols, packs four symbols of a carrier into a word, keeps each carrier's word count and symbol count,
       issues one SRAM write request per completed word
   * - ``sfd_history_bank`` (x8)
     - one SRAM (behind ``sfd_sram``) with its address, control and write-data registers and the read register at its pins
   * - ``sfd_bank_mux``
     - three registered 2:1 stages (column, pair, centre) that bring the read carrier's word to the centre
   * - ``sfd_search_ctrl``
     - schedules acquisition, tracking and FI jobs, issues read requests, stalls for writes, keeps credits, acquisition
       pointers and lost-job counts
   * - ``sfd_ref_gen``
     - the reference bits of the block's carrier, as a window of N+3 bits a word
   * - ``sfd_corr_lane`` (xN)
     - one timing offset: two complex 14-bit segment sums (current and next segment) and a holding register
   * - ``sfd_rotator``
     - one segment sum a cycle, rotated into five frequency bins
   * - ``sfd_coh_acc``
     - 19-bit complex coherent sums, N lanes by 5 bins, with a second read port for ``sfd_power_det``
   * - ``sfd_power_det``
     - six squarers (three bins a cycle), 32-bit saturation, threshold, best cell of the block
   * - ``sfd_noise_est``
     - the running noise estimate of each carrier and the block threshold
   * - ``sfd_tracker``
     - each carrier's lock state, expected SOSF position and miss count
   * - ``sfd_fi_despread``
     - descrambles the FI field, forms 32 complex chip sums, removes the carrier phase and frequency bin, and turns
       each chip for three frequency hypotheses
   * - ``sfd_fht32``
     - three 32-point fast Hadamard transforms, interleaved in one pipeline, and the largest magnitude with its sign
   * - ``sfd_report``
     - formats reports, 8-entry FIFO with block reports first, valid/ready output
   * - ``sfd_axil_regs``
     - AXI4-Lite slave, configuration and status registers
   * - ``sfd_sram``, ``sfd_clock_gate``, ``sfd_reset_sync``
     - wrappers of the SRAM macro, the clock gate cell ``sg13g2_slgcp_1`` and the reset synchroniser

History
-------

Each carrier's symbols are numbered from 0, the first symbol stored after the carrier was enabled or the core left reset.
Positions are 24-bit symbol numbers and wrap; every comparison between positions is made on their difference, taken as a
signed number. Symbol s is held in word s/4 (integer division) at lane s mod 4. A word is 64 bits: symbol lane j occupies
bits 16j+15 to 16j, with I in the upper byte and Q in the lower byte. Word w of a carrier is written at SRAM address
w mod 256, so the SRAM holds the carrier's last 256 complete words.

A symbol accepted at the end of cycle t is stored only if its carrier is enabled in cycle t+1. When it completes a word,
the word's write request is issued in cycle t+2. A carrier's word count W counts the write requests issued in earlier
cycles. A symbol that does not complete a word is held in the carrier's partial word. Disabling a carrier clears its partial
word, word count and symbol count.

``sym_ready`` is high in every cycle in which the core is out of reset. Symbols of different carriers may arrive in
consecutive cycles, up to one a cycle in aggregate. The channelizer delivers at most one symbol in 4 cycles to each
carrier, averaged over any 64 cycles (34 Msym/s on one carrier); the history rules below rely on this.

Jobs and schedule
-----------------

Jobs
~~~~

A *block* at position p tests the offsets p to p+N-1 of one carrier. Lane k correlates symbols p+k to p+k+269. The block
reads words ``first = p/4`` to ``last = (p+N+268)/4`` in order, which is 70 words at N = 8 and 70 or 71 words at N = 9
and 10. An *acquisition block* is a block of a carrier in the ACQUIRE state. A *tracking block* is a block of a locked
carrier at p = e - N/2 (integer division), where e is its expected SOSF position, so lane N/2 sits on the expected
position. A carrier has one tracking block at a time: from the cycle in which its tracking block starts until that
block's decision cycle, rules 1 and 2a below pass the carrier over.

An *FI job* reads the FI field that follows an SOSF detected at position q: symbols q+270 to q+719, words (q+270)/4 to
(q+719)/4, 113 or 114 words.

For a job of carrier c with word count W:

- it is *complete* when ``last < W``;
- it has *lost its data* when ``W - first > 248``, which leaves a margin of 8 words to the overwrite point. A job that
  starts with this margin finishes its reads before any word it reads is overwritten, because the carrier receives at
  most one word in 16 cycles.

The schedule
~~~~~~~~~~~~

The search controller owns one read stream. In each cycle it evaluates the rules below in order, on the register values
that stand at the start of the cycle. Their effects take hold at the end of the cycle.

1. **Jumps and losses**, for every enabled carrier:

   - a carrier in ACQUIRE whose block at its acquisition pointer ``acq`` has lost its data jumps. ``acq`` becomes
     ``4W - N - 269``, the newest block whose last word is written, and the skipped-offset count grows by the distance
     jumped. The carrier can't start a block in this cycle.
   - a locked carrier whose tracking block has lost its data counts a miss of its tracker (see `Tracker`_) and one
     lost tracking job.
   - a carrier's pending FI job whose data is lost is dropped and counts one lost FI job of the carrier.

2. **Job start**, when the read stream is idle, at least one credit is free, the job's carrier is enabled and no rule 1
   applies to the job:

   a. the tracking block of the lowest-numbered locked carrier whose tracking block is complete and has not lost its
      data, if at least 72 cycles have passed since the last block start;
   b. otherwise, if the FI unit is idle, the pending FI job of the lowest-numbered carrier whose FI job is complete;
   c. otherwise, if at least 72 cycles have passed since the last block start, the acquisition block of the first
      enabled carrier in ACQUIRE, in round-robin order from the carrier after the one that last started an acquisition
      block, whose block is complete. Its ``acq`` advances by N. A carrier whose block is not complete yields its turn in
      the same cycle.

   A started job takes one credit. A block start records the cycle for the 72-cycle rule.

3. **Loss report**, when no job starts in the cycle and a credit is free: the first nonzero lost-job count, in the order
   carrier 0 tracking, carrier 0 FI, carrier 1 tracking and so on, is sent as a loss report, which takes one credit and
   clears the count. Counts saturate at 255; a loss in the cycle in which its count is reported starts the count
   again at 1. Rule 3 does not depend on the enable, so a count is still reported in the first cycle in which its
   carrier is disabled, and the disable clears the counts at the end of that cycle.

The round-robin pointer starts at carrier 0. After reset or enable, ``acq`` is 0.

Read stream
~~~~~~~~~~~

A job that starts in cycle a issues its first read request in cycle a+1 and one request a cycle after that. A write always
wins its SRAM. When the ingress issues a write request for the job's carrier in the cycle of a read request, the read is
not issued and is requested again in the next cycle; the lanes then see a cycle without a word. The read stream is idle
from the cycle after the job's last read is issued. A read issued in cycle r has its address at the SRAM pins in cycle
r+2, and the SRAM samples it at the end of that cycle. The *stamp* of a job is the cycle counter's value in cycle r+2 of its
last read.

A write request issued in cycle t reaches the SRAM pins in cycle t+2 as well, so reads and writes reach the SRAM in the
order in which they were issued.

Throughput
~~~~~~~~~~

With no write stall a block that reads 71 words starts every 72 cycles. The bench measures ``block_cycles``, the mean
spacing of block starts over the steady state of the sustained workload (eight carriers, 34 Msym/s in aggregate), and
``block_offsets``, which is N. The target is at most 9 cycles per offset.

When all 34 Msym/s arrive on one carrier, a block's 71 reads meet about 4.4 writes to the same SRAM, so the block takes
about 76 cycles, 8.4 cycles per offset at N = 9 and 7.6 at N = 10. An FI job reads 113 or 114 words once per detection,
which costs less than 2 cycles per offset even at one detection in 10 blocks. At N = 8 both cases miss the target.

In the sustained workload each carrier receives 18 symbols between two of its acquisition blocks, while a block advances
``acq`` by only N, so the pointer falls behind its data and jumps whenever its next block fails the margin. A carrier
that can't start yields its turn, so no slot is idle while another carrier has a complete block. The skipped-offset count
is a statistic, not an error.

Correlation arithmetic
----------------------

All arithmetic is two's complement. R(v) denotes ``(v + 128) >> 8`` with an arithmetic shift (rounding half up).

Reference sequence
~~~~~~~~~~~~~~~~~~

Each carrier has an SOSF index r (0 to 255, the register SOSF_INDEX). Bit n (0 to 269) of its reference is

    ref[n] = parity(r AND (n mod 256)) XOR scr[n]

where parity(r AND m) is the Walsh-Hadamard function in natural (Sylvester) order and scr is the fixed scrambling code:
scr[n] = 1 for n < 9 and scr[n] = scr[n-9] XOR scr[n-5] for n >= 9. A reference bit of 1 negates the symbol.

This reference, with its padding of bits 256 to 269 and its scrambling code, is the project's own. It is not the SOSF of
ETSI EN 302 307-2, Digital Video Broadcasting (DVB); Second generation framing structure, channel coding and modulation
systems for Broadcasting, Interactive Services, News Gathering and other broadband satellite applications; Part 2:
DVB-S2 Extensions (DVB-S2X), Annex E.

A block samples its carrier's SOSF index in the cycle in which it starts.

Segment sums
~~~~~~~~~~~~

For lane k and segment m (0 to 5), with x the complex symbol (I + jQ, 8 bits each):

    S[k][m] = sum over j = 0..44 of (ref[45m+j] ? -x[p+k+45m+j] : x[p+k+45m+j])

Each part is at most 5,760 in magnitude and is held in 14 bits.

Rotation
~~~~~~~~

The five bins have index i = 0 to 4 and frequency b = i - 2, in units of 1/540 of the symbol rate. For segment m and
|b| = 1, 2 the coefficient c = (cr, ci) is round(256 cos t), round(-256 sin t) with t = 2 pi |b| (45m + 22) / 540,
rounding half away from zero:

.. list-table:: Rotation coefficients (cr, ci)
   :header-rows: 1

   * - m
     - \|b\| = 1
     - \|b\| = 2
   * - 0
     - 248, -65
     - 223, -125
   * - 1
     - 182, -180
     - 3, -256
   * - 2
     - 68, -247
     - -220, -131
   * - 3
     - -65, -248
     - -223, 125
   * - 4
     - -180, -182
     - -3, 256
   * - 5
     - -247, -68
     - 220, 131

Coefficients are 10-bit signed numbers, with 1.0 = 256. For a segment sum x = (xr, xi) the four products are rounded
before they are combined:

    Prr = R(xr cr),  Pii = R(xi ci),  Pri = R(xr ci),  Pir = R(xi cr)

    bin +|b|: y = (Prr - Pii, Pri + Pir)
    bin -|b|: y = (Prr + Pii, Pir - Pri)
    bin 0:    y = x

Bins +|b| and -|b| share their four products. Each part of y fits in 16 bits.

Coherent sum and power
~~~~~~~~~~~~~~~~~~~~~~

For each lane k and bin i, A[k][i] is the sum of y over the six segments, 19 bits a part (at most about 48,900 in
magnitude). The power is ``P[k][i] = min(Ar^2 + Ai^2, 2^32 - 1)``, unsigned 32 bits.

Detection
---------

Noise estimate and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has a 32-bit noise estimate and a valid flag. The noise sample of a block is
``(P[0][2] + P[1][2] + ... + P[7][2]) >> 3``, the mean bin-0 power of lanes 0 to 7. The block threshold is
``(noise x THR) >> 4``, where THR is the 8-bit THRESHOLD field (4 integer and 4 fraction bits) that stands when the block
starts, and the noise estimate is the one that stands when the block starts.

A cell (k, i) is a hit when P[k][i] is greater than the threshold. The *best cell* of a block is the hit with the largest
power; ties go to the lower lane, then to the lower bin index.

The first acquisition block of a carrier after enable or reset has no valid estimate: it loads the estimate with its
noise sample, sets the valid flag, and reports nothing. A later acquisition block with no hit updates the estimate:

    noise = noise + ((sample - noise) >>> 4)

with a 33-bit signed difference and an arithmetic shift, from the estimate that stands in the decision cycle. Whether
a block has a valid estimate is decided in its start cycle, so two blocks that start before the first decision both
load the estimate. Tracking blocks and blocks with a hit leave the estimate alone.

Block decision
~~~~~~~~~~~~~~

The *decision cycle* of a block is ``stamp + 39``. Its effects (tracker, noise estimate, FI job, credit return, report)
take hold at the end of that cycle. A block's result applies only if its carrier is enabled in every cycle from the
block's start to its decision cycle, and is in the decision cycle in the state for which the block was started (ACQUIRE
for an acquisition block, locked for a tracking block), whatever its state between the start and the decision cycle.
Otherwise the block is discarded: it sends no report, changes no tracker, noise estimate, block offset or FI job, and
returns its credit. A carrier that is disabled and enabled again while its block runs so gets no result from it.

.. list-table::
   :header-rows: 1

   * - block
     - result
     - effect
     - report
   * - acquisition, no valid estimate
     - (none)
     - estimate loaded, credit returned
     - none
   * - acquisition
     - no hit
     - estimate updated, credit returned
     - none
   * - acquisition
     - hit at lane k, bin i
     - carrier locks at q = p + k; FI job at q
     - DETECT
   * - tracking
     - hit at lane k, bin i
     - e = q + SF_LENGTH with q = p + k, misses cleared; FI job at q
     - TRACK, hit
   * - tracking
     - no hit
     - a miss (see `Tracker`_)
     - TRACK, miss

Tracker
-------

Each carrier is in ACQUIRE or LOCKED. Detection at q in ACQUIRE sets LOCKED, ``e = q + SF_LENGTH`` and the miss count to 0.
A miss (a tracking block with no hit, or one that lost its data) adds SF_LENGTH to e and 1 to the miss count. When a
miss leaves the miss count at or above MISS_LIMIT the carrier returns to ACQUIRE, its acquisition pointer becomes the
missed tracking block's p + N, and the TRACK report carries the lock-lost flag. SF_LENGTH and MISS_LIMIT are those that
stand in the decision cycle (or, for a lost block, the cycle of the loss). A MISS_LIMIT of 0 acts as 1. The miss count
is 3 bits, saturates at 7, and keeps its value after the lock is lost until the next detection. A lost tracking block
sends no TRACK report, so a lock that it ends carries no lock-lost flag and shows in the LOCKED and TRACK(c) registers.

Disabling a carrier returns every register of that carrier to its reset value: ACQUIRE, no valid noise estimate, an
estimate of 0, e = 0, no misses, no lost-job counts and no pending FI job. The jobs of the carrier that have started
complete, and their results are discarded (`Block decision`_, `Transform and decision`_). The SRAM contents are kept but
unused.

Format indicator
----------------

Coding
~~~~~~

The FI is a 6-bit value v. Its row is v mod 32 and its sign bit v/32. Chip j (0 to 31) is ``parity(row AND j) XOR sign``
and is repeated on 14 consecutive symbols: symbol n = 14j + t (t = 0 to 13) of the FI field carries chip j, scrambled by
the fixed FI code ``fscr[n]``: fscr[n] = 1 for n < 11 and fscr[n] = fscr[n-11] XOR fscr[n-9] for n >= 11. A 1 negates
the symbol. Symbols 448 and 449 carry no chip. Consecutive repetitions keep each chip sum coherent at every frequency bin,
since the carrier turns by at most 0.05 of a cycle over 14 symbols at bin 2.

This coding and its scrambling code are the project's own. The field is not the super-frame format indicator of
ETSI EN 302 307-2 (DVB-S2X), Annex E.

Despreading
~~~~~~~~~~~

An FI job created by a hit at q, bin i (b = i - 2), with best coherent sum A = A[k][i], forms 32 complex chip sums

    C[j] = sum over t = 0..13 of (fscr[14j+t] ? -x[q+270+14j+t] : x[q+270+14j+t])

each part in 12 bits. Chip j sits on average 276.5 + 14j symbols after the start of the SOSF, where a carrier at the
bin's centre frequency has the phase that A holds. Each chip sum is therefore turned back by the bin's frequency over
that time, with the constant k(b, j) = (round(256 cos u), round(256 sin u)), u = 2 pi b (553 + 28j) / 1080, rounded half
away from zero (k(0, j) = (256, 0), and k(-b, j) is the conjugate of k(b, j)):

    C'r[j] = R(Cr kr) + R(Ci ki),  C'i[j] = R(Ci kr) - R(Cr ki)     (13 bits a part)

The turned chip is then projected on A, which removes the carrier phase:

    Er[j] = (C'r[j] Ar + C'i[j] Ai) >>> 12,  Ei[j] = (C'i[j] Ar - C'r[j] Ai) >>> 12     (18 bits a part)

A carrier d bins off its bin's centre (d from -0.5 to +0.5) leaves E[j] turned by 2 pi d (142 + 14j) / 540, because the
rotation leaves A with the phase of the middle of the SOSF (symbol q + 134.5) for that remaining offset. At d = 0.5 the
last chip is turned by 192 degrees. The despreader therefore forms a soft chip for each of three frequency hypotheses h:
the bin's centre (h = 0), and one third of a bin below (h = -1) and above it (h = +1). With the residual turn
g(j) = (round(256 cos w), round(256 sin w)), w = 2 pi (142 + 14j) / 1620, rounded half away from zero,

    D0[j] = Er[j],  D-1[j] = R(Er gr) - R(Ei gi),  D+1[j] = R(Er gr) + R(Ei gi)     (18 bits signed)

Every carrier in the searched range then lies within 1/6 of a bin of a hypothesis, whose last chip is turned by at
most 64 degrees. The tables of k(b, j) for b = 1 and 2 and of g(j) are generated by ``model/arithmetic.py`` and are the
reference for the RTL's constants.

The parts stay well inside their registers for any input. \|A\| is at most about 48,960 and \|C'\| at most about
2,540, so each part of E and each D is at most about 30,420 in magnitude, and each H below at most about 973,400.

Transform and decision
~~~~~~~~~~~~~~~~~~~~~~

``H_h[r] = sum over j of (parity(r AND j) ? -D_h[j] : D_h[j])`` for r = 0 to 31 and each hypothesis, 23 bits signed.
The decoded row is the r of the largest \|H_h[r]\| of all 96, with ties to the lower r and then to the hypothesis in the
order 0, -1, +1. The sign bit is 1 when that H_h[r] is negative, and the magnitude is its \|H_h[r]\|. The FI report is
generated in cycle ``stamp + 159`` of the FI job, whose stamp is taken at its last read like a block's. That cycle is
the FI job's *decision cycle*. The report is sent only if the job's carrier is enabled in every cycle from the job's
start to its decision cycle; otherwise the result is discarded and the credit returns. The FI unit is busy from the
start of an FI job up to and including its decision cycle, and an FI job can start only while the FI unit is idle, so a
waiting FI job can start in the cycle after that one at the earliest.

In the model at the test noise level (FI amplitude equal to the noise, SOSF amplitude 0.9 of it), no value of 640 fails
at the bin's centre or at 0.25 of a bin off it, and 2 of 640 fail at 0.5 of a bin.

Each carrier keeps at most one pending FI job, from the decision that creates it until it starts, loses its data or its
carrier is disabled, so a hit on one carrier never removes another carrier's FI job. A new FI job of a carrier replaces
that carrier's own pending job if it has not started, and the replaced job counts as a lost FI job. This happens only
when the carrier's next hit is decided before its pending job starts, that is with superframes shorter than the FI
field's end (720 symbols) plus the job's wait for the FI unit.

Reports and credits
-------------------

A report is generated at the end of its decision cycle (block and FI reports) or at the end of the cycle in which it is
issued (loss reports). It passes one register, because the decision logic and the report buffer lie far apart, and
joins the waiting reports one cycle later. The report unit works at the end of each cycle in this order:

1. the report presented on ``rpt_data`` leaves if ``rpt_valid`` and ``rpt_ready`` are both high, and its credit returns;
2. the reports generated in the previous cycle join the waiting reports;
3. if no report is presented, the first waiting report is presented from the next cycle: block reports (DETECT, TRACK)
   before FI reports, FI reports before loss reports, and within a class in the order generated.

A credit returned in cycle a is free from cycle a+1. A job takes its credit when it starts and keeps it until its report
leaves the port, or until its decision cycle if it sends no report, so every report has a FIFO entry and nothing is
dropped. A lost job, which never started, holds no credit; its loss report takes one when it is issued.

With ``rpt_ready`` high and no report waiting ahead of it, a block report is presented in cycle ``stamp + L`` and leaves at
the end of that cycle. That is the fixed detection latency of 41 cycles, the same at every N. An FI report is presented
at ``stamp + L_FI`` at the earliest, and a loss report two cycles after it is issued. An FI or loss report that
meets a block report waits, so it never delays one.

Pipeline and detection latency
------------------------------

The table counts cycles from the stamp S, the cycle in which the block's last read is at the SRAM pins. A stage is
named by the cycle in which its register holds the value.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - S+2
     - bank read register
   * - S+3 to S+5
     - column, pair and centre select registers
   * - S+6
     - broadcast register with the reference window
   * - S+7
     - lane partial sums of the word
   * - S+8
     - lane holding registers with the last segment sums
   * - S+9 to S+18
     - serializer, one lane a cycle (lane k in S+9+k)
   * - S+10 to S+20
     - rounded products, then rotated sums in five bins
   * - S+12 to S+21
     - final coherent sums (lane k in S+12+k)
   * - S+14 to S+30
     - accumulator read through the second port, three cells a cycle
   * - S+15 to S+34
     - squares, powers, threshold and best cell
   * - S+39
     - decision cycle: tracker and noise update, report generated
   * - S+40
     - report register
   * - S+41
     - report presented at ``rpt_data``

The accumulator read starts in S+14 and the decision comes in S+39 at every N; at 8 and 9 lanes the decision waits for
the fixed cycle. The next block's first segment replaces lane k's coherent sums from S+25+k at the earliest, after the
read has taken them. The cycles between S+34 and S+39 are kept for registers on the long wires between the centre
and the bank rows.

Floorplan and clocking
----------------------

The core is long and narrow (5:1). Each SRAM is 784.48 um by 118.78 um with every pin on one long edge. The SRAMs lie in
two rows of four along the long axis: the north row is placed R0 against the north core edge with its pins facing south,
and the south row MX against the south core edge with its pins facing north. Each row is two pairs, flush with the west
and east core edges, which leaves a gap at the centre. Symbols enter through the north gap and reports leave through the
south gap. AXI4-Lite and scan pins sit on the west edge, and the east edge has no pins. The outline follows from the
synthesized area at 53% starting utilization and is fixed at RTL freeze.

The core clock enters at the north centre, and its tree runs a trunk east and west along the logic band with leaf
clusters of at most 8. The AXI tree sits at the west end and is matched to the core tree at the registers that cross
between the domains. Each SRAM clock is taken about 0.7 ns ahead of its bank registers at the slow corner, because the
SRAM's input hold times exceed a register's clock-to-output.

Metal1 rails carry the standard cells. TopMetal1 straps run north-south and are the supply pins. Metal5 straps over each
SRAM row join the SRAM supply pins. TopMetal2 belongs to the chip.

RTL freeze
----------

The RTL is frozen at commit ``0bb2687``. From there on, an RTL change needs a reason from a report, a review or a failing
test, and its commit states that reason.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard cells, without the buffers that synthesis leaves
     - 72,959 (77,127 with them), of which 11,099 flip-flops
   * - synthesized cell area, without those buffers
     - 1,106,035 um2
   * - standard cells at the floorplan (buffers removed, one tie cell for each tied input)
     - 1,198,299 um2
   * - SRAMs
     - 8, 745,444 um2
   * - core, at 53% starting utilization and 5:1
     - 4,290.72 um by 858.06 um (52.8%)
   * - die, with 3.84 um and 3.78 um margins for the outer rails
     - 4,298.40 um by 865.62 um

The figures come from synthesis and the floorplan stage of that commit (``make stage-floorplan``). Since then the flow
holds the die and the core as fixed figures in its settings, so a change in synthesis no longer moves the outline. The
floorplan stage prints the starting utilization that the synthesized area gives inside that core, and the floorplan check
fails on any other die or core, or on a starting utilization above the ceiling that the end of the next section gives.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The first four changes below come from the ``rtl`` check of sign-off on the cloning stage's database, which compares the
netlist with the RTL register by register (Back end to GDS, section Closing the rtl check). The others come from failing
runs of the bench. The outline stays as frozen.

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason from the report
   * - every register that drives more than 24 loads after synthesis takes the core's synchronous reset, and each
       clock gate in front of one opens in reset (section Registers that the flow may clone)
     - ``85da9b4``; in ``057e810`` the fetch registers keep it on bit 16 of each part only, which the floorplan check's
       53% asked for
     - copies of a register without reset start in states of their own: the check's random runs differed at
       ``search_ctrl.early_select`` in cycle 0 with ``power_det/result_carrier`` cloned
   * - the FI despreader selects the swap of the chip parts by the chip's completion, not by ``step[0]``
     - ``85da9b4``
     - ``step[0]`` drove about 100 loads, and with its four copies 1,266 registers stayed unproved; it now drives
       fewer than 24 and is not cloned
   * - the ingress keeps a one-hot copy of the carrier (``input_select``), from which the store, the fill counts, the
       lane clock gates and the write request are decoded
     - ``85da9b4``
     - with the copies of ``input_carrier`` in the write request's logic, the copies of ``write_select`` got no
       partner (149 registers unproved); either family cloned alone passed
   * - the FI transform's delay lines are packed vectors (``logic [DEPTH-1:0][WIDTH-1:0] line``) in place of
       unpacked arrays, so that synthesis keeps them as registers under their RTL names
     - ``67e93fe``
     - synthesis built the arrays as memories and packed their bits under other names, so the check could not pair
       them and started them in random states of their own: 4 of 64 random runs differed at
       ``fi_transform.stage[1].out_value`` in cycle 11,934 on the final netlist of ``057e810``
   * - in scan mode each domain's in-reset flag, behind ``sym_ready``, STATUS, the SLVERR of core-domain registers and
       the forcing of the carrier enables low, follows its reset port directly, as its reset does (section Modes)
     - ``556b309``
     - the testbench's scan-mode phases of ``test=core_reset`` and ``test=axi_reset``: ``sym_ready`` stayed high for
       two cycles after ``rst_n`` fell in scan mode while the core's registers took the reset, and a carrier still
       enabled in the first core cycle of a scan-mode AXI reset gave a DETECT report
   * - the FI unit tests three frequency hypotheses, the bin's centre and one third of a bin below and above it
       (section Format indicator)
     - ``0c28155``
     - a carrier between two bins was decoded wrongly: at -0.5, +1.5 and -1.5 bins every FI value had row bit 4
       inverted, and ``test=fi_values`` failed at its first such carrier
   * - each carrier keeps a pending FI job of its own (section Transform and decision)
     - ``9bcad09``, ``9bc93f8``
     - ``test=decisions``: with SOSFs that arrive together on two carriers, a hit on one carrier replaced the other's
       pending FI job, which was then reported lost in place of its FI report
   * - a job's result is discarded when its carrier was disabled in any cycle from the job's start to its decision
       cycle (sections Block decision and Transform and decision)
     - ``9bcad09``
     - ``test=decisions``: a carrier disabled and enabled again while its block ran sent a DETECT report of a symbol
       from before the disable, and locked
   * - an acquisition block's step by N in the cycle after its start is dropped when a decision of the same carrier
       sets the block offset in the start cycle (section The schedule)
     - ``9bcad09``
     - ``test=decisions``: a DETECT decided in the start cycle of the carrier's next acquisition block put every
       tracking block N symbols late, so that each missed
   * - the tracker's and the noise estimate's carrier selects, the rotator's ``serial_segment`` and the FI
       despreader's ``word_negate``, ``chip_count`` and ``chip_turn_re`` take the core reset; the power detector
       keeps a one-hot copy of the carrier (``result_select``), which the tracker, the noise estimate and the search
       controller take in place of decoding ``result_carrier`` (section Registers that the flow may clone)
     - ``76c4512``
     - these registers drove more than 24 loads without a reset, and the clone stage, which took synthesis's name
       ``$_SDFF*`` of a one-hot decoder for a reset, copied them; with ``result_carrier`` cloned as well, sign-off
       ``rtl`` left 6,071 registers of the clone stage's database of ``5528ae9`` unproved, and with its three copies
       merged back it passed

The changes up to ``67e93fe`` took synthesis to 73,559 standard cells without its buffers (11,107 flip-flops) and
1,110,948 um2, against 72,959 and 1,106,035 um2 at the freeze, and the floorplan stage counted 1,203,267 um2 of
standard cells, a starting utilization of 52.9% in the frozen core. With every change in the table and the two
restructurings below, synthesis gives 82,412 standard cells without its buffers (12,995 flip-flops) and 1,269,909 um2:
the FI despreader grows from 5,424 to 10,190 cells and the FI transform from 2,809 to 4,080 for the three hypotheses,
and the search controller from 15,527 to 18,383 for the pending FI job of each carrier. The floorplan stage then counts
1,375,923 um2 of standard cells, a starting utilization of 57.6% in the frozen core, above the 53% that fixed the
outline. The floorplan check holds it at or below a ceiling of 58%.

Two restructurings for timing change no result: the FI despreader adds the first projection term after its select,
and takes each projection product in two parts, of the low 7 and the high 6 bits of the turned part, which the sum step
adds (``e48703e``, ``1f7018a``); the search controller forms each pending FI job's completion flag from two sums that
the write selects, and opens the job descriptor's clock gate on every cycle in which a job could start, with the start
selecting the load (``e48703e``, ``1f7018a``).
