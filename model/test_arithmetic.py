"""Arithmetic tests of the model"""

import os
import re
import subprocess
import sys

import numpy as np
import pytest

import arithmetic
from waveform import CarrierSignal


def test_rounding_half_up_both_signs():
    values = (127, 128, 383, 384, -128, -129, -384, -385, -640)
    assert [arithmetic.round_product(v) for v in values] == [0, 1, 1, 2, 0, -1, -1, -2, -2]


def test_rotation_rounds_each_product():
    # 16 x 248 is exactly 15.5 x 256, and 16 x -65 is -4.0625 x 256
    real, imaginary = arithmetic.rotate(np.array([[16, 0, 0, 0, 0, 0]]), np.zeros((1, 6), dtype=np.int64), 3)
    assert (real[0, 0], imaginary[0, 0]) == (16, -4)
    real, imaginary = arithmetic.rotate(np.array([[-16, 0, 0, 0, 0, 0]]), np.zeros((1, 6), dtype=np.int64), 3)
    assert (real[0, 0], imaginary[0, 0]) == (-15, 4)
    real, imaginary = arithmetic.rotate(np.array([[16, 0, 0, 0, 0, 0]]), np.zeros((1, 6), dtype=np.int64), 1)
    assert (real[0, 0], imaginary[0, 0]) == (16, 4)


def test_bin_zero_passes_through():
    real = np.arange(6).reshape(1, 6) * 1000 - 2500
    imaginary = -real
    rotated = arithmetic.rotate(real, imaginary, 2)
    assert np.array_equal(rotated[0], real) and np.array_equal(rotated[1], imaginary)


def test_power_saturates_at_32_bits():
    assert int(arithmetic.power(65535, 0)) == 65535 ** 2
    assert int(arithmetic.power(65536, 0)) == 2 ** 32 - 1
    assert int(arithmetic.power(-(2 ** 18), -(2 ** 18))) == 2 ** 32 - 1
    assert int(arithmetic.power(46341, 46341)) == 2 ** 32 - 1
    assert int(arithmetic.power(46340, 46340)) == 2 * 46340 ** 2


@pytest.mark.parametrize("bin_index", range(5))
@pytest.mark.parametrize("sosf_index", (0, 1, 170, 255))
def test_widths_at_full_scale(sosf_index, bin_index):
    # Symbols at full scale that follow the reference and the bin's frequency give the largest sums
    signal = CarrierSignal(sosf_index, bin_index, amplitude=181.0, fi_amplitude=0.0, phase=np.pi / 4, noise=0.0)
    signal.add(0)
    aligned = signal.symbols(300, np.random.default_rng(0))
    for symbols in (aligned, np.full((300, 2), -128, dtype=np.int64), np.tile([[127, -128]], (300, 1))):
        segment_real, segment_imaginary = arithmetic.segment_sums(symbols, sosf_index, 9)
        assert np.abs(segment_real).max() <= 5760 and np.abs(segment_imaginary).max() <= 5760
        for index in range(5):
            rotated_real, rotated_imaginary = arithmetic.rotate(segment_real, segment_imaginary, index)
            assert arithmetic.fits(rotated_real, 16) and arithmetic.fits(rotated_imaginary, 16)
        coherent_real, coherent_imaginary, power = arithmetic.block_correlation(symbols, sosf_index, 10)
        assert arithmetic.fits(coherent_real, 19) and arithmetic.fits(coherent_imaginary, 19)
        assert power.max() <= 2 ** 32 - 1 and power.min() >= 0
    _, _, power = arithmetic.block_correlation(aligned, sosf_index, 10)
    assert power[0, bin_index] > 2 ** 30


def test_rotation_table_matches_formula():
    for magnitude in (1, 2):
        for segment in range(6):
            assert arithmetic.ROTATION[magnitude][segment] == arithmetic.rotation_from_formula(magnitude, segment)
            assert all(-512 <= value < 512 for value in arithmetic.ROTATION[magnitude][segment])


