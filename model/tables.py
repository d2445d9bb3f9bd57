#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tables.py
# Pilot references, Gram table and register defaults
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

import soqpsk_tg
from fixed_point import round_away, sat, to_unsigned

DETECTOR_ID = 0x5354_4344
LAG_MIN = -15
LAG_MAX = 15
GRAM_WIDTH = 18

# Register defaults
LOOP_KP = 10
LOOP_KI = 1
TRELLIS_C0 = 0x4000
FIT_SEED = 20240

# Rail filter ahead of the combiner, symmetric over nine samples:
# y[n] = rnd(sum of FILTER_TAPS[k] * (z[n-4+k] + z[n+4-k]) for k < 4
#            + FILTER_TAPS[4] * z[n], FILTER_SHIFT).
# The taps minimize the noise and the interference left after the trellis
# (the other rail's terms the trellis does not hold, the nonlinear part of
# the SOQPSK-TG waveform, the same rail two bits away) at 10.5 dB of Eb/N0
# over gain phases of 0, 45 and 90 degrees, with the centre's gain at 1.0;
# model/detection_limits.py compares the outcome.
FILTER_TAPS = (-6, -1, 14, 24, 25)
FILTER_SHIFT = 6

# Differential integrator preset at block start: the change of the delay
# difference between the two pilots times 65,536 / 6,656 (= 315 / 32), over
# two since each delay takes half of it (section 4.5).
DIFFERENCE_SLOPE = 315
DIFFERENCE_SHIFT = 6


def pilot_reference(antenna):
    """Q1.7 reference, list of 256 (I, Q) integer pairs."""
    waveform = soqpsk_tg.pilot_waveform(antenna)
    return [(sat(round_away(128 * v.real), 8), sat(round_away(128 * v.imag), 8)) for v in waveform]


_REFERENCE_CACHE = {}


def references():
    if not _REFERENCE_CACHE:
        _REFERENCE_CACHE[0] = pilot_reference(0)
        _REFERENCE_CACHE[1] = pilot_reference(1)
    return _REFERENCE_CACHE[0], _REFERENCE_CACHE[1]


def gram_exact(lag):
    """Energies and cross term of the integer references at lag k = h1 - h0."""
    energy0 = int(sum(i * i + q * q for i, q in references()[0]))
    energy1 = int(sum(i * i + q * q for i, q in references()[1]))
    cross_re = 0
    cross_im = 0
    for m in range(256):
        if 0 <= m - lag < 256:
            ar, ai = references()[0][m]
            br, bi = references()[1][m - lag]
            cross_re += ar * br + ai * bi
            cross_im += ar * bi - ai * br
    return energy0, energy1, cross_re, cross_im


def gram_inverse_real(lag):
    """Unscaled K00, K11, K01 (floats): g = 128 * inverse(R) * c."""
    energy0, energy1, cross_re, cross_im = gram_exact(lag)
    determinant = energy0 * energy1 - (cross_re * cross_re + cross_im * cross_im)
    scale = 128.0 / determinant
    return energy1 * scale, energy0 * scale, cross_re * scale, cross_im * scale


def gram_shift():
    largest = max(max(abs(v) for v in gram_inverse_real(k)) for k in range(LAG_MIN, LAG_MAX + 1))
    limit = (1 << (GRAM_WIDTH - 1)) - 1
    shift = 0
    while largest * 2.0 ** (shift + 1) <= limit - 1:
        shift += 1
    return shift


_GRAM_CACHE = {}


def gram_table():
    """{lag: (K00, K11, K01_I, K01_Q)} and the shift S."""
    if not _GRAM_CACHE:
        shift = gram_shift()
        table = {}
        for lag in range(LAG_MIN, LAG_MAX + 1):
            table[lag] = tuple(round_away(v * 2.0 ** shift) for v in gram_inverse_real(lag))
        _GRAM_CACHE['table'] = table
        _GRAM_CACHE['shift'] = shift
    return _GRAM_CACHE['table'], _GRAM_CACHE['shift']


