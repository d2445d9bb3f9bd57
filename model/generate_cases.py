#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py
# Writes the detector test cases under tests/cases
# ----------------------------------------------------------------------------

import argparse
import os
import time

import numpy as np

import channel
import soqpsk_tg
import stc_model
import tables

FRAME = soqpsk_tg.FRAME_SAMPLES

# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

# first: sample at which frame 0 starts for zero delay. marks: samples with
# smp_sof. delay: (sample, delay) knots common to both antennas, linear in
# between, two knots one sample apart make a step. Unless a case sets them,
# the gain phase of antenna 1 against antenna 0 is drawn within 20 degrees
# and its delay within half a sample of antenna 0's. phase: gain phase of
# antenna 1 against antenna 0 in degrees. magnitudes: gain magnitudes of
# antennas 0 and 1. offset: extra delay of antenna 1 in samples. skew: extra
# delay of antenna 1 per frame. noise: standard deviation of each noise
# component, NOISE_SIGMA if absent. scale: factor on both gain magnitudes.
# settings: register values written before the stream, which go to
# settings.hex. change: register values written during the first block,
# which apply from the second block on and go to change.hex.
CASES = {
    'workload': {
        'seed': 101, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
    },
    'mark_late': {
        'seed': 102, 'first': 0, 'total': 20600,
        'marks': [0, 6656, 13332, 19988],
        'delay': [(0, 0.0), (13200, 0.0), (13201, 20.0)],
    },
    'mark_early': {
        'seed': 103, 'first': 0, 'total': 20560,
        'marks': [0, 6656, 13292, 19948],
        'delay': [(0, 0.0), (13200, 0.0), (13201, -20.0)],
    },
    'mark_extra': {
        'seed': 104, 'first': 0, 'total': 20600,
        'marks': [0, 6656, 10656, 13312, 19968],
        'delay': [(0, 0.0)],
    },
    'mark_missing': {
        'seed': 105, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 20100],
        'delay': [(0, 0.0)],
    },
    'mark_odd': {
        'seed': 106, 'first': 1, 'total': 20513,
        'marks': [1, 6657, 13313, 19969],
        'delay': [(0, 0.0)],
    },
    'frame_6655_6657': {
        'seed': 107, 'first': 0, 'total': 20512,
        'marks': [0, 6655, 13312, 19968],
        'delay': [(0, 0.0), (6656, -1.0), (13312, 0.0)],
    },
    'drift': {
        'seed': 108, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, -3.0), (19968, 6.0), (20512, 6.25)],
        'skew': 0.1,
    },
    'mark_after_reset': {
        'seed': 109, 'first': 5, 'total': 20517,
        'marks': [5, 6661, 13317, 19973],
        'delay': [(0, 0.0)],
    },
    'bounds_normal': {
        'seed': 201, 'first': 0, 'total': 20512,
        'marks': [0, 6648, 13312, 19968],
        'delay': [(0, 0.0), (6600, 0.0), (6601, -8.0), (13250, -8.0), (13251, 0.0)],
    },
    'bounds_short': {
        'seed': 202, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13303, 19959],
        'delay': [(0, 0.0), (13250, 0.0), (13251, -9.0)],
    },
    'bounds_expiry': {
        'seed': 203, 'first': 0, 'total': 20530,
        'marks': [0, 6656, 13321, 19977],
        'delay': [(0, 0.0), (13250, 0.0), (13251, 9.0)],
    },
    'low_snr': {
        'seed': 110, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'noise': 0.4,
    },
    'drift_fast': {
        'seed': 111, 'first': 260, 'total': 20772,
        'marks': [260, 6916, 13572, 20228],
        'delay': [(0, 5.0), (6916, -6.0), (13572, 5.0), (20228, -6.0), (20772, -5.1)],
        'skew': 0.15,
        'noise': 0.16,
    },
    'wrap_high': {
        'seed': 114, 'first': 6908, 'total': 20676,
        'marks': [6908, 13564, 20220],
        'delay': [(0, 6.0)],
    },
    'mark_abort': {
        'seed': 116, 'first': 0, 'total': 20600,
        'marks': [0, 6656, 6822, 13478, 20134],
        'delay': [(0, 0.0), (6650, 0.0), (6651, 166.0)],
    },
    'strong_signal': {
        'seed': 112, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'scale': 3.5,
    },
    'loop_settings': {
        'seed': 113, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, -2.0), (20512, 2.0)],
        'noise': 0.1,
        'settings': {'KP': 12, 'KI': 3, 'C0': 0x7000, 'C1': 0x2000},
    },
    'gain_change': {
        'seed': 117, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, -2.0), (20512, 2.0)],
        'skew': 0.1,
        'noise': 0.3,
        'change': {'KP': 11, 'KI': 3, 'C0': 0x7000, 'C1': 0x1000},
    },
    'phase_90': {
        'seed': 118, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'phase': 90.0,
    },
    'phase_135': {
        'seed': 119, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'phase': 135.0,
    },
    'ratio_2_1': {
        'seed': 120, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'phase': 45.0,
        'magnitudes': (0.44, 0.22),
    },
    'antenna_alone': {
        'seed': 121, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'magnitudes': (0.0, 0.45),
    },
    'metric_range': {
        'seed': 123, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'phase': 90.0,
        'scale': 2.5,
        'noise': 0.3,
        'settings': {'KP': 10, 'KI': 1, 'C0': 0x7FFF, 'C1': 0x7FFF},
    },
    'noise_floor': {
        'seed': 124, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, -1.0), (20512, 1.5)],
        'phase': 45.0,
        'noise': 0.7,
    },
    'skew_90': {
        'seed': 122, 'first': 0, 'total': 20512,
        'marks': [0, 6656, 13312, 19968],
        'delay': [(0, 0.0)],
        'phase': 90.0,
        'offset': 1.0,
    },
    'stream_end_0': {
        'seed': 125, 'first': 40, 'total': 13768,
        'marks': [40, 6696],
        'delay': [(0, 0.0)],
    },
    'stream_end_15': {
        'seed': 126, 'first': 97, 'total': 13840,
        'marks': [97, 6753],
        'delay': [(0, 0.0)],
    },
}

