"""Schedule, credit and report tests of the model"""

import numpy as np
import pytest

import cases
from sfd_model import (ADDRESS_BLOCKS, ADDRESS_ENABLE, ADDRESS_ID, ADDRESS_SKIPPED, ADDRESS_STATUS, BLOCK_LATENCY,
                       CLASS_BLOCK, CLASS_FI, CLASS_LOSS, FI_LATENCY, REPORT_DETECT, REPORT_FI, REPORT_LOSS,
                       REPORT_TRACK, RESPONSE_SLVERR, SfdModel, report_type)
from waveform import CarrierSignal, CaseBuilder, regular_cycles

REPORT_CLASS = {REPORT_DETECT: CLASS_BLOCK, REPORT_TRACK: CLASS_BLOCK, REPORT_FI: CLASS_FI, REPORT_LOSS: CLASS_LOSS}


def one_carrier_case(length, period, bin_index=2, superframes=(), carrier=5, seed=1):
    builder = cases.start_case("test", length)
    cycle = builder.configure(cases.FIRST_AXI, {carrier: (61, 1500)}, 1 << carrier, cases.DETECT_DEFAULT)
    rng = np.random.default_rng(seed)
    signal = cases.make_signal(rng, 61, bin_index, fi_amplitude=cases.FI_STRONG)
    for position in superframes:
        signal.add(position, 9)
    cases.play_signal(builder, carrier, signal, regular_cycles(cycle + 20, period, length // period), rng)
    return builder


def word_counts(builder, carrier):
    """W in every cycle, counted from the symbols accepted three cycles before"""
    stimulus = builder.stimulus
    accepted = (stimulus.valid == 1) & (stimulus.tag == carrier)
    symbols = np.concatenate(([0, 0, 0], np.cumsum(accepted)))[:builder.length]
    return symbols // 4


@pytest.fixture(scope="module")
def backpressure():
    builder = cases.build_backpressure(9, cases.SEEDS["backpressure"])
    return builder, SfdModel(9).run(builder.stimulus, builder.accesses)


@pytest.mark.parametrize("bin_index", range(5))
def test_sosf_detected_at_its_position_and_bin(bin_index):
    builder = one_carrier_case(30_000, 8, bin_index, superframes=(700,), seed=10 + bin_index)
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    detections = [report.data for report in result.reports if report_type(report.data) == REPORT_DETECT]
    assert len(detections) == 1
    assert (detections[0] >> 31) & 0xFFFFFF == 700
    assert (detections[0] >> 55) & 7 == bin_index
    fi = [report.data for report in result.reports if report_type(report.data) == REPORT_FI]
    assert len(fi) == 1 and (fi[0] >> 28) & 0xFFFFFF == 700
    assert (fi[0] >> 52) & 0x3F == 9


@pytest.mark.parametrize("lanes", (8, 9, 10))
def test_jump_rule(lanes):
    builder = one_carrier_case(40_000, 4)
    builder.read(39_000, ADDRESS_SKIPPED)
    result = SfdModel(lanes).run(builder.stimulus, builder.accesses)
    words = word_counts(builder, 5)
    assert len(result.jumps) >= 3
    for cycle, _, old, new in result.jumps:
        assert words[cycle] - (old >> 2) == 249
        assert new == 4 * words[cycle] - lanes - 269
        assert (new + lanes + 268) // 4 == words[cycle] - 1
    skipped = sum(new - old for cycle, _, old, new in result.jumps if cycle < 39_003)
    assert result.accesses[-1].expected_data == skipped
    for cycle, kind, _, position in result.starts:
        assert kind == "acquire"
        assert (position + lanes + 268) // 4 < words[cycle]
        assert words[cycle] - (position >> 2) <= 248


@pytest.mark.parametrize("lanes", (8, 9, 10))
def test_block_rate_and_stalls(lanes):
    builder = one_carrier_case(20_000, 4)
    result = SfdModel(lanes).run(builder.stimulus, builder.accesses)
    starts = [cycle for cycle, _, _, _ in result.starts]
    spacing = np.diff(starts[5:])
    assert spacing.min() >= 72
    span = {8: 70, 9: 71, 10: 71}[lanes]
    assert 71 < spacing.mean() < span + 1 + 6


def test_credits_stay_within_bounds(backpressure):
    builder, result = backpressure
    assert result.credit_trace.min() == 0 and result.credit_trace.max() == 8
    assert result.credit_trace[-1] >= 6

    # Rebuild the credit count from the events alone
    events = np.zeros(builder.length + 1, dtype=np.int64)
    for cycle, _, _, _ in result.starts:
        events[cycle] -= 1
    for report in result.reports:
        events[report.left] += 1
        if report_type(report.data) == REPORT_LOSS:
            events[report.generated] -= 1
    for cycle, kind, _, _, outcome in result.decisions:
        if outcome in ("discarded", "estimate", "quiet"):
            events[cycle] += 1
    rebuilt = 8 + np.cumsum(events)[:builder.length]
    assert np.array_equal(rebuilt, result.credit_trace)

    # No job or loss report starts without a free credit
    for cycle, _, _, _ in result.starts:
        assert result.credit_trace[cycle - 1] > 0
    for report in result.reports:
        if report_type(report.data) == REPORT_LOSS:
            assert result.credit_trace[report.generated - 1] > 0


def test_losses_reported(backpressure):
    builder, result = backpressure
    reasons = {reason for _, _, _, _, reason in result.losses}
    assert {"dropped", "replaced", "miss"} <= reasons
    for cycle, carrier, kind, position, reason in result.losses:
        first = (position + 270) // 4 if kind == "fi" else position // 4
        if reason != "replaced":
            assert word_counts(builder, carrier)[cycle] - first == 249
    lost = {("track", c): 0 for c in range(8)}
    lost.update({("fi", c): 0 for c in range(8)})
    for _, carrier, kind, _, _ in result.losses:
        lost[(kind, carrier)] += 1
    reported = {key: 0 for key in lost}
    for report in result.reports:
        if report_type(report.data) == REPORT_LOSS:
            kind = "fi" if (report.data >> 57) & 1 else "track"
            reported[(kind, report.carrier)] += (report.data >> 49) & 0xFF
    assert any(lost[("track", c)] for c in range(8))
    for key, count in lost.items():
        assert reported[key] <= count
        assert count - reported[key] <= 1


def check_report_order(result, ready):
    """Every presented report is the first waiting one by class, then by age, and leaves at the first ready

    A report joins the waiting reports at the end of the cycle after it is generated, so it can be presented from
    two cycles after it is generated.
    """
    reports = sorted(result.reports, key=lambda report: report.presented)
    for index, report in enumerate(reports):
        assert report.presented >= report.generated + 2
        assert ready[report.left] and not ready[report.presented:report.left].any()
        if index:
            assert report.presented > reports[index - 1].left
        for later in reports[index + 1:]:
            if later.generated + 1 < report.presented:
                rank = (REPORT_CLASS[report_type(report.data)], report.generated)
                assert rank <= (REPORT_CLASS[report_type(later.data)], later.generated)


def test_report_order(backpressure):
    builder, result = backpressure
    check_report_order(result, builder.stimulus.ready)
    waiting = [report for report in result.reports if report.generated < builder.event <= report.left]
    assert len(waiting) >= 6


def test_loss_counts_through_every_slot(backpressure):
    builder, result = backpressure
    assert cases.check_backpressure(builder, result) == []
    counts = [(report.data >> 49) & 0xFF for report in result.reports if report_type(report.data) == REPORT_LOSS]
    assert 16 <= max(counts) < 32

    # The slots never hold more reports than the credits allow
    placed = cases.report_slots(result)
    for report, slot in placed:
        assert 0 <= slot < cases.REPORT_SLOTS and report.presented > report.generated + 2

    # Without the pulses the counts stay small and the check fails
    builder.stimulus.ready[builder.pulses] = 0
    stalled = SfdModel(9).run(builder.stimulus, builder.accesses)
    builder.stimulus.ready[builder.pulses] = 1
    problems = cases.check_backpressure(builder, stalled)
    assert any("below 16" in problem for problem in problems)
    assert any("a pulse found no waiting tracking block" in problem for problem in problems)


def test_core_reset_clears_every_pointer():
    builder, result = cases.search_reset("core_reset", 9, cases.SEEDS["core_reset"])
    assert cases.check_core_reset(builder, result) == []
    pointers = cases.stale_pointers(builder, 9)
    assert sorted(pointers) == list(range(8))
    assert all(abs(pointer) >= 36 for pointer in pointers.values())
    assert any(pointer > 0 for pointer in pointers.values()) and any(pointer < 0 for pointer in pointers.values())
    reads = [access for access in result.accesses if access.note == "after reset"]
    assert len(reads) == 6 and reads[0].expected_data == 0

    # A case whose carriers keep their SOSFs from before the reset fails the check
    trial = cases.build_core_reset(9, cases.SEEDS["core_reset"])
    trial.event = builder.event
    trial.reset_core(builder.event, builder.event + 20)
    problems = cases.check_core_reset(trial, SfdModel(9).run(trial.stimulus, trial.accesses))
    assert any("does not first detect" in problem for problem in problems)


def test_configuration_writes_next_to_block_starts():
    builder, result = cases.search_config(9, cases.SEEDS["config"])
    assert cases.check_index_writes(builder, result) == []
    outcomes = {}
    for cycle, carrier in builder.index_writes:
        job = next(job for job in result.jobs if job.carrier == carrier and job.start in (cycle + 4, cycle + 5))
        outcomes[job.start - cycle] = next(d[4] for d in result.decisions if d[0] == job.decision and d[2] == carrier)
    assert outcomes[5] == "miss" and outcomes[4][0] == "hit"

    # Writes placed one AXI cycle early no longer meet the block starts, and the check fails
    moved = cases.build_config(9, cases.SEEDS["config"],
                               index_writes=[(cycle - 2, carrier) for cycle, carrier in builder.index_writes])
    problems = cases.check_index_writes(moved, SfdModel(9).run(moved.stimulus, moved.accesses))
    assert any("not a" in problem or "no tracking block" in problem for problem in problems)


def test_axi_reset_discards_the_block_decided_in_its_second_core_cycle():
    builder, result = cases.search_reset("axi_reset", 9, cases.SEEDS["axi_reset"])
    assert cases.check_case("axi_reset", builder, result) == []
    decided = [decision for decision in result.decisions if decision[0] == builder.event + 5]
    assert decided and decided[0][4] == "discarded"

    # The same reset two cycles later lets that block's report through, and the check fails
    late = cases.build_axi_reset(9, cases.SEEDS["axi_reset"], reset_start=builder.event + 2)
    late_result = SfdModel(9).run(late.stimulus, late.accesses)
    assert any("no block discarded" in problem for problem in cases.check_case("axi_reset", late, late_result))


def test_estimates_read_after_updates():
    builder = cases.build_workload(9, cases.SEEDS["workload"], length=160_000)
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    assert cases.check_estimates(result) == []
    reads = [access for access in result.accesses if access.note == "estimates" and access.address % 16 == 0xC]
    assert len(reads) == 16 and all(access.expected_data > 0 for access in reads)

    # Equal values and a read before the updates both fail
    result.accesses.extend(reads)
    assert any("not distinct" in problem for problem in cases.check_estimates(result))
    reads[0].start = 10_000
    assert any("NOISE(0) read after" in problem for problem in cases.check_estimates(result))


def test_block_report_before_fi_report():
    builder, result = cases.search_fi_meets_block(9, cases.SEEDS["fi_meets_block"])
    check_report_order(result, builder.stimulus.ready)
    cycle = cases.meets(result)
    block = next(report for report in result.reports
                 if report.generated == cycle and report_type(report.data) in (REPORT_DETECT, REPORT_TRACK))
    fi = next(report for report in result.reports
              if report.generated == cycle and report_type(report.data) == REPORT_FI)
    assert block.left == cycle + 2 == block.stamp_cycle + 41
    assert fi.left == cycle + 3


def test_fixed_latencies():
    assert (BLOCK_LATENCY, FI_LATENCY) == (41, 161)
    builder = one_carrier_case(30_000, 8, 3, superframes=(700, 2200))
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    blocks = [report for report in result.reports if report_type(report.data) in (REPORT_DETECT, REPORT_TRACK)]
    fi = [report for report in result.reports if report_type(report.data) == REPORT_FI]
    assert len(blocks) >= 2 and len(fi) >= 1
    assert all(report.left - report.stamp_cycle == 41 for report in blocks)
    assert all(report.left - report.stamp_cycle == 161 for report in fi)
    assert all(report.data & 0xFFFF == (report.stamp_cycle - result.reset_exits[0]) & 0xFFFF
               for report in result.reports)

    # Decisions stay at stamp + 39 and stamp + 159, two cycles before the report is presented
    decided = [job for job in result.jobs if job.stamp_cycle]
    assert {job.kind for job in decided} == {"acquire", "track", "fi"}
    for job in decided:
        assert job.decision == job.stamp_cycle + (159 if job.kind == "fi" else 39)
    decision_cycles = {cycle for cycle, _, _, _, _ in result.decisions}
    assert all(report.left - 2 in decision_cycles for report in blocks + fi)


def test_report_register(backpressure):
    builder, result = backpressure
    check_report_order(result, builder.stimulus.ready)

    # Every kind of report is presented two cycles after it is generated when nothing waits ahead of it
    for kind in (REPORT_DETECT, REPORT_TRACK, REPORT_FI, REPORT_LOSS):
        delays = [report.presented - report.generated for report in result.reports if report_type(report.data) == kind]
        assert min(delays) == 2, kind

    # A reportless block returns its credit at its decision, stamp + 39
    for cycle, kind, carrier, _, outcome in result.decisions:
        if kind != "fi" and outcome in ("discarded", "estimate", "quiet"):
            job = next(job for job in result.jobs if job.decision == cycle and job.kind == kind)
            assert cycle == job.stamp_cycle + 39


def test_enable_seen_five_cycles_after_access():
    builder = CaseBuilder("enable", 400)
    builder.reset_core(0, 8)
    builder.reset_axi(0, 8)
    builder.write(100, ADDRESS_ENABLE, 0x01)
    builder.read(110, ADDRESS_ENABLE)
    symbols = np.ones((20, 2), dtype=np.int64)
    builder.play(0, symbols, np.arange(96, 116))
    model = SfdModel(9)
    result = model.run(builder.stimulus, builder.accesses)

    # The symbol accepted at the end of cycle 104 is the first one stored, since cycle 105 sees the enable
    assert model.carriers[0].symbols == 116 - 104
    assert result.accesses[1].expected_data == 0x01


def test_axi_reset_disables_carriers_from_its_second_core_cycle():
    # axi_rst_n low from cycle 200 puts the AXI domain in reset from cycle 204, and the core's copy drops at 205
    builder = CaseBuilder("axi", 400)
    builder.reset_core(0, 8)
    builder.reset_axi(0, 8)
    builder.write(100, ADDRESS_ENABLE, 0x01)
    builder.reset_axi(200, 220)
    symbols = np.ones((40, 2), dtype=np.int64)
    builder.play(0, symbols, np.arange(120, 200, 2))
    symbols_stored = {}
    for length in (204, 205, 206, 207):
        model = SfdModel(9)
        model.run(builder.stimulus, builder.accesses, length=length)
        symbols_stored[length] = model.carriers[0].symbols
    assert symbols_stored[204] == symbols_stored[205] == 40
    assert symbols_stored[206] == symbols_stored[207] == 0


def test_reset_timing():
    builder = CaseBuilder("resets", 200)
    builder.reset_core(0, 8)
    builder.reset_axi(0, 8)
    builder.reset_core(100, 120)
    builder.read(12, ADDRESS_ID)
    builder.read(100, ADDRESS_BLOCKS)
    builder.read(110, ADDRESS_STATUS)
    builder.read(118, ADDRESS_STATUS)
    builder.read(126, ADDRESS_STATUS)
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    assert result.reset_exits == [10, 122]
    responses = [(access.expected_data, access.expected_response) for access in result.accesses]
    assert responses == [(0x53460109, 0), (0, RESPONSE_SLVERR), (1, 0), (1, 0), (0, 0)]

    # The first AXI cycle out of reset is cycle 12; an access that starts before it meets the reset
    early = CaseBuilder("early", 100)
    early.reset_axi(0, 8)
    early.read(10, ADDRESS_ID)
    with pytest.raises(AssertionError):
        SfdModel(9).run(early.stimulus, early.accesses)


def test_scan_mode_reset_follows_the_port():
    # rst_n low in cycles 100 to 108 puts the core in reset in exactly those cycles in scan mode, two later without it
    builder = CaseBuilder("scan", 200)
    builder.reset_core(0, 8)
    builder.reset_axi(0, 8)
    builder.scan_mode(90, 140)
    builder.reset_core(100, 109)
    builder.read(98, ADDRESS_STATUS)
    builder.read(106, ADDRESS_BLOCKS)
    builder.read(114, ADDRESS_STATUS)
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    assert result.reset_exits == [10, 109]
    responses = [(access.expected_data, access.expected_response) for access in result.accesses]
    assert responses == [(1, 0), (0, 0), (0, 0)]

    builder.stimulus.scan_mode[:] = 0
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    assert result.reset_exits == [10, 111]
    responses = [(access.expected_data, access.expected_response) for access in result.accesses]
    assert responses == [(0, 0), (0, RESPONSE_SLVERR), (0, 0)]

    # axi_rst_n low from cycle 200 in scan mode drops the core's copy of the enables at 201
    builder = CaseBuilder("axi", 400)
    builder.reset_core(0, 8)
    builder.reset_axi(0, 8)
    builder.write(100, ADDRESS_ENABLE, 0x01)
    builder.scan_mode(190, 230)
    builder.reset_axi(200, 220)
    symbols = np.ones((40, 2), dtype=np.int64)
    builder.play(0, symbols, np.arange(120, 200, 2))
    symbols_stored = {}
    for length in (200, 201, 202):
        model = SfdModel(9)
        model.run(builder.stimulus, builder.accesses, length=length)
        symbols_stored[length] = model.carriers[0].symbols
    assert symbols_stored[200] == symbols_stored[201] == 40
    assert symbols_stored[202] == 0

    # A case that changes scan_mode inside an AXI cycle is refused
    builder.stimulus.scan_mode[231] = 1
    with pytest.raises(AssertionError):
        SfdModel(9).run(builder.stimulus, builder.accesses)


def test_register_map():
    builder = cases.build_registers(9, cases.SEEDS["registers"])
    result = SfdModel(9).run(builder.stimulus, builder.accesses)
    reads = {}
    for access in result.accesses:
        reads.setdefault((access.note, access.write, access.address), []).append(
            (access.expected_data, access.expected_response))
    assert reads[("reset value", False, 0x000)] == [(0x53460109, 0)]
    assert reads[("reset value", False, 0x008)] == [(0x380, 0)]
    assert reads[("reset value", False, 0x104)] == [(612540, 0)]
    assert reads[("reset value", False, 0x00C)] == [(0, 0)]
    strobed = [access.expected_data for access in result.accesses if access.note == "" and not access.write][:8]
    assert strobed == [0x3FF, 0x5FF, 0xAB58BC, 0xAB5678, 0, 0x5A, 0, 0]
    for access in result.accesses:
        if access.note in ("unmapped", "read-only"):
            assert access.expected_response == RESPONSE_SLVERR
        core_register = access.address in (0x010, 0x014, 0x018) or access.address >= 0x100 and access.address % 16 >= 8
        if access.note == "core reset" and core_register:
            assert access.expected_response == RESPONSE_SLVERR
            assert access.write or access.expected_data == 0
    assert reads[("core reset", False, 0x00C)] == [(1, 0)]
    final = {access.address: access.expected_data for access in result.accesses if access.note == "final"}
    assert final[0x018] == 1 and final[0x108] & 1 == 1 and final[0x10C] > 0


@pytest.mark.parametrize("lanes", (8, 10))
def test_write_stalls(lanes):
    builder = one_carrier_case(12_000, 4)
    builder.play(2, np.ones((400, 2), dtype=np.int64), regular_cycles(1_001, 8, 400))
    builder.configure(900, {}, (1 << 5) | (1 << 2))
    result = SfdModel(lanes).run(builder.stimulus, builder.accesses)

    # Replay every read stream against the write requests found from the stimulus alone
    stimulus = builder.stimulus
    writes = {}
    for carrier in (2, 5):
        accepted = np.flatnonzero((stimulus.valid == 1) & (stimulus.tag == carrier))
        if carrier == 2:
            accepted = accepted[accepted >= 904 - 1]
        writes[carrier] = set((accepted[3::4] + 2).tolist())
    stalled = 0
    for job in result.jobs:
        if job.stamp_cycle == 0:
            continue
        cycle = job.start
        remaining = job.last - job.first + 1
        while remaining:
            cycle += 1
            if cycle in writes[job.carrier]:
                stalled += 1
            else:
                remaining -= 1
        assert job.stamp_cycle == cycle + 2
    assert stalled > 20


def test_slot_and_round_robin():
    # Eight lagging carriers at N = 8: reads never fill the slot, so the 72-cycle rule alone spaces the blocks
    builder = cases.start_case("slots", 40_000)
    builder.configure(cases.FIRST_AXI, {c: (c, 1500) for c in range(8)}, 0xFF, cases.DETECT_DEFAULT)
    rng = np.random.default_rng(5)
    for c in range(8):
        signal = CarrierSignal(c, 2, amplitude=0.0, fi_amplitude=0.0, noise=12.0)
        cases.play_signal(builder, c, signal, regular_cycles(400 + 4 * c, 32, 40_000 // 32), rng)
    result = SfdModel(8).run(builder.stimulus, builder.accesses)
    starts = [(cycle, carrier) for cycle, kind, carrier, _ in result.starts if cycle > 15_000]
    spacing = np.diff([cycle for cycle, _ in starts])
    assert spacing.min() == 72 and np.count_nonzero(spacing == 72) > len(spacing) // 2
    assert all((after - before) % 8 == 1 for (_, before), (_, after) in zip(starts, starts[1:]))


def test_loss_count_saturates():
    builder, result, _ = cases.generate("loss_saturation", 9)
    assert cases.check_loss_saturation(builder, result) == []
    check_report_order(result, builder.stimulus.ready)