def fit_trellis_coefficients(bit_count=20000):
    """C0 and C1 of the trellis metric.

    C0 scales the observation and is fixed. C1 is C0 times the filtered
    pulse of the other rail one bit from its centre (least-squares fit of
    the quadrature part of the filtered waveform at in-phase bit centres,
    and the reverse, to the two neighbouring bits), relative to the filtered
    pulse at its centre.
    """
    rng = np.random.default_rng(FIT_SEED)
    bits = rng.integers(0, 2, bit_count)
    wave = soqpsk_tg.modulate(bits, np.arange(2 * bit_count, dtype=float))
    taps = np.array(FILTER_TAPS + FILTER_TAPS[-2::-1], dtype=float) / (1 << FILTER_SHIFT)
    filtered = np.convolve(wave, taps, mode='same')
    index = np.arange(16, bit_count - 16)
    centre = filtered[2 * index]
    own = np.where(index % 2 == 0, centre.real, centre.imag)
    other = np.where(index % 2 == 0, centre.imag, centre.real)
    x = 2 * bits - 1
    level = np.linalg.lstsq(x[index, None].astype(float), own, rcond=None)[0][0]
    neighbours = x[index - 1] + x[index + 1]
    beta = np.linalg.lstsq(neighbours[:, None].astype(float), other, rcond=None)[0][0]
    c1 = TRELLIS_C0 * beta / level
    return TRELLIS_C0, sat(round_away(c1), 16)


def difference_observations(bits, difference):
    """Noiseless trellis observations of both antennas at gains 1 and j, the
    paths interpolated difference / 2 samples either side of the pulses."""
    coded = soqpsk_tg.alamouti_bits(bits)
    times = np.arange(2 * len(bits), dtype=float)
    paths = (soqpsk_tg.modulate(bits, times) + 1j * soqpsk_tg.modulate(coded, times - difference),
             soqpsk_tg.modulate(bits, times + difference) + 1j * soqpsk_tg.modulate(coded, times))
    taps = np.array(FILTER_TAPS + FILTER_TAPS[-2::-1], dtype=float) / (1 << FILTER_SHIFT)
    filtered = [np.convolve(path, taps, mode='same') for path in paths]
    combined = np.zeros(len(times), dtype=complex)
    n = np.arange(0, len(times), 8)
    for i in (0, 2):
        combined[n + i] = filtered[0][n + i] + 1j * np.conj(filtered[1][n + 4 + i])
        combined[n + 4 + i] = filtered[0][n + 4 + i] - 1j * np.conj(filtered[1][n + i])
    index = np.arange(len(bits))
    centre = combined[2 * index]
    return np.where(index % 2 == 0, centre.real, centre.imag)


def fit_difference_slopes(bit_count=20000, difference=0.5):
    """DIFFERENCE_CHAIN and DIFFERENCE_CROSS (Q1.7) of the model's delay
    difference option.

    Least-squares fit of each bit's observation to the bits up to three away,
    at +-difference. The slopes per sample of the chain terms and of the
    terms between the chains are given relative to C1 / C0.
    """
    rng = np.random.default_rng(FIT_SEED)
    bits = rng.integers(0, 2, bit_count)
    x = 2 * bits - 1
    offsets = (-3, -2, -1, 0, 1, 2, 3)
    terms = []
    for sign in (1, -1):
        observed = difference_observations(bits, sign * difference)
        coefficients = {}
        for phase in range(4):
            index = np.arange(16 + phase, bit_count - 16, 4)
            neighbours = np.stack([x[index + k] for k in offsets], axis=1).astype(float)
            fit = np.linalg.lstsq(neighbours, observed[index], rcond=None)[0]
            coefficients.update({(phase, k): v for k, v in zip(offsets, fit)})
        chain = (coefficients[(0, -3)] - coefficients[(1, -1)] + coefficients[(2, -3)] - coefficients[(3, -1)]) / 4
        cross = (coefficients[(0, 3)] + coefficients[(3, -3)] - coefficients[(1, 1)] - coefficients[(2, -1)]) / 4
        terms.append((chain, cross))
    c0, c1 = fit_trellis_coefficients(bit_count)
    scale = 128 * c0 / c1 / (2 * difference)
    return tuple(round_away(scale * (terms[0][k] - terms[1][k])) for k in (0, 1))