def test_fi_turn_table():
    for chip in range(32):
        assert arithmetic.fi_turn(0, chip) == (256, 0)
        for frequency in (1, 2):
            real, imaginary = arithmetic.fi_turn(frequency, chip)
            assert arithmetic.fi_turn(-frequency, chip) == (real, -imaginary)
            assert abs(np.hypot(real, imaginary) - 256) < 1
            assert all(-512 <= value < 512 for value in (real, imaginary))

            # Compare with the angle taken without reduction
            angle = 2 * np.pi * frequency * (553 + 28 * chip) / 1080
            assert (real, imaginary) == (arithmetic.round_half_away(256 * np.cos(angle)),
                                         arithmetic.round_half_away(256 * np.sin(angle)))
    assert arithmetic.fi_turn(1, 0) == (-255, -19)
    assert arithmetic.fi_turn(2, 14) == (0, -256)
    for frequency in range(-2, 3):
        assert arithmetic.FI_TURN[frequency] == tuple(arithmetic.fi_turn(frequency, chip) for chip in range(32))


def test_fi_residual_table():
    for chip in range(32):
        real, imaginary = arithmetic.fi_residual(chip)
        angle = 2 * np.pi * (142 + 14 * chip) / (3 * 540)
        assert (real, imaginary) == (arithmetic.round_half_away(256 * np.cos(angle)),
                                     arithmetic.round_half_away(256 * np.sin(angle)))
        assert abs(np.hypot(real, imaginary) - 256) < 1
    assert arithmetic.fi_residual(0) == (218, 134) and arithmetic.fi_residual(31) == (-158, 202)
    assert arithmetic.FI_RESIDUAL == tuple(arithmetic.fi_residual(chip) for chip in range(32))


def test_fi_table_printout():
    printed = subprocess.run([sys.executable, os.path.join(os.path.dirname(arithmetic.__file__), "arithmetic.py"),
                              "--fi-table"], capture_output=True, text=True, check=True).stdout
    assert printed.startswith("    // generated by model/arithmetic.py --fi-table")
    for name, entries in (("turn", arithmetic.FI_TURN[1] + arithmetic.FI_TURN[2]),
                          ("residual", arithmetic.FI_RESIDUAL)):
        found = re.findall(rf"\d+'d(\d+): {name} = \{{(-?)10'sd(\d+), (-?)10'sd(\d+)\}};", printed)
        values = {int(index): (int(sign_re + real), int(sign_im + imaginary))
                  for index, sign_re, real, sign_im, imaginary in found}
        assert values == dict(enumerate(entries))

    # The despreader holds the printout as it stands
    despreader = os.path.join(os.path.dirname(arithmetic.__file__), "..", "rtl", "sfd_fi_despread.sv")
    with open(despreader) as handle:
        assert printed.rstrip("\n") in handle.read()


def test_scrambling_codes():
    assert arithmetic.SOSF_SCRAMBLING[:9] == [1] * 9 and len(arithmetic.SOSF_SCRAMBLING) == 270
    assert arithmetic.FI_SCRAMBLING[:11] == [1] * 11 and len(arithmetic.FI_SCRAMBLING) == 448
    for n in range(9, 270):
        assert arithmetic.SOSF_SCRAMBLING[n] == arithmetic.SOSF_SCRAMBLING[n - 9] ^ arithmetic.SOSF_SCRAMBLING[n - 5]
    assert arithmetic.reference_bits(0) == arithmetic.SOSF_SCRAMBLING
    assert arithmetic.reference_bits(1)[:4] == [1, 0, 1, 0]


def test_reference_bit_negates_symbol():
    # Bit 0 of every reference is 1 (scrambling code), and bit 1 of row 1 is 1 XOR 1
    symbols = np.zeros((280, 2), dtype=np.int64)
    symbols[0] = (5, 7)
    symbols[1] = (-2, 3)
    real, imaginary = arithmetic.segment_sums(symbols, 1, 8)
    assert (real[0, 0], imaginary[0, 0]) == (-5 - 2, -7 + 3)
    assert (real[1, 0], imaginary[1, 0]) == (2, -3)


