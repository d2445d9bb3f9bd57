#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loss_budget.py
# Parts of the detector's loss against coherent OQPSK
# ----------------------------------------------------------------------------
#
# Floating-point figures on a noiseless SOQPSK-TG waveform with exact gains
# and timing, for the observation of detector 1.1 (one sample a bit, no
# filter) and of 1.2 (rail filter). Each observation is split by least
# squares into the bit's own level, the terms the trellis holds and the
# rest, and the rest is treated as a second noise. Usage:
#
#   model/loss_budget.py

import math
import sys

import numpy as np

import soqpsk_tg
import tables

SEED = 4111
BITS = 24000
EBN0_DB = 10.5
PHASES = (0, 45, 90)
TARGET = 1e-4


def waveforms():
    rng = np.random.default_rng(SEED)
    bits = rng.integers(0, 2, BITS)
    times = np.arange(2 * BITS, dtype=float)
    return bits, soqpsk_tg.modulate(bits, times), soqpsk_tg.modulate(soqpsk_tg.alamouti_bits(bits), times)


def rail_pulse(bits, wave):
    """Linear rail pulse at offsets -3..3 samples, least squares."""
    x = 2 * bits - 1
    rows = []
    values = []
    for n in range(64, 2 * BITS - 64):
        row = [x[(n - d) // 2] if (n - d) % 4 == 0 else 0 for d in range(-3, 4)]
        rows.append(row)
        values.append(wave[n].real)
    return np.linalg.lstsq(np.array(rows, dtype=float), np.array(values), rcond=None)[0]


def observations(taps, phase, s0, s1):
    g0 = 1 / math.sqrt(2)
    g1 = np.exp(1j * math.radians(phase)) / math.sqrt(2)
    received = g0 * s0 + g1 * s1
    filtered = np.convolve(received, taps, mode='same')
    blocks = filtered.reshape(-1, 8)
    combined = np.empty_like(blocks)
    combined[:, :4] = np.conj(g0) * blocks[:, :4] + g1 * np.conj(blocks[:, 4:])
    combined[:, 4:] = np.conj(g0) * blocks[:, 4:] - g1 * np.conj(blocks[:, :4])
    combined = combined.reshape(-1)
    index = np.arange(BITS)
    return np.where(index % 2 == 0, combined[0::2].real, combined[0::2].imag)


def split(observed, bits, held):
    """Own level and rms of what the trellis does not hold, per unit level."""
    x = 2 * bits - 1
    index = np.arange(64, BITS - 64)
    position = index % 4
    columns = [x[index]]
    if held == 'chain':
        predecessor = np.where(position % 2 == 0, index - 3, index - 1)
        successor = np.where(position % 2 == 0, index + 1, index + 3)
        sign = np.where(position < 2, 1.0, -1.0)
        columns.append(sign * (x[predecessor] + x[successor]))
    elif held == 'older':
        columns.append(x[index - 2])
    design = np.stack(columns, 1).astype(float)
    solution = np.linalg.lstsq(design, observed[index], rcond=None)[0]
    rest = observed[index] - design @ solution
    return solution[0], rest * x[index] / solution[0]


def error_rate(rest, noise):
    """Mean of Q((1 + r) / noise) over the observed rests r."""
    return float(np.mean([0.5 * math.erfc((1 + r) / noise / math.sqrt(2)) for r in rest]))


def crossing(rest, level, taps):
    """Eb/N0 (dB) at which the rate with the rest as extra noise is TARGET."""
    low, high = 4.0, 16.0
    for _ in range(40):
        middle = (low + high) / 2
        noise = math.sqrt(np.sum(taps ** 2) / 10 ** (middle / 10)) / level
        if error_rate(rest, noise) > TARGET:
            low = middle
        else:
            high = middle
    return (low + high) / 2 if high < 16.0 else None


def main():
    bits, s0, s1 = waveforms()
    pulse = rail_pulse(bits, s0)
    matched = float(np.sum(pulse ** 2))
    taps12 = np.array(tables.FILTER_TAPS + tables.FILTER_TAPS[-2::-1], dtype=float) / (1 << tables.FILTER_SHIFT)
    designs = (('1.1, one sample a bit', np.array([1.0]), 'older'),
               ('1.2, nine-tap rail filter', taps12, 'chain'))
    low, high = 0.0, 20.0
    for _ in range(60):
        middle = (low + high) / 2
        if 0.5 * math.erfc(math.sqrt(10 ** (middle / 10))) > TARGET:
            low = middle
        else:
            high = middle
    oqpsk = (low + high) / 2
    print('# Written by model/loss_budget.py')
    print('Rail pulse at -3..3 samples: %s' % ' '.join('%.3f' % v for v in pulse))
    print('Coherent OQPSK reaches %.0e at %.2f dB' % (TARGET, oqpsk))
    print('')
    print('%-28s %-10s %-12s %-12s %-12s' % ('observation', 'energy dB', 'phase', 'rest rms', 'Eb/N0 dB'))
    for name, taps, held in designs:
        response = np.convolve(pulse, taps)
        centre = len(response) // 2
        energy = 10 * math.log10(matched * np.sum(taps ** 2) / response[centre] ** 2)
        for phase in PHASES:
            level, rest = split(observations(taps, phase, s0, s1), bits, held)
            value = crossing(rest, level, taps)
            print('%-28s %-10.2f %-12d %-12.3f %-12s' % (name, energy, phase, np.std(rest),
                                                         '%.2f' % value if value is not None else 'above 16'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
