"""Meghna-SFD cycle model"""

from dataclasses import dataclass, field

import numpy as np

import arithmetic

CARRIERS = 8
HISTORY_WORDS = 256
MARGIN_WORDS = 8
SLOT = 72
CREDITS = 8
BLOCK_DECISION = 39
FI_DECISION = 159
REPORT_STAGES = 2
BLOCK_LATENCY = BLOCK_DECISION + REPORT_STAGES
FI_LATENCY = FI_DECISION + REPORT_STAGES
MASK16 = 0xFFFF
MASK22 = (1 << 22) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

REPORT_DETECT = 1
REPORT_TRACK = 2
REPORT_FI = 3
REPORT_LOSS = 4

CLASS_BLOCK = 0
CLASS_FI = 1
CLASS_LOSS = 2

RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2

# Register map
ADDRESS_ID = 0x000
ADDRESS_ENABLE = 0x004
ADDRESS_DETECT = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_SKIPPED = 0x010
ADDRESS_BLOCKS = 0x014
ADDRESS_LOCKED = 0x018
ADDRESS_CARRIER_BASE = 0x100
CARRIER_SOSF_INDEX = 0x0
CARRIER_SF_LENGTH = 0x4
CARRIER_TRACK = 0x8
CARRIER_NOISE = 0xC

DETECT_RESET = 0x380
SF_LENGTH_RESET = 612540


def signed_difference(a, b, bits):
    half = 1 << (bits - 1)
    return ((a - b + half) & ((1 << bits) - 1)) - half


def word_of(position):
    return (position & MASK24) >> 2


@dataclass
class Access:
    """One AXI4-Lite access of a case"""
    start: int
    write: bool
    address: int
    data: int = 0
    strobes: int = 0xF
    expected_data: int = 0
    expected_response: int = 0
    note: str = ""


@dataclass
class Stimulus:
    """Per-cycle input ports"""
    valid: np.ndarray
    ready: np.ndarray
    rst_n: np.ndarray
    axi_rst_n: np.ndarray
    scan_mode: np.ndarray
    tag: np.ndarray
    sym_i: np.ndarray
    sym_q: np.ndarray

    @classmethod
    def idle(cls, length):
        return cls(valid=np.zeros(length, dtype=np.uint8),
                   ready=np.ones(length, dtype=np.uint8),
                   rst_n=np.ones(length, dtype=np.uint8),
                   axi_rst_n=np.ones(length, dtype=np.uint8),
                   scan_mode=np.zeros(length, dtype=np.uint8),
                   tag=np.zeros(length, dtype=np.uint8),
                   sym_i=np.zeros(length, dtype=np.int16),
                   sym_q=np.zeros(length, dtype=np.int16))

    def __len__(self):
        return len(self.valid)

    def words(self):
        """32-bit stimulus words, one a cycle"""
        return ((self.valid.astype(np.uint32) << 31) | (self.ready.astype(np.uint32) << 30)
                | (self.rst_n.astype(np.uint32) << 29) | (self.axi_rst_n.astype(np.uint32) << 28)
                | (self.scan_mode.astype(np.uint32) << 27)
                | ((self.tag.astype(np.uint32) & 7) << 24)
                | ((self.sym_i.astype(np.int32).astype(np.uint32) & 0xFF) << 8)
                | (self.sym_q.astype(np.int32).astype(np.uint32) & 0xFF))


@dataclass
class Configuration:
    """AXI-domain configuration registers"""
    enable: int = 0
    detect: int = DETECT_RESET
    sosf_index: list = field(default_factory=lambda: [0] * CARRIERS)
    sf_length: list = field(default_factory=lambda: [SF_LENGTH_RESET] * CARRIERS)

    def copy(self):
        return Configuration(self.enable, self.detect, list(self.sosf_index), list(self.sf_length))

    @property
    def threshold(self):
        return self.detect & 0xFF

    @property
    def miss_limit(self):
        return max((self.detect >> 8) & 7, 1)


@dataclass
class Job:
    kind: str
    carrier: int
    position: int
    first: int
    last: int
    start: int
    next_word: int = 0
    words: list = field(default_factory=list)
    threshold: int = 0
    estimate_valid: bool = False
    sosf_index: int = 0
    bin_index: int = 0
    coherent_real: int = 0
    coherent_imaginary: int = 0
    stamp: int = 0
    stamp_cycle: int = 0
    decision: int = 0
    restarted: bool = False


