"""Correlation and format indicator arithmetic"""

import argparse
import math

import numpy as np

SOSF_LENGTH = 270
SEGMENT_LENGTH = 45
SEGMENTS = 6
FI_FIELD_LENGTH = 450
FI_CHIP_SYMBOLS = 448
FI_CHIPS = 32
FI_REPEATS = 14
BINS = 5
POWER_MAX = (1 << 32) - 1

# Rotation coefficients (cr, ci) by |b| and segment, as tabled in the specification
ROTATION = {
    1: ((248, -65), (182, -180), (68, -247), (-65, -248), (-180, -182), (-247, -68)),
    2: ((223, -125), (3, -256), (-220, -131), (-223, 125), (-3, 256), (220, 131)),
}

def round_product(value):
    """R(v) = (v + 128) >> 8, arithmetic shift"""
    return (value + 128) >> 8


def parity(value):
    return bin(value).count("1") & 1


def fits(values, bits):
    """True when every value is a signed number of the given width"""
    limit = 1 << (bits - 1)
    values = np.asarray(values)
    return bool(np.all(values >= -limit) and np.all(values < limit))


def rotation_from_formula(magnitude, segment):
    angle = 2 * math.pi * magnitude * (SEGMENT_LENGTH * segment + 22) / 540
    return (round_half_away(256 * math.cos(angle)), round_half_away(-256 * math.sin(angle)))


def fi_turn(frequency, chip):
    """k(b, j): the carrier turn of FI chip j at bin frequency b since the coherent sum, 1.0 = 256"""
    # Reduce the angle to whole 1/1080 cycles from -540 to 539 first, so that k(-b, j) is the exact conjugate
    steps = (frequency * (553 + 28 * chip) + 540) % 1080 - 540
    angle = 2 * math.pi * steps / 1080
    return (round_half_away(256 * math.cos(angle)), round_half_away(256 * math.sin(angle)))


def fi_residual(chip):
    """The residual turn of FI chip j at one third of a bin since the coherent sum, 1.0 = 256"""
    angle = 2 * math.pi * (142 + 14 * chip) / 1620
    return (round_half_away(256 * math.cos(angle)), round_half_away(256 * math.sin(angle)))


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Scrambling codes
def _sosf_scrambling():
    code = [1] * 9
    for n in range(9, SOSF_LENGTH):
        code.append(code[n - 9] ^ code[n - 5])
    return code


def _fi_scrambling():
    code = [1] * 11
    for n in range(11, FI_CHIP_SYMBOLS):
        code.append(code[n - 11] ^ code[n - 9])
    return code


SOSF_SCRAMBLING = _sosf_scrambling()
FI_SCRAMBLING = _fi_scrambling()
FI_SIGNS = 1 - 2 * np.array(FI_SCRAMBLING, dtype=np.int64)
FI_TURN = {frequency: tuple(fi_turn(frequency, chip) for chip in range(FI_CHIPS)) for frequency in range(-2, 3)}
FI_TURN_REAL = {frequency: np.array([k[0] for k in turns], dtype=np.int64) for frequency, turns in FI_TURN.items()}
FI_TURN_IMAGINARY = {frequency: np.array([k[1] for k in turns], dtype=np.int64)
                     for frequency, turns in FI_TURN.items()}
FI_RESIDUAL = tuple(fi_residual(chip) for chip in range(FI_CHIPS))
FI_RESIDUAL_REAL = np.array([k[0] for k in FI_RESIDUAL], dtype=np.int64)
FI_RESIDUAL_IMAGINARY = np.array([k[1] for k in FI_RESIDUAL], dtype=np.int64)
# Frequency hypotheses in their tie order: the bin centre, then one third of a bin below and above it
FI_HYPOTHESES = (0, -1, 1)
HADAMARD = np.array([[1 - 2 * parity(row & chip) for chip in range(FI_CHIPS)] for row in range(FI_CHIPS)],
                    dtype=np.int64)

_reference_cache = {}


def reference_bits(sosf_index):
    """The 270 reference bits of an SOSF index"""
    bits = _reference_cache.get(sosf_index)
    if bits is None:
        bits = [parity(sosf_index & (n % 256)) ^ SOSF_SCRAMBLING[n] for n in range(SOSF_LENGTH)]
        _reference_cache[sosf_index] = bits
    return bits