def test_noise_update_is_arithmetic_shift():
    assert arithmetic.updated_noise(1000, 0) == 1000 + (-1000 >> 4) == 937
    assert arithmetic.updated_noise(0, 2 ** 32 - 1) == (2 ** 32 - 1) >> 4
    assert arithmetic.updated_noise(2 ** 32 - 1, 0) == 2 ** 32 - 1 - 2 ** 28
    assert arithmetic.block_threshold(2 ** 32 - 1, 255) == ((2 ** 32 - 1) * 255) >> 4
    assert arithmetic.block_threshold(1000, 0x18) == 1500
    assert arithmetic.block_threshold(1001, 0x01) == 62


def test_best_cell_ties():
    power = np.zeros((9, 5), dtype=np.int64)
    power[3, 4] = 100
    power[3, 1] = 100
    power[5, 0] = 100
    assert arithmetic.best_cell(power, 99) == (3, 1)
    assert arithmetic.best_cell(power, 100) is None


def make_field(value, bin_index, base=(40.0, 25.0), noise=0.0, seed=0, offset=0.0, sosf_amplitude=None):
    """SOSF and FI field of one superframe, with the coherent sum of its true cell"""
    amplitude = float(np.hypot(*base))
    signal = CarrierSignal(77, bin_index, amplitude=amplitude if sosf_amplitude is None else sosf_amplitude,
                           fi_amplitude=amplitude, phase=float(np.arctan2(base[1], base[0])), noise=noise,
                           offset=offset)
    signal.add(0, value)
    symbols = signal.symbols(720, np.random.default_rng(seed))
    coherent_real, coherent_imaginary, power = arithmetic.block_correlation(symbols[:279], 77, 10)

    # Half a bin off its centre a carrier lies between two bins, and either can be the best cell
    if abs(offset) < 0.5:
        assert arithmetic.best_cell(power, 0) == (0, bin_index)
    return symbols[270:], int(coherent_real[0, bin_index]), int(coherent_imaginary[0, bin_index])