@dataclass
class PendingFi:
    carrier: int
    position: int
    bin_index: int
    coherent_real: int
    coherent_imaginary: int


@dataclass
class Report:
    data: int
    kind: int
    carrier: int
    generated: int
    stamp_cycle: int = 0
    presented: int = -1
    left: int = -1


class Carrier:
    """Per-carrier core state"""

    def __init__(self):
        self.clear()
        self.tracking_busy = False

    def clear(self):
        self.partial = []
        self.words = 0
        self.symbols = 0
        self.locked = False
        self.acquire = 0
        self.expected = 0
        self.misses = 0
        self.noise = 0
        self.noise_valid = False
        self.lost_tracking = 0
        self.lost_fi = 0


@dataclass
class Result:
    reports: list
    accesses: list
    starts: list
    jobs: list
    decisions: list
    jumps: list
    losses: list
    credit_trace: np.ndarray
    reset_exits: list
    lost_reports: list
    unsent_reports: list
    length: int
    lanes: int


def report_type(data):
    return (data >> 61) & 7


class SfdModel:
    """Cycle-exact model of meghna_sfd at its ports"""

    def __init__(self, lanes=9):
        assert 8 <= lanes <= 10
        self.lanes = lanes
        self.block_span = lanes + 268

    def _reset_core(self):
        if self.presented is not None:
            self.lost_reports.append(self.presented)
        for queue in self.report_register + self.waiting:
            self.lost_reports.extend(queue)
        for carrier in self.carriers:
            carrier.clear()
            carrier.tracking_busy = False
        self.symbol_register = None
        self.write_request = None
        self.stream = None
        self.block_flight = {}
        self.fi_flight = None
        self.fi_busy = False
        self.pending_fi = [None] * CARRIERS
        self.credits = CREDITS
        self.last_block_start = None
        self.round_robin = 0
        self.skipped = 0
        self.blocks = 0
        self.presented = None
        self.report_register = ([], [], [])
        self.waiting = ([], [], [])
        self.out_of_reset = False
        self.counter_base = 0

    # AXI slave
    def _serve(self, access, configuration, core_reset):
        """Response of an access in its cycle k+1; returns the configuration it writes, if any"""
        address = access.address & 0xFFF
        name, index = decode_address(address)
        response = RESPONSE_OKAY
        data = 0
        written = None
        if name is None:
            response = RESPONSE_SLVERR
        elif access.write:
            if name in ("ENABLE", "DETECT", "SOSF_INDEX", "SF_LENGTH"):
                written = configuration.copy()
                mask = 0
                for byte in range(4):
                    if (access.strobes >> byte) & 1:
                        mask |= 0xFF << (8 * byte)
                def merge(old, width):
                    return ((old & ~mask) | (access.data & mask)) & ((1 << width) - 1)
                if name == "ENABLE":
                    written.enable = merge(written.enable, 8)
                elif name == "DETECT":
                    written.detect = merge(written.detect, 11)
                elif name == "SOSF_INDEX":
                    written.sosf_index[index] = merge(written.sosf_index[index], 8)
                else:
                    written.sf_length[index] = merge(written.sf_length[index], 24)
            else:
                response = RESPONSE_SLVERR
        elif name in ("SKIPPED", "BLOCKS", "LOCKED", "TRACK", "NOISE") and core_reset:
            response = RESPONSE_SLVERR
        else:
            data = self._register_value(name, index, configuration, core_reset)
        access.expected_response = response
        access.expected_data = access.data & MASK32 if access.write else data
        return written

    def _register_value(self, name, index, configuration, core_reset):
        if name == "ID":
            return 0x53460100 | self.lanes
        if name == "ENABLE":
            return configuration.enable
        if name == "DETECT":
            return configuration.detect
        if name == "STATUS":
            return 1 if core_reset else 0
        if name == "SKIPPED":
            return self.skipped
        if name == "BLOCKS":
            return self.blocks
        if name == "LOCKED":
            return sum(1 << c for c in range(CARRIERS) if self.carriers[c].locked)
        if name == "SOSF_INDEX":
            return configuration.sosf_index[index]
        if name == "SF_LENGTH":
            return configuration.sf_length[index]
        carrier = self.carriers[index]
        if name == "TRACK":
            return int(carrier.locked) | (carrier.misses << 1) | ((carrier.expected & MASK24) << 8)
        return carrier.noise & MASK32

    # Jobs
    def _block_job(self, kind, c, position, t, configuration):
        carrier = self.carriers[c]
        return Job(kind, c, position, word_of(position), word_of(position + self.block_span), t,
                   threshold=arithmetic.block_threshold(carrier.noise, configuration.threshold),
                   estimate_valid=carrier.noise_valid, sosf_index=configuration.sosf_index[c])

    def _miss(self, carrier, c, position, configuration):
        """Tracker miss of the tracking block at position; returns the lock-lost flag"""
        carrier.expected = (carrier.expected + configuration.sf_length[c]) & MASK24
        carrier.misses = min(carrier.misses + 1, 7)
        if carrier.misses >= configuration.miss_limit:
            carrier.locked = False
            carrier.acquire = (position + self.lanes) & MASK24
            return True
        return False

    def _decide_block(self, job, configuration, t):
        """Outcome of a block in its decision cycle: (outcome, report, new FI job, update)"""
        c = job.carrier
        carrier = self.carriers[c]
        enabled = (configuration.enable >> c) & 1
        if not enabled or job.restarted or carrier.locked != (job.kind == "track"):
            return "discarded", None, None, None
        symbols = np.array(job.words, dtype=np.int64).reshape(-1, 2)[job.position & 3:]
        coherent_real, coherent_imaginary, power = arithmetic.block_correlation(symbols, job.sosf_index, self.lanes)
        sample = arithmetic.noise_sample(power)

        if job.kind == "acquire" and not job.estimate_valid:
            def load(carrier=carrier):
                carrier.noise = sample
                carrier.noise_valid = True
            return "estimate", None, None, load

        cell = arithmetic.best_cell(power, job.threshold)
        if cell is None and job.kind == "acquire":
            def update(carrier=carrier):
                carrier.noise = arithmetic.updated_noise(carrier.noise, sample)
            return "quiet", None, None, update

        sf_length = configuration.sf_length[c]
        if cell is None:
            misses = min(carrier.misses + 1, 7)
            lock_lost = int(misses >= configuration.miss_limit)
            data = ((REPORT_TRACK << 61) | (c << 58) | (lock_lost << 53) | ((carrier.expected & MASK24) << 29)
                    | (misses << 22) | job.stamp)

            def miss(carrier=carrier):
                self._miss(carrier, c, job.position, configuration)
            return "miss", Report(data, REPORT_TRACK, c, t, job.stamp_cycle), None, miss

        lane, bin_index = cell
        position = (job.position + lane) & MASK24
        cell_power = int(power[lane, bin_index])
        pending = PendingFi(c, position, bin_index, int(coherent_real[lane, bin_index]),
                            int(coherent_imaginary[lane, bin_index]))

        def lock(carrier=carrier):
            carrier.locked = True
            carrier.expected = (position + sf_length) & MASK24
            carrier.misses = 0
        if job.kind == "acquire":
            data = ((REPORT_DETECT << 61) | (c << 58) | (bin_index << 55) | (position << 31)
                    | (((cell_power >> 17) & 0x7FFF) << 16) | job.stamp)
            return ("detect", lane, bin_index), Report(data, REPORT_DETECT, c, t, job.stamp_cycle), pending, lock
        deviation = (lane - self.lanes // 2) & 0xF
        data = ((REPORT_TRACK << 61) | (c << 58) | (bin_index << 55) | (1 << 54) | (position << 29)
                | (deviation << 25) | (((cell_power >> 26) & 0x3F) << 16) | job.stamp)
        return ("hit", lane, bin_index), Report(data, REPORT_TRACK, c, t, job.stamp_cycle), pending, lock

    def _decide_fi(self, job, configuration, t):
        if not (configuration.enable >> job.carrier) & 1 or job.restarted:
            return None, None
        symbols = np.array(job.words, dtype=np.int64).reshape(-1, 2)
        offset = (job.position + 270) & 3
        value, magnitude, _ = arithmetic.fi_decode(symbols[offset:offset + arithmetic.FI_CHIP_SYMBOLS],
                                                   job.bin_index, job.coherent_real, job.coherent_imaginary)
        data = ((REPORT_FI << 61) | (job.carrier << 58) | (value << 52) | ((job.position & MASK24) << 28)
                | (min(magnitude >> 9, 4095) << 16) | job.stamp)
        return value, Report(data, REPORT_FI, job.carrier, t, job.stamp_cycle)

    def run(self, stimulus, accesses, length=None):
        """Play a case; returns its reports, AXI responses and event lists"""
        if length is None:
            length = len(stimulus)
        lanes = self.lanes
        limit = HISTORY_WORDS - MARGIN_WORDS
        self.carriers = [Carrier() for _ in range(CARRIERS)]
        self.sram = [[(0,) * 8] * HISTORY_WORDS for _ in range(CARRIERS)]
        self.presented = None
        self.report_register = ()
        self.waiting = ()
        self.lost_reports = []
        self._reset_core()
        registers = Configuration()
        configuration = Configuration()
        next_configuration = configuration
        reports = []
        starts = []
        jobs = []
        decisions = []
        jumps = []
        losses = []
        reset_exits = []
        credit_trace = np.full(length, CREDITS, dtype=np.int8)

        valid = stimulus.valid[:length].tolist()
        ready = stimulus.ready[:length].tolist()
        rst_n = stimulus.rst_n[:length].tolist()
        axi_rst_n = stimulus.axi_rst_n[:length].tolist()
        scan_mode = stimulus.scan_mode[:length].tolist()
        tag = stimulus.tag[:length].tolist()
        sym_i = stimulus.sym_i[:length].tolist()
        sym_q = stimulus.sym_q[:length].tolist()

        # Schedule the AXI accesses
        accesses = sorted(accesses, key=lambda access: access.start)
        serve_at = {}
        commit_at = {}
        previous = None
        for access in accesses:
            assert access.start % 2 == 0, f"access at odd cycle {access.start}"
            assert previous is None or access.start - previous >= 8, f"accesses too close at {access.start}"
            assert access.start + 4 < length, f"access at {access.start} beyond the case"
            previous = access.start
            serve_at[access.start + 3] = access

        # Follow each reset port through its synchroniser, or directly in scan mode
        # In scan mode the AXI reset port is sampled in the second core cycle of each AXI cycle, so the case must hold
        # scan_mode and axi_rst_n over each AXI cycle.
        for t in range(0, length - 1, 2):
            assert scan_mode[t] == scan_mode[t + 1], f"scan_mode changes inside the AXI cycle of cycle {t}"
            assert not scan_mode[t] or axi_rst_n[t] == axi_rst_n[t + 1], f"axi_rst_n changes in scan mode at {t}"

        def axi_in_reset(axi_cycle):
            second = min(2 * axi_cycle + 1, length - 1)
            if scan_mode[second]:
                return axi_rst_n[second] == 0
            return axi_cycle < 2 or axi_rst_n[2 * axi_cycle - 3] == 0

        def core_in_reset(cycle):
            if scan_mode[cycle]:
                return rst_n[cycle] == 0
            return cycle < 2 or rst_n[cycle - 2] == 0

        for t in range(length):
            # Take the core's copy of the configuration, registered at the end of the previous cycle
            configuration = next_configuration

            # Update the configuration registers at the AXI edge
            if t % 2 == 0 and t >= 2:
                if axi_in_reset(t // 2 - 1):
                    registers = Configuration()
                    commit_at.pop(t, None)
                elif t in commit_at:
                    registers = commit_at.pop(t)

            # Register the configuration for the next core cycle, with every carrier disabled during the AXI reset
            next_configuration = registers
            if axi_in_reset(t // 2) and registers.enable:
                next_configuration = registers.copy()
                next_configuration.enable = 0
            in_reset = core_in_reset(t)

            # Serve an AXI access in its cycle k+1
            access = serve_at.get(t)
            if access is not None:
                for offset in range(3):
                    assert not axi_in_reset(access.start // 2 + offset), f"access at {access.start} meets AXI reset"
                written = self._serve(access, registers, in_reset)
                if written is not None:
                    commit_at[t + 1] = written

            if in_reset:
                self._reset_core()
                credit_trace[t] = CREDITS
                continue
            if not self.out_of_reset:
                self.out_of_reset = True
                self.counter_base = t
                reset_exits.append(t)
            counter = (t - self.counter_base) & MASK16
            enable = configuration.enable
            carriers = self.carriers

            # Take this cycle's write request
            write_request = self.write_request
            write_carrier = write_request[0] if write_request is not None else -1

            # Issue the next read unless a write to its SRAM stalls it
            stream_idle = self.stream is None
            if not stream_idle:
                job = self.stream
                if t > job.start and write_carrier != job.carrier:
                    word = (job.first + job.next_word) & MASK22
                    job.words.append(self.sram[job.carrier][word % HISTORY_WORDS])
                    job.next_word += 1
                    if word == job.last:
                        job.stamp_cycle = t + 2
                        job.stamp = (t + 2 - self.counter_base) & MASK16
                        if job.kind == "fi":
                            job.decision = job.stamp_cycle + FI_DECISION
                            self.fi_flight = job
                        else:
                            job.decision = job.stamp_cycle + BLOCK_DECISION
                            self.block_flight[job.decision] = job
                        self.stream = None

            # Write the SRAM after the read
            if write_request is not None:
                address = carriers[write_carrier].words % HISTORY_WORDS
                self.sram[write_carrier][address] = write_request[1]

            generated = ([], [], [])
            credit_return = 0
            updates = []
            new_fi = None

            # Decide a block
            job = self.block_flight.pop(t, None)
            if job is not None:
                outcome, report, pending_new, update = self._decide_block(job, configuration, t)
                job.words = None
                decisions.append((t, job.kind, job.carrier, job.position, outcome))
                if report is not None:
                    generated[CLASS_BLOCK].append(report)
                else:
                    credit_return += 1
                if update is not None:
                    updates.append(update)
                new_fi = pending_new
                if job.kind == "track":
                    updates.append(lambda carrier=carriers[job.carrier]: setattr(carrier, "tracking_busy", False))

            # Decide an FI job
            fi_done = False
            fi_job = self.fi_flight
            if fi_job is not None and fi_job.decision == t:
                self.fi_flight = None
                fi_done = True
                value, report = self._decide_fi(fi_job, configuration, t)
                fi_job.words = None
                decisions.append((t, "fi", fi_job.carrier, fi_job.position,
                                  value if report is not None else "discarded"))
                if report is not None:
                    generated[CLASS_FI].append(report)
                else:
                    credit_return += 1

            # Find jumps and losses (rule 1)
            jump_carriers = {}
            tracking_lost = []
            for c in range(CARRIERS):
                if not (enable >> c) & 1:
                    continue
                carrier = carriers[c]
                if not carrier.locked:
                    if signed_difference(carrier.words, carrier.acquire >> 2, 22) > limit:
                        jump_carriers[c] = (4 * carrier.words - lanes - 269) & MASK24
                elif not carrier.tracking_busy:
                    position = (carrier.expected - lanes // 2) & MASK24
                    if signed_difference(carrier.words, position >> 2, 22) > limit:
                        tracking_lost.append(c)
            fi_lost = [False] * CARRIERS
            for c, pending in enumerate(self.pending_fi):
                if pending is not None and (enable >> c) & 1:
                    first = word_of(pending.position + 270)
                    fi_lost[c] = signed_difference(carriers[c].words, first, 22) > limit

            # Choose a job to start (rule 2)
            started = None
            slot_free = self.last_block_start is None or t - self.last_block_start >= SLOT
            if stream_idle and self.credits > 0:
                if slot_free:
                    for c in range(CARRIERS):
                        carrier = carriers[c]
                        if not ((enable >> c) & 1) or not carrier.locked or carrier.tracking_busy \
                                or c in tracking_lost:
                            continue
                        position = (carrier.expected - lanes // 2) & MASK24
                        if signed_difference(word_of(position + self.block_span), carrier.words, 22) < 0:
                            started = self._block_job("track", c, position, t, configuration)
                            break
                if started is None and not self.fi_busy:
                    for c, pending in enumerate(self.pending_fi):
                        if pending is None or fi_lost[c] or not (enable >> c) & 1:
                            continue
                        last = word_of(pending.position + 719)
                        if signed_difference(last, carriers[c].words, 22) < 0:
                            started = Job("fi", c, pending.position, word_of(pending.position + 270), last, t,
                                          bin_index=pending.bin_index, coherent_real=pending.coherent_real,
                                          coherent_imaginary=pending.coherent_imaginary)
                            break
                if started is None and slot_free:
                    for step in range(CARRIERS):
                        c = (self.round_robin + step) % CARRIERS
                        carrier = carriers[c]
                        if not ((enable >> c) & 1) or carrier.locked or c in jump_carriers:
                            continue
                        if signed_difference(word_of(carrier.acquire + self.block_span), carrier.words, 22) < 0:
                            started = self._block_job("acquire", c, carrier.acquire, t, configuration)
                            break

            # Choose a loss report (rule 3)
            loss_report = None
            if started is None and self.credits > 0:
                for c in range(CARRIERS):
                    if carriers[c].lost_tracking:
                        loss_report = (c, 0, carriers[c].lost_tracking)
                        break
                    if carriers[c].lost_fi:
                        loss_report = (c, 1, carriers[c].lost_fi)
                        break

            # Apply the decision
            for update in updates:
                update()

            # Apply rule 3 before rule 1, so that a loss in this cycle counts on top of the cleared count
            if loss_report is not None:
                c, kind, count = loss_report
                if kind == 0:
                    carriers[c].lost_tracking = 0
                else:
                    carriers[c].lost_fi = 0
                self.credits -= 1
                data = (REPORT_LOSS << 61) | (c << 58) | (kind << 57) | (count << 49) | counter
                generated[CLASS_LOSS].append(Report(data, REPORT_LOSS, c, t, t))

            # Apply rule 1
            for c, position in jump_carriers.items():
                carrier = carriers[c]
                self.skipped = (self.skipped + signed_difference(position, carrier.acquire, 24)) & MASK32
                jumps.append((t, c, carrier.acquire, position))
                carrier.acquire = position
            for c in tracking_lost:
                carrier = carriers[c]
                position = (carrier.expected - lanes // 2) & MASK24
                lock_lost = self._miss(carrier, c, position, configuration)
                carrier.lost_tracking = min(carrier.lost_tracking + 1, 255)
                losses.append((t, c, "track", position, "lock lost" if lock_lost else "miss"))

            # Apply rule 2
            if started is not None:
                self.credits -= 1
                self.stream = started
                c = started.carrier
                starts.append((t, started.kind, c, started.position))
                jobs.append(started)
                if started.kind == "fi":
                    self.fi_busy = True
                else:
                    self.last_block_start = t
                    self.blocks = (self.blocks + 1) & MASK32
                    if started.kind == "track":
                        carriers[c].tracking_busy = True
                    else:
                        carriers[c].acquire = (carriers[c].acquire + lanes) & MASK24
                        self.round_robin = (c + 1) % CARRIERS

            # Drop, start or replace the pending FI jobs
            for c, pending in enumerate(self.pending_fi):
                if pending is None:
                    continue
                if fi_lost[c]:
                    carriers[c].lost_fi = min(carriers[c].lost_fi + 1, 255)
                    losses.append((t, c, "fi", pending.position, "dropped"))
                    self.pending_fi[c] = None
                elif started is not None and started.kind == "fi" and started.carrier == c:
                    self.pending_fi[c] = None
            if new_fi is not None:
                replaced = self.pending_fi[new_fi.carrier]
                if replaced is not None:
                    carriers[new_fi.carrier].lost_fi = min(carriers[new_fi.carrier].lost_fi + 1, 255)
                    losses.append((t, new_fi.carrier, "fi", replaced.position, "replaced"))
                self.pending_fi[new_fi.carrier] = new_fi
            if fi_done:
                self.fi_busy = False

            # Send a report, queue those of the previous cycle and register this cycle's, then present one
            if self.presented is not None and ready[t]:
                self.presented.left = t
                reports.append(self.presented)
                credit_return += 1
                self.presented = None
            for report_class in range(3):
                self.waiting[report_class].extend(self.report_register[report_class])
            self.report_register = generated
            if self.presented is None:
                for queue in self.waiting:
                    if queue:
                        self.presented = queue.pop(0)
                        self.presented.presented = t + 1
                        break
            self.credits += credit_return
            assert 0 <= self.credits <= CREDITS, f"credits {self.credits} at cycle {t}"
            credit_trace[t] = self.credits

            # Count the write, store the registered symbol and accept a new one
            if write_request is not None:
                carriers[write_carrier].words = (carriers[write_carrier].words + 1) & MASK22
                self.write_request = None
            symbol = self.symbol_register
            if symbol is not None and (enable >> symbol[0]) & 1:
                carrier = carriers[symbol[0]]
                carrier.partial.extend(symbol[1:])
                carrier.symbols = (carrier.symbols + 1) & MASK24
                if len(carrier.partial) == 8:
                    self.write_request = (symbol[0], tuple(carrier.partial))
                    carrier.partial = []
            self.symbol_register = (tag[t], sym_i[t], sym_q[t]) if valid[t] else None

            # Clear disabled carriers, and mark their jobs in flight, whose results are then discarded
            if enable != 0xFF:
                flight = [self.stream, self.fi_flight] + list(self.block_flight.values())
                for c in range(CARRIERS):
                    if not (enable >> c) & 1:
                        carriers[c].clear()
                        self.pending_fi[c] = None
                        for job in flight:
                            if job is not None and job.carrier == c:
                                job.restarted = True

        unsent = ([self.presented] if self.presented is not None else []) + [report for queue in self.waiting
                                                                             for report in queue]
        unsent += [report for queue in self.report_register for report in queue]
        return Result(reports, accesses, starts, jobs, decisions, jumps, losses, credit_trace, reset_exits,
                      self.lost_reports, unsent, length, lanes)


def decode_address(address):
    """Register name and carrier of an address, or (None, 0)"""
    names = {ADDRESS_ID: "ID", ADDRESS_ENABLE: "ENABLE", ADDRESS_DETECT: "DETECT", ADDRESS_STATUS: "STATUS",
             ADDRESS_SKIPPED: "SKIPPED", ADDRESS_BLOCKS: "BLOCKS", ADDRESS_LOCKED: "LOCKED"}
    if address in names:
        return names[address], 0
    if ADDRESS_CARRIER_BASE <= address < ADDRESS_CARRIER_BASE + 16 * CARRIERS and address % 4 == 0:
        index, offset = divmod(address - ADDRESS_CARRIER_BASE, 16)
        return {CARRIER_SOSF_INDEX: "SOSF_INDEX", CARRIER_SF_LENGTH: "SF_LENGTH", CARRIER_TRACK: "TRACK",
                CARRIER_NOISE: "NOISE"}[offset], index
    return None, 0


def describe(data):
    """One report as readable text"""
    kind = report_type(data)
    carrier = (data >> 58) & 7
    stamp = data & MASK16
    if kind == REPORT_DETECT:
        return (f"DETECT carrier {carrier} bin {(data >> 55) & 7} position {(data >> 31) & MASK24} "
                f"power {((data >> 16) & 0x7FFF) << 17} stamp {stamp}")
    if kind == REPORT_TRACK:
        deviation = (data >> 25) & 0xF
        deviation -= 16 if deviation & 8 else 0
        return (f"TRACK carrier {carrier} {'hit' if (data >> 54) & 1 else 'miss'} bin {(data >> 55) & 7} "
                f"position {(data >> 29) & MASK24} deviation {deviation} misses {(data >> 22) & 7}"
                f"{' lock lost' if (data >> 53) & 1 else ''} power {((data >> 16) & 0x3F) << 26} stamp {stamp}")
    if kind == REPORT_FI:
        return (f"FI carrier {carrier} value {(data >> 52) & 0x3F} position {(data >> 28) & MASK24} "
                f"magnitude {(data >> 16) & 0xFFF} stamp {stamp}")
    if kind == REPORT_LOSS:
        return (f"LOSS carrier {carrier} {'FI' if (data >> 57) & 1 else 'tracking'} count {(data >> 49) & 0xFF} "
                f"stamp {stamp}")
    return f"unknown report {data:016x}"