def register_defaults():
    c0, c1 = fit_trellis_coefficients()
    return {'KP': LOOP_KP, 'KI': LOOP_KI, 'C0': c0, 'C1': c1}


def loop_gain_word(kp, ki):
    return (ki << 8) | kp


# ----------------------------------------------------------------------------
# SystemVerilog package
# ----------------------------------------------------------------------------

def write_package(path):
    ref0, ref1 = references()
    table, shift = gram_table()
    defaults = register_defaults()
    lines = []
    rule = '// ' + '-' * 76
    lines += [rule, '// detector_tables_pkg.sv',
              '// Detector tables, generated by model/tables.py', rule, '']
    lines += ['package detector_tables_pkg;', '']
    lines += ['  localparam logic [31:0] DETECTOR_ID      = 32\'h%04X_%04X;' % (DETECTOR_ID >> 16, DETECTOR_ID & 0xFFFF)]
    lines += ['  localparam int          GRAM_SHIFT       = %d;' % shift]
    lines += ['  localparam logic [11:0] LOOP_GAIN_RESET  = 12\'h%03X;' % loop_gain_word(defaults['KP'], defaults['KI'])]
    lines += ['  localparam logic [15:0] TRELLIS_C0_RESET = 16\'h%04X;' % to_unsigned(defaults['C0'], 16)]
    lines += ['  localparam logic [15:0] TRELLIS_C1_RESET = 16\'h%04X;' % to_unsigned(defaults['C1'], 16)]
    lines += ['']
    lines += ['  // Rail filter taps from the outer pair to the centre, y = rnd(sum, FILTER_SHIFT)']
    for k, tap in enumerate(FILTER_TAPS):
        lines += ['  localparam int          FILTER_TAP%d      = %d;' % (k, tap)]
    lines += ['  localparam int          FILTER_SHIFT     = %d;' % FILTER_SHIFT]
    lines += ['  // Differential integrator preset rnd(change * DIFFERENCE_SLOPE, DIFFERENCE_SHIFT)']
    lines += ['  localparam int          DIFFERENCE_SLOPE = %d;' % DIFFERENCE_SLOPE]
    lines += ['  localparam int          DIFFERENCE_SHIFT = %d;' % DIFFERENCE_SHIFT]
    lines += ['']

    lines += ['  // ' + '-' * 74, '  // Pilot references, {I, Q} in Q1.7', '  // ' + '-' * 74, '']
    lines += ['  function automatic logic [15:0] pilot_reference(input logic antenna, input logic [7:0] index);']
    lines += ['    logic [15:0] value;', '    case ({antenna, index})']
    for antenna, reference in ((0, ref0), (1, ref1)):
        for index, (i, q) in enumerate(reference):
            lines.append('      9\'h%03X: value = 16\'h%02X%02X;' % ((antenna << 8) | index, to_unsigned(i, 8), to_unsigned(q, 8)))
    lines += ['      default: value = 16\'h0000;', '    endcase', '    return value;', '  endfunction', '']

    lines += ['  // ' + '-' * 74, '  // Gram inverse by lag + 15, {K00, K11, K01_I, K01_Q}', '  // ' + '-' * 74, '']
    lines += ['  function automatic logic [71:0] gram_inverse(input logic [4:0] lag_index);']
    lines += ['    logic [71:0] value;', '    case (lag_index)']
    for lag in range(LAG_MIN, LAG_MAX + 1):
        k00, k11, k01_re, k01_im = table[lag]
        word = 0
        for value in (k00, k11, k01_re, k01_im):
            word = (word << GRAM_WIDTH) | to_unsigned(value, GRAM_WIDTH)
        lines.append('      5\'d%-2d: value = 72\'h%018X;  // lag %3d' % (lag - LAG_MIN, word, lag))
    lines += ['      default: value = 72\'h0;', '    endcase', '    return value;', '  endfunction', '']
    lines += ['endpackage', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


if __name__ == '__main__':
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), '..', 'rtl', 'detector_tables_pkg.sv')
    write_package(target)
    table, shift = gram_table()
    print('GRAM_SHIFT', shift, 'K range', min(min(v) for v in table.values()), max(max(v) for v in table.values()))
    print('defaults', register_defaults())