NOISE_SIGMA = 0.05
BLOCK_BYTES = stc_model.BLOCK_BITS // 8


def interpolated(knots, offset=0.0, rate=0.0):
    times = np.array([k[0] for k in knots], dtype=float)
    values = np.array([k[1] for k in knots], dtype=float)
    return lambda index: np.interp(index, times, values) + offset + rate * np.asarray(index, dtype=float) / FRAME


def build_case(name, relative_phase=None, noise_sigma=None):
    """Received samples, marks and the transmitted data frames of one case.

    relative_phase (radians) and noise_sigma, when given, replace the case's
    phase of antenna 1 against antenna 0 and its noise; every random draw is
    made as without them.
    """
    case = CASES[name]
    rng = np.random.default_rng(case['seed'])
    frame_count = (case['total'] - case['first']) // FRAME + 1
    frames, stream0, stream1 = channel.transmit(frame_count, rng, tail_frames=1)

    # Channel
    magnitude0 = rng.uniform(0.34, 0.40) * case.get('scale', 1.0)
    magnitude1 = rng.uniform(0.30, 0.36) * case.get('scale', 1.0)
    phase0 = rng.uniform(-np.pi, np.pi)
    relative = rng.uniform(-0.35, 0.35)
    if relative_phase is not None:
        relative = relative_phase
    elif 'phase' in case:
        relative = np.radians(case['phase'])
    rotation = rng.uniform(-0.2, 0.2)
    fade = rng.uniform(-0.05, 0.05)
    offset0 = rng.uniform(-0.4, 0.4)
    offset1 = offset0 + rng.uniform(-0.5, 0.5)
    if 'magnitudes' in case:
        magnitude0, magnitude1 = case['magnitudes']
    if 'offset' in case:
        offset1 = offset0 + case['offset']

    def gain(magnitude, phase):
        return lambda index: magnitude * (1.0 + fade * np.asarray(index) / FRAME) * np.exp(1j * (phase + rotation * np.asarray(index) / FRAME))

    gains = (gain(magnitude0, phase0), gain(magnitude1, phase0 + relative))
    delays = (interpolated(case['delay'], offset0), interpolated(case['delay'], offset1, rate=case.get('skew', 0.0)))
    noise = case.get('noise', NOISE_SIGMA) if noise_sigma is None else noise_sigma
    samples = channel.receive((stream0, stream1), case['first'], case['total'], gains, delays, noise, rng)
    return samples, set(case['marks']), frames