def reference_signs(sosf_index):
    return 1 - 2 * np.array(reference_bits(sosf_index), dtype=np.int64)


# Coefficient arrays by bin index, one row per segment
def _bin_coefficients():
    real = np.zeros((BINS, SEGMENTS), dtype=np.int64)
    imaginary = np.zeros((BINS, SEGMENTS), dtype=np.int64)
    for index in range(BINS):
        frequency = index - 2
        if frequency == 0:
            continue
        for segment in range(SEGMENTS):
            real[index, segment], imaginary[index, segment] = ROTATION[abs(frequency)][segment]
    return real, imaginary


COEFFICIENT_REAL, COEFFICIENT_IMAGINARY = _bin_coefficients()


def segment_sums(symbols, sosf_index, lanes):
    """S[k][m] for symbols p .. p+lanes+268, given as an (n, 2) array of I and Q"""
    signs = reference_signs(sosf_index)
    index = np.arange(lanes)[:, None] + np.arange(SOSF_LENGTH)[None, :]
    real = (symbols[index, 0] * signs).reshape(lanes, SEGMENTS, SEGMENT_LENGTH).sum(axis=2)
    imaginary = (symbols[index, 1] * signs).reshape(lanes, SEGMENTS, SEGMENT_LENGTH).sum(axis=2)
    return real, imaginary


def rotate(real, imaginary, bin_index):
    """Rotated segment sums y of one bin, arrays of (lanes, segments)"""
    frequency = bin_index - 2
    if frequency == 0:
        return real.copy(), imaginary.copy()
    cr = COEFFICIENT_REAL[bin_index]
    ci = COEFFICIENT_IMAGINARY[bin_index]
    prr = round_product(real * cr)
    pii = round_product(imaginary * ci)
    pri = round_product(real * ci)
    pir = round_product(imaginary * cr)
    if frequency > 0:
        return prr - pii, pri + pir
    return prr + pii, pir - pri


def power(real, imaginary):
    """Squared magnitude, saturated at 32 bits"""
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    return np.minimum(real * real + imaginary * imaginary, POWER_MAX)


def block_correlation(symbols, sosf_index, lanes):
    """Coherent sums A and powers P, each (lanes, bins)"""
    symbols = np.asarray(symbols, dtype=np.int64)
    sum_real, sum_imaginary = segment_sums(symbols, sosf_index, lanes)
    assert fits(sum_real, 14) and fits(sum_imaginary, 14)
    coherent_real = np.zeros((lanes, BINS), dtype=np.int64)
    coherent_imaginary = np.zeros((lanes, BINS), dtype=np.int64)
    for bin_index in range(BINS):
        rotated_real, rotated_imaginary = rotate(sum_real, sum_imaginary, bin_index)
        assert fits(rotated_real, 16) and fits(rotated_imaginary, 16)
        coherent_real[:, bin_index] = rotated_real.sum(axis=1)
        coherent_imaginary[:, bin_index] = rotated_imaginary.sum(axis=1)
    assert fits(coherent_real, 19) and fits(coherent_imaginary, 19)
    return coherent_real, coherent_imaginary, power(coherent_real, coherent_imaginary)


def noise_sample(power):
    return int(power[0:8, 2].sum()) >> 3


def block_threshold(noise, threshold_field):
    return (noise * threshold_field) >> 4


def updated_noise(noise, sample):
    """noise + ((sample - noise) >>> 4) on a 33-bit signed difference"""
    return noise + ((sample - noise) >> 4)


def best_cell(power, threshold):
    """(lane, bin) of the hit with the largest power, or None"""
    masked = np.where(power > threshold, power, -1)
    flat = int(np.argmax(masked))
    if masked.flat[flat] < 0:
        return None
    return divmod(flat, BINS)


def fi_chip_sums(symbols):
    """C[j] for the FI field symbols q+270 .. q+717, an (n >= 448, 2) array"""
    symbols = np.asarray(symbols, dtype=np.int64)[:FI_CHIP_SYMBOLS]
    real = (symbols[:, 0] * FI_SIGNS).reshape(FI_CHIPS, FI_REPEATS).sum(axis=1)
    imaginary = (symbols[:, 1] * FI_SIGNS).reshape(FI_CHIPS, FI_REPEATS).sum(axis=1)
    return real, imaginary