@pytest.mark.parametrize("value", range(64))
def test_fi_round_trip(value):
    field, real, imaginary = make_field(value, 2)
    decoded, magnitude, transform = arithmetic.fi_decode(field, 2, real, imaginary)
    assert decoded == value
    assert transform.shape == (3, 32)
    assert np.count_nonzero(np.abs(transform[0]) > magnitude // 4) == 1


@pytest.mark.parametrize("bin_index", range(5))
def test_fi_round_trip_at_every_bin(bin_index):
    # Put the carrier up to 0.15 of a bin off the bin centre, at a random phase, in the noise of the cases
    rng = np.random.default_rng(40 + bin_index)
    for value in range(64):
        phase = rng.uniform(0, 2 * np.pi)
        offset = float(rng.uniform(-0.15, 0.15))
        field, real, imaginary = make_field(value, bin_index, base=(12 * np.cos(phase), 12 * np.sin(phase)),
                                            noise=12.0, seed=int(rng.integers(1 << 30)), offset=offset,
                                            sosf_amplitude=0.9 * 12)
        assert arithmetic.fi_decode(field, bin_index, real, imaginary)[0] == value, f"offset {offset:.3f}"


@pytest.mark.parametrize("offset", (-0.5, -0.4, -1 / 3, -0.25, 0.25, 1 / 3, 0.4, 0.5))
def test_fi_round_trip_between_bins(offset):
    # Without noise every value decodes at any offset up to half a bin from its bin, at every bin
    for bin_index in range(5):
        for value in range(0, 64, 3):
            phase = 0.37 * value + bin_index
            field, real, imaginary = make_field(value, bin_index, base=(40 * np.cos(phase), 40 * np.sin(phase)),
                                                offset=offset, seed=value)
            decoded, _, transform = arithmetic.fi_decode(field, bin_index, real, imaginary)
            assert decoded == value, f"bin {bin_index}, offset {offset:.3f}"

            # The hypothesis nearest the offset gives the largest magnitude
            nearest = min(arithmetic.FI_HYPOTHESES, key=lambda hypothesis: abs(offset - hypothesis / 3))
            assert np.abs(transform).max() == np.abs(transform[arithmetic.FI_HYPOTHESES.index(nearest)]).max()


def test_fi_residual_phase():
    # A holds the residual phase of the middle of the SOSF, so E[j] turns by 2 pi d (142 + 14 j) / 540
    for offset in (-0.5, 1 / 3, 0.5):
        field, real, imaginary = make_field(0, 2, base=(40.0, 0.0), offset=offset)
        turned = arithmetic.fi_turned_chips(*arithmetic.fi_chip_sums(field), 0)
        projected = arithmetic.fi_projected_chips(*turned, real, imaginary)
        phase = np.angle(projected[0] + 1j * projected[1])
        expected = 2 * np.pi * offset * (142 + 14 * np.arange(32)) / 540
        assert np.abs(np.angle(np.exp(1j * (phase - expected)))).max() < 0.01


def test_fi_ties_go_to_the_lower_row_then_the_earlier_hypothesis():
    transform = np.zeros((3, 32), dtype=np.int64)
    transform[0, 9] = 499
    transform[1, 4] = -500
    transform[2, 4] = 500
    assert arithmetic.fi_decision(transform) == (36, 500)
    transform[0, 2] = 500
    assert arithmetic.fi_decision(transform) == (2, 500)
    transform[2, 1] = -500
    assert arithmetic.fi_decision(transform) == (33, 500)
    assert arithmetic.fi_decision(np.zeros((3, 32), dtype=np.int64)) == (0, 0)


def test_fi_chips_are_consecutive():
    # A field that carries chip j alone, on symbols 14j to 14j + 13, gives chip sum j alone
    for chip in (0, 13, 31):
        symbols = np.zeros((450, 2), dtype=np.int64)
        signs = np.array(arithmetic.FI_SIGNS[14 * chip:14 * chip + 14])
        symbols[14 * chip:14 * chip + 14] = np.stack((3 * signs, -signs), axis=1)
        real, imaginary = arithmetic.fi_chip_sums(symbols)
        assert real[chip] == 42 and imaginary[chip] == -14
        assert np.count_nonzero(real) == 1 and np.count_nonzero(imaginary) == 1


def test_fi_turn_rounds_each_product():
    # Products -255 and 255 round to -1 and 1, products 19 and -19 to 0
    real, imaginary = arithmetic.fi_turned_chips(np.full(32, 1), np.full(32, -1), 1)
    assert (real[0], imaginary[0]) == (-1 + 0, 1 - 0)
    real, imaginary = arithmetic.fi_turned_chips(np.full(32, 100), np.zeros(32, dtype=np.int64), 0)
    assert np.array_equal(real, np.full(32, 100)) and not imaginary.any()
    assert arithmetic.fi_projected_chips(np.array([1, -1]), np.array([0, 0]), 4095, 0)[0].tolist() == [0, -1]
    assert arithmetic.fi_projected_chips(np.array([0, 0]), np.array([1, -1]), 4095, 0)[1].tolist() == [0, -1]
    assert arithmetic.fi_projected_chips(np.array([1, 0]), np.array([0, 0]), 0, 4096)[1].tolist() == [-1, 0]


def test_fi_residual_rounds_each_product():
    # Er gr = 2 x 218 and Ei gi = 3 x 134 round to 2 each; chip 19 has gr = -3, and 43 x -3 = -129 rounds to -1
    soft = arithmetic.fi_soft_chips(np.full(32, 2), np.full(32, 3))
    assert soft[:, 0].tolist() == [2, 0, 4]
    soft = arithmetic.fi_soft_chips(np.full(32, 43), np.zeros(32, dtype=np.int64))
    assert soft[:, 19].tolist() == [43, -1, -1]
    soft = arithmetic.fi_soft_chips(np.full(32, -43), np.zeros(32, dtype=np.int64))
    assert soft[:, 19].tolist() == [-43, 1, 1]


def fi_width_extremes():
    """Largest magnitudes of A, C', E and D over the corners of the segment and chip sum ranges, at every bin"""
    rotated = 0
    for real in (-5760, 5760):
        for imaginary in (-5760, 5760):
            for bin_index in range(5):
                y = arithmetic.rotate(np.full((1, 6), real), np.full((1, 6), imaginary), bin_index)
                rotated = max(rotated, float(np.hypot(y[0], y[1]).max()))
    coherent = 6 * rotated
    chip = 14 * 128
    turned = 0
    for frequency in range(-2, 3):
        for chip_real in (-chip, chip):
            for chip_imaginary in (-chip, chip):
                turned_real, turned_imaginary = arithmetic.fi_turned_chips(np.full(32, chip_real),
                                                                           np.full(32, chip_imaginary), frequency)
                turned = max(turned, float(np.hypot(turned_real, turned_imaginary).max()))

    # E is C' conj(A) >>> 12, and each D is E turned by a coefficient of at most 256 with two roundings
    projected = turned * coherent / 4096 + 1
    residual = max(float(np.hypot(*pair)) for pair in arithmetic.FI_RESIDUAL)
    soft = max(projected, projected * residual / 256 + 1)
    return coherent, turned, projected, soft


def test_fi_widths_at_full_scale():
    # Bound each part by the magnitudes over the corners of its inputs, then run full-scale fields through the decoder
    coherent, turned, projected, soft = fi_width_extremes()
    assert coherent < 2 ** 18 and turned < 2 ** 12 and turned * coherent < 2 ** 29
    assert projected < 2 ** 17 and soft < 2 ** 17 and 32 * soft < 2 ** 22
    assert projected * 256 + 128 < 2 ** 27
    for bin_index in range(5):
        for offset in (-0.5, 0.0, 0.5):
            for value in (0, 31, 32, 45, 63):
                field, real, imaginary = make_field(value, bin_index, base=(128.0, 128.0), offset=offset)
                assert np.hypot(real, imaginary) <= coherent
                chip_real, chip_imaginary = arithmetic.fi_chip_sums(field)
                assert arithmetic.fits(chip_real, 12) and arithmetic.fits(chip_imaginary, 12)
                turned_real, turned_imaginary = arithmetic.fi_turned_chips(chip_real, chip_imaginary, bin_index - 2)
                assert np.hypot(turned_real, turned_imaginary).max() <= turned
                projected_real, projected_imaginary = arithmetic.fi_projected_chips(turned_real, turned_imaginary,
                                                                                    real, imaginary)
                assert np.hypot(projected_real, projected_imaginary).max() <= projected
                values = arithmetic.fi_soft_chips(projected_real, projected_imaginary)
                assert np.abs(values).max() <= soft
                assert arithmetic.fi_decode(field, bin_index, real, imaginary)[0] == value


@pytest.mark.parametrize("bin_index", range(5))
def test_sosf_found_at_its_lane_and_bin(bin_index):
    rng = np.random.default_rng(bin_index)
    for lane in range(10):
        signal = CarrierSignal(200, bin_index, amplitude=14.0, fi_amplitude=0.0, phase=float(rng.uniform(0, 6.3)),
                               noise=10.0)
        signal.add(100 + lane)
        symbols = signal.symbols(500, rng)
        _, _, power = arithmetic.block_correlation(symbols[100:379], 200, 10)
        noise = 540 * 100
        assert arithmetic.best_cell(power, arithmetic.block_threshold(noise, 0xFF)) == (lane, bin_index)