def model_inputs():
    table, shift = tables.gram_table()
    return tables.references(), table, shift, tables.register_defaults()


def changed_after_first_block(before, after):
    """Outputs of a stream whose registers are rewritten during its first block."""
    if before['estimates'] != after['estimates'] or before['counters'] != after['counters']:
        raise ValueError('register values changed the estimates or the counters')
    merged = dict(before)
    merged['bytes'] = before['bytes'][:BLOCK_BYTES] + after['bytes'][BLOCK_BYTES:]
    merged['blocks'] = before['blocks'][:1] + after['blocks'][1:]
    return merged


def settings_words(settings):
    return ['%08X' % tables.loop_gain_word(settings['KP'], settings['KI']),
            '%08X' % (settings['C0'] & 0xFFFF), '%08X' % (settings['C1'] & 0xFFFF)]


def bit_errors(case, result, frames):
    errors = []
    for block in result['blocks']:
        frame = int(round((block['opening'] - case['first']) / FRAME))
        detected = np.unpackbits(np.array(block['bytes'], dtype=np.uint8))
        errors.append(int(np.sum(detected != frames[frame])))
    return errors


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

COUNTER_ORDER = ('BLOCK_COUNT', 'ESTIMATE_COUNT', 'OVERRUN_COUNT',
                 'MARK_ABNORMAL_COUNT', 'MARK_MISSING_COUNT', 'SEQUENCE_STOP_COUNT')


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write(''.join(line + '\n' for line in lines))


def write_case(folder, samples, marks, result, settings=None, change=None):
    os.makedirs(folder, exist_ok=True)
    if settings is not None:
        write_lines(os.path.join(folder, 'settings.hex'), settings_words(settings))
    if change is not None:
        write_lines(os.path.join(folder, 'change.hex'), settings_words(change))
    write_lines(os.path.join(folder, 'samples.hex'),
                ['%09X' % (((1 if n in marks else 0) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF))
                 for n, (i, q) in enumerate(samples)])
    words = [w for pair in result['estimates'] for w in pair]
    write_lines(os.path.join(folder, 'estimates.hex'), ['%016X' % w for w in words])
    write_lines(os.path.join(folder, 'bytes.hex'), ['%02X' % b for b in result['bytes']])
    write_lines(os.path.join(folder, 'length.hex'),
                ['%08X' % len(samples), '%08X' % len(words), '%08X' % len(result['bytes'])])
    write_lines(os.path.join(folder, 'counters.hex'), ['%08X' % result['counters'][c] for c in COUNTER_ORDER])
    write_lines(os.path.join(folder, 'blocks.hex'), ['%08X' % block['start'] for block in result['blocks']])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))
    parser.add_argument('cases', nargs='*', default=list(CASES))
    arguments = parser.parse_args()

    references, gram, shift, settings = model_inputs()
    for name in arguments.cases:
        started = time.time()
        samples, marks, frames = build_case(name)
        written = CASES[name].get('settings')
        result = stc_model.run(samples, marks, references, gram, shift, written or settings)
        change = CASES[name].get('change')
        if change is not None:
            later = stc_model.run(samples, marks, references, gram, shift, change)
            result = changed_after_first_block(result, later)
        write_case(os.path.join(arguments.output, name), samples, marks, result, written, change)
        counters = ' '.join('%s=%d' % (c, result['counters'][c]) for c in COUNTER_ORDER)
        print('%-17s samples %5d  estimates %d  bytes %4d  bit errors %s  %s  %.1f s'
              % (name, len(samples), len(result['estimates']), len(result['bytes']),
                 bit_errors(CASES[name], result, frames), counters, time.time() - started))


if __name__ == '__main__':
    main()