def fi_turned_chips(chip_real, chip_imaginary, frequency):
    """C'[j]: each chip sum turned back by k(b, j), products rounded before they are combined"""
    kr = FI_TURN_REAL[frequency]
    ki = FI_TURN_IMAGINARY[frequency]
    real = round_product(chip_real * kr) + round_product(chip_imaginary * ki)
    imaginary = round_product(chip_imaginary * kr) - round_product(chip_real * ki)
    return real, imaginary


def fi_projected_chips(turned_real, turned_imaginary, coherent_real, coherent_imaginary):
    """E[j] = C'[j] conj(A) >>> 12: Er = (C'r Ar + C'i Ai) >>> 12, Ei = (C'i Ar - C'r Ai) >>> 12"""
    real = (turned_real * coherent_real + turned_imaginary * coherent_imaginary) >> 12
    imaginary = (turned_imaginary * coherent_real - turned_real * coherent_imaginary) >> 12
    return real, imaginary


def fi_soft_chips(projected_real, projected_imaginary):
    """D_h[j] for the hypotheses in FI_HYPOTHESES: Er, then R(Er gr) - R(Ei gi) and R(Er gr) + R(Ei gi)"""
    first = round_product(projected_real * FI_RESIDUAL_REAL)
    second = round_product(projected_imaginary * FI_RESIDUAL_IMAGINARY)
    return np.stack((np.asarray(projected_real, dtype=np.int64), first - second, first + second))


def fi_decode(symbols, bin_index, coherent_real, coherent_imaginary):
    """(value, magnitude, H) of an FI field, H holding one row of 32 per hypothesis"""
    chip_real, chip_imaginary = fi_chip_sums(symbols)
    assert fits(chip_real, 12) and fits(chip_imaginary, 12)
    turned_real, turned_imaginary = fi_turned_chips(chip_real, chip_imaginary, bin_index - 2)
    assert fits(turned_real, 13) and fits(turned_imaginary, 13)
    projected_real, projected_imaginary = fi_projected_chips(turned_real, turned_imaginary, coherent_real,
                                                             coherent_imaginary)
    assert fits(projected_real, 18) and fits(projected_imaginary, 18)
    soft = fi_soft_chips(projected_real, projected_imaginary)
    assert fits(soft, 18)
    transform = soft @ HADAMARD.T
    assert fits(transform, 23)
    value, magnitude = fi_decision(transform)
    return value, magnitude, transform


def fi_decision(transform):
    """(value, magnitude) of the largest |H_h[r]|, ties to the lower row and then to the earlier hypothesis"""
    magnitudes = np.abs(transform)
    row, hypothesis = divmod(int(np.argmax(magnitudes.T)), len(FI_HYPOTHESES))
    sign = 1 if transform[hypothesis, row] < 0 else 0
    return sign * 32 + row, int(magnitudes[hypothesis, row])


def constant_function(name, entries):
    """A SystemVerilog function that returns the 20-bit pair (real, imaginary) of each entry of a full table"""
    bits = (len(entries) - 1).bit_length()
    lines = [f"    function automatic logic [19:0] {name}(input logic [{bits - 1}:0] entry);",
             "        case (entry)"]
    for index, pair in enumerate(entries):
        values = ", ".join(f"{'-' if value < 0 else ''}10'sd{abs(value)}" for value in pair)
        lines.append(f"            {bits}'d{index}: {name} = {{{values}}};")
    lines += ["        endcase", "    endfunction"]
    return lines


def fi_turn_table():
    """k(b, j) for b = 1 and 2 and g(j) as the despreader's SystemVerilog functions"""
    lines = ["    // generated by model/arithmetic.py --fi-table, do not edit",
             "    // Chip turn k(b, j) for |b| = 1 (entries 0 to 31) and |b| = 2 (entries 32 to 63), real part first"]
    lines += constant_function("turn", FI_TURN[1] + FI_TURN[2])
    lines += ["", "    // Residual turn g(j) at one third of a bin, real part first"]
    lines += constant_function("residual", FI_RESIDUAL)
    lines.append("    // end of generated functions")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the constants of the correlation arithmetic")
    parser.add_argument("--fi-table", action="store_true", help="print k(b, j) for b = 1 and 2 as SystemVerilog")
    arguments = parser.parse_args()
    if not arguments.fi_table:
        parser.error("nothing to print (use --fi-table)")
    print(fi_turn_table())


if __name__ == "__main__":
    main()
