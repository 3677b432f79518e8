"""Carrier waveforms and case stimulus"""

import math

import numpy as np

import arithmetic
from sfd_model import (ADDRESS_CARRIER_BASE, ADDRESS_DETECT, ADDRESS_ENABLE, CARRIER_SF_LENGTH,
                       CARRIER_SOSF_INDEX, Access, Stimulus)

AXI_SPACING = 8


def fi_field_signs(value):
    """Sign (+1 or -1) of each of the 448 chip-carrying FI symbols"""
    row = value % 32
    sign = value // 32
    chips = [arithmetic.parity(row & chip) ^ sign for chip in range(arithmetic.FI_CHIPS)]

    # Repeat chip j on the 14 consecutive symbols 14j to 14j + 13
    return [1 - 2 * (chips[n // arithmetic.FI_REPEATS] ^ arithmetic.FI_SCRAMBLING[n])
            for n in range(arithmetic.FI_CHIP_SYMBOLS)]


class Superframe:
    """One SOSF and its FI field in a carrier's symbol stream"""

    def __init__(self, position, fi_value=None, amplitude=None, sosf=True):
        self.position = position
        self.fi_value = fi_value
        self.amplitude = amplitude
        self.sosf = sosf


class CarrierSignal:
    """Symbols of one carrier: noise with superframes at a frequency bin, off its centre by a fraction of a bin"""

    def __init__(self, sosf_index, bin_index, amplitude=48.0, fi_amplitude=None, phase=0.0, noise=5.0, offset=0.0):
        self.sosf_index = sosf_index
        self.bin_index = bin_index
        self.offset = offset
        self.amplitude = amplitude
        self.fi_amplitude = amplitude * 0.5 if fi_amplitude is None else fi_amplitude
        self.phase = phase
        self.noise = noise
        self.superframes = []

    def add(self, position, fi_value=None, amplitude=None, sosf=True):
        self.superframes.append(Superframe(position, fi_value, amplitude, sosf))

    def periodic(self, first, sf_length, count, fi_values=None, skip=()):
        """Superframes at first + n * sf_length; those in skip have no SOSF"""
        for n in range(count):
            fi_value = None if fi_values is None else fi_values[n % len(fi_values)]
            self.add(first + n * sf_length, fi_value, sosf=n not in skip)

    def symbols(self, count, rng):
        """(count, 2) array of I and Q, 8-bit"""
        values = rng.normal(0.0, self.noise, size=(count, 2))
        frequency = (self.bin_index - 2 + self.offset) / 540.0
        signs = arithmetic.reference_signs(self.sosf_index)
        for superframe in self.superframes:
            amplitude = self.amplitude if superframe.amplitude is None else superframe.amplitude
            start = superframe.position
            if start >= count:
                continue
            if superframe.sosf:
                self._add_tone(values, start, signs * amplitude, frequency)
            if superframe.fi_value is not None:
                fi_signs = np.array(fi_field_signs(superframe.fi_value), dtype=np.float64)
                scale = self.fi_amplitude * amplitude / self.amplitude
                self._add_tone(values, start + arithmetic.SOSF_LENGTH, fi_signs * scale, frequency)
        return np.clip(np.rint(values), -128, 127).astype(np.int64)

    def _add_tone(self, values, start, weights, frequency):
        stop = min(start + len(weights), len(values))
        if stop <= start:
            return
        index = np.arange(start, stop)
        angle = 2 * math.pi * frequency * index + self.phase
        weights = weights[:stop - start]
        values[start:stop, 0] += weights * np.cos(angle)
        values[start:stop, 1] += weights * np.sin(angle)


class CaseBuilder:
    """Stimulus and AXI accesses of one case"""

    def __init__(self, name, length):
        self.name = name
        self.length = length
        self.stimulus = Stimulus.idle(length)
        self.accesses = []
        self.busy = np.zeros(length, dtype=bool)
        self.expected = {}
        self.sent_values = {}
        self.clean_until = length
        self.tuning = ""
        self.restarts = []
        self.pulses = []
        self.event = None
        self.scan_event = None

    # Drive the resets and the receiver
    def reset_core(self, start, stop):
        self.stimulus.rst_n[start:stop] = 0

    def reset_axi(self, start, stop):
        self.stimulus.axi_rst_n[start:stop] = 0

    def ready_low(self, start, stop):
        self.stimulus.ready[start:stop] = 0

    def scan_mode(self, start, stop):
        self.stimulus.scan_mode[start:stop] = 1

    # Add AXI accesses, each returning the next free start cycle
    def write(self, cycle, address, data, strobes=0xF, note=""):
        cycle += cycle % 2
        self._check_spacing(cycle)
        self.accesses.append(Access(cycle, True, address, data & 0xFFFFFFFF, strobes, note=note))
        return cycle + AXI_SPACING

    def read(self, cycle, address, note=""):
        cycle += cycle % 2
        self._check_spacing(cycle)
        self.accesses.append(Access(cycle, False, address, 0, 0, note=note))
        return cycle + AXI_SPACING

    def _check_spacing(self, cycle):
        for access in self.accesses:
            assert abs(access.start - cycle) >= AXI_SPACING, f"{self.name}: access at {cycle} too close"

    def configure(self, cycle, carriers, enable, detect=None):
        """Write SOSF_INDEX and SF_LENGTH of each carrier, DETECT, then ENABLE"""
        for carrier, (sosf_index, sf_length) in sorted(carriers.items()):
            cycle = self.write(cycle, ADDRESS_CARRIER_BASE + 16 * carrier + CARRIER_SOSF_INDEX, sosf_index)
            cycle = self.write(cycle, ADDRESS_CARRIER_BASE + 16 * carrier + CARRIER_SF_LENGTH, sf_length)
        if detect is not None:
            cycle = self.write(cycle, ADDRESS_DETECT, detect)
        return self.write(cycle, ADDRESS_ENABLE, enable)

    # Offer symbols
    def play(self, carrier, symbols, cycles):
        cycles = np.asarray(cycles)
        count = min(len(symbols), int(np.searchsorted(cycles, self.length)))
        cycles = cycles[:count]
        assert not self.busy[cycles].any(), f"{self.name}: two symbols in one cycle"
        self.busy[cycles] = True
        self.stimulus.valid[cycles] = 1
        self.stimulus.tag[cycles] = carrier
        self.stimulus.sym_i[cycles] = symbols[:count, 0]
        self.stimulus.sym_q[cycles] = symbols[:count, 1]
        return count

    def restart(self, cycle, carriers):
        """Note that the carriers number their symbols from 0 again with the first symbol accepted in cycle"""
        self.restarts.append((cycle, tuple(carriers)))

    def symbol_number(self, carrier, position, cycle):
        """The number that the design gives to symbol position of a carrier's stream, in a given cycle"""
        offset = 0
        for restart, carriers in self.restarts:
            if restart <= cycle and carrier in carriers:
                offered = (self.stimulus.valid[:restart] == 1) & (self.stimulus.tag[:restart] == carrier)
                offset = int(np.count_nonzero(offered))
        return position - offset

    def check_symbol_rate(self):
        """At most 16 symbols of a carrier in any 64 cycles"""
        for carrier in range(8):
            offered = ((self.stimulus.valid == 1) & (self.stimulus.tag == carrier)).astype(np.int64)
            total = np.concatenate(([0], np.cumsum(offered)))
            windows = total[64:] - total[:-64]
            assert windows.max(initial=0) <= 16, f"{self.name}: carrier {carrier} too fast"


def regular_cycles(start, period, count, jitter=0, rng=None):
    """Symbol cycles start, start + period, ... with an optional jitter of up to +-jitter cycles"""
    cycles = start + period * np.arange(count)
    if jitter:
        cycles = cycles + rng.integers(-jitter, jitter + 1, size=count)
    return cycles
