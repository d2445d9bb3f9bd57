#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# detection_limits.py
# Bit errors of the whole detector model against gain phase and ratio,
# delay difference, noise and tracking conditions (specification 4.11)
# ----------------------------------------------------------------------------
#
# Every figure comes from stc_model.run on a stream built by channel.py:
# pilot estimates, tracking loop, rail filters, combiner and trellis, bit for
# bit as in the RTL. Usage:
#
#   model/detection_limits.py [--jobs N] [--quick] [--taps LIST] [--difference] [--output FILE] [parts]
#
# parts: phase, delay, rate, tracking (all by default), and rate_delay, which
# is run only when named. --quick cuts the bit counts of the error rate parts
# for a short look; its figures are not the specification's. The error rate
# parts add streams in batches of RATE_BATCH, each with its own seed, so
# their figures do not depend on --jobs.
# --taps replaces the rail filter's taps (outer to centre, comma-separated)
# and refits TRELLIS_C1 for them, to compare other filters. --difference
# turns on the model's delay difference terms in the trellis (stc_model),
# which the RTL does not have.

import argparse
import math
import multiprocessing
import os
import sys
import time

import numpy as np

import channel
import generate_cases
import soqpsk_tg
import stc_model
import tables

FRAME = soqpsk_tg.FRAME_SAMPLES
BASE_SEED = 4110
MAGNITUDE = 0.35
DELAY = 0.3

# Gain magnitude pairs of the phase part
RATIOS = (
    ('1:1', (MAGNITUDE, MAGNITUDE)),
    ('2:1', (2 * 0.22, 0.22)),
    ('1:2', (0.22, 2 * 0.22)),
    ('antenna 0 alone', (0.45, 0.0)),
    ('antenna 1 alone', (0.0, 0.45)),
)
PHASES = tuple(range(0, 360, 15))
DELAY_PHASES = tuple(range(0, 360, 45))
DELAY_DIFFERENCES = (-2.0, -1.5, -1.0, -0.75, -0.5, -0.25, 0.0, 0.25, 0.5, 0.75, 1.0, 1.5, 2.0)
RATE_PHASES = (0, 45, 90, 135, None)
RATE_EBN0 = (4.0, 5.0, 6.0, 7.0, 8.0, 9.0, 9.5, 10.0, 10.5, 11.0, 11.5, 12.0)
RATE_TARGET = 1e-4
RATE_MIN_ERRORS = 100
RATE_BATCH = 8
RATE_DELAY_DIFFERENCES = (0.0, 0.5, 0.75, 1.0)
RATE_DELAY_PHASES = (45, 90)
TRACKING_CASES = ('drift', 'drift_fast', 'gain_change')
TRACKING_PHASES = (90, 135)


def use_taps(taps):
    tables.FILTER_TAPS = taps
    stc_model.FILTER_TAPS = taps
    stc_model.FILTER_HALF = len(taps) - 1


def model_inputs():
    if os.environ.get('DETECTION_TAPS'):
        use_taps(tuple(int(v) for v in os.environ['DETECTION_TAPS'].split(',')))
    references, gram, shift, settings = generate_cases.model_inputs()
    if os.environ.get('DETECTION_DIFFERENCE'):
        chain, cross = tables.fit_difference_slopes()
        settings = dict(settings, DIFFERENCE_CHAIN=chain, DIFFERENCE_CROSS=cross)
    return references, gram, shift, settings


def block_errors(result, frames, first=0):
    """Bit errors of each detected block against the data it carried."""
    errors = []
    for block in result['blocks']:
        frame = int(round((block['opening'] - first) / FRAME))
        detected = np.unpackbits(np.array(block['bytes'], dtype=np.uint8))
        errors.append(int(np.sum(detected != frames[frame])))
    return errors


def stream(seed, frame_count, magnitudes, phase_deg, delays, sigma):
    """Samples, marks and data of frame_count frames with fixed gains and
    delays; antenna 0 has a random phase, antenna 1 phase_deg more."""
    rng = np.random.default_rng(seed)
    frames, stream0, stream1 = channel.transmit(frame_count, rng, tail_frames=1)
    phase0 = rng.uniform(-math.pi, math.pi)
    gains = (magnitudes[0] * np.exp(1j * phase0),
             magnitudes[1] * np.exp(1j * (phase0 + math.radians(phase_deg))))
    total = frame_count * FRAME + stc_model.DETECT_OFFSET + stc_model.BLOCK_SAMPLES + 16
    samples = channel.receive((stream0, stream1), 0, total,
                              (channel.constant(gains[0]), channel.constant(gains[1])),
                              (channel.constant(delays[0]), channel.constant(delays[1])),
                              sigma, rng)
    marks = set(k * FRAME for k in range(frame_count + 1))
    return samples, marks, frames


def run_stream(task):
    seed, frame_count, magnitudes, phase_deg, delays, sigma = task
    references, gram, shift, settings = model_inputs()
    samples, marks, frames = stream(seed, frame_count, magnitudes, phase_deg, delays, sigma)
    result = stc_model.run(samples, marks, references, gram, shift, settings)
    errors = block_errors(result, frames)
    if len(errors) != frame_count:
        raise RuntimeError('stream of seed %d gave %d blocks, not %d' % (seed, len(errors), frame_count))
    return sum(errors), len(errors) * stc_model.BLOCK_BITS


# ----------------------------------------------------------------------------
# F1: gain phase and ratio, noiseless, one frame
# ----------------------------------------------------------------------------

def part_phase(pool, out):
    tasks = []
    for r, (_, magnitudes) in enumerate(RATIOS):
        for phase in PHASES:
            tasks.append((BASE_SEED + 1000 * r + phase, 1, magnitudes, phase, (DELAY, DELAY), 0.0))
    results = pool.map(run_stream, tasks)
    out('F1 gain phase and ratio: bit errors of one noiseless frame (3,200 bits), equal delays of %.1f sample' % DELAY)
    out('%-16s %s' % ('ratio \\ phase', ' '.join('%4d' % p for p in PHASES)))
    failures = 0
    for r, (name, magnitudes) in enumerate(RATIOS):
        row = [results[r * len(PHASES) + k][0] for k in range(len(PHASES))]
        failures += sum(1 for v in row if v)
        out('%-16s %s' % (name, ' '.join('%4d' % v for v in row)))
    out('F1 %s: %d of %d frames with bit errors' % ('met' if failures == 0 else 'MISSED', failures, len(tasks)))
    out('')
    return failures == 0


# ----------------------------------------------------------------------------
# F2: delay difference, noiseless
# ----------------------------------------------------------------------------

def part_delay(pool, out):
    tasks = []
    for d, difference in enumerate(DELAY_DIFFERENCES):
        for phase in DELAY_PHASES:
            delays = (DELAY - difference / 2.0, DELAY + difference / 2.0)
            tasks.append((BASE_SEED + 50000 + 100 * d + phase, 1, (MAGNITUDE, MAGNITUDE), phase, delays, 0.0))
    results = pool.map(run_stream, tasks)
    out('F2 delay difference: bit errors of one noiseless frame, delay of antenna 1 minus antenna 0 in samples')
    out('%-10s %s' % ('diff \\ ph', ' '.join('%5d' % p for p in DELAY_PHASES)))
    failures = 0
    for d, difference in enumerate(DELAY_DIFFERENCES):
        row = [results[d * len(DELAY_PHASES) + k][0] for k in range(len(DELAY_PHASES))]
        if abs(difference) <= 1.0:
            failures += sum(1 for v in row if v)
        out('%+-10.2f %s' % (difference, ' '.join('%5d' % v for v in row)))
    out('F2 %s: %d frames with bit errors within +-1 sample' % ('met' if failures == 0 else 'MISSED', failures))
    out('')
    return failures == 0


# ----------------------------------------------------------------------------
# F3: error rate
# ----------------------------------------------------------------------------

def part_rate(pool, out, quick):
    frames_per_task = 4
    max_bits = 400000 if quick else 3_300_000
    min_errors = 20 if quick else RATE_MIN_ERRORS
    table = {}
    for c, phase in enumerate(RATE_PHASES):
        magnitudes = (MAGNITUDE, MAGNITUDE) if phase is not None else (0.5, 0.0)
        power = magnitudes[0] ** 2 + magnitudes[1] ** 2
        for e, ebn0 in enumerate(RATE_EBN0):
            sigma = math.sqrt(power / 10 ** (ebn0 / 10.0))
            errors = 0
            bits = 0
            batch = 0
            while errors < min_errors and bits < max_bits:
                count = RATE_BATCH
                tasks = [(BASE_SEED + 10_000_000 * (c + 1) + 100_000 * e + 100 * batch + k, frames_per_task,
                          magnitudes, phase or 0, (DELAY, DELAY), sigma) for k in range(count)]
                for err, n in pool.map(run_stream, tasks):
                    errors += err
                    bits += n
                batch += 1
            table[(phase, ebn0)] = (errors, bits)
    out('F3 bit error rate: Eb/N0 on total received power, noise over the bandwidth of two samples a bit;')
    out('equal gains (%.2f each) and delays; one antenna alone at 0.5; errors / bits per point' % MAGNITUDE)
    header = '%-8s' % 'Eb/N0' + ''.join('%-22s' % ('%d deg' % p if p is not None else 'one antenna') for p in RATE_PHASES) + 'OQPSK'
    out(header)
    for ebn0 in RATE_EBN0:
        cells = []
        for phase in RATE_PHASES:
            errors, bits = table[(phase, ebn0)]
            cells.append('%-22s' % ('%.2e (%d/%d)' % (errors / bits, errors, bits)))
        theory = 0.5 * math.erfc(math.sqrt(10 ** (ebn0 / 10.0)))
        out('%-8.1f' % ebn0 + ''.join(cells) + '%.2e' % theory)
    crossings = {}
    for phase in RATE_PHASES:
        crossings[phase] = crossing([(ebn0,) + table[(phase, ebn0)] for ebn0 in RATE_EBN0])
    out('Eb/N0 at a bit error rate of 1e-4 (log-linear between the two points around it, each with at least %d errors):' % min_errors)
    met = True
    for phase in RATE_PHASES:
        value, note = crossings[phase]
        name = '%d deg' % phase if phase is not None else 'one antenna'
        out('  %-12s %s' % (name, ('%.2f dB' % value if value is not None else 'not found') + note))
    values = [crossings[p][0] for p in RATE_PHASES if p is not None]
    if any(v is None for v in values):
        met = False
    else:
        spread = max(values) - min(values)
        met = max(values) <= 10.9 and spread <= 0.5
        out('  worst %.2f dB (limit 10.9), spread %.2f dB (limit 0.5); coherent OQPSK reaches 1e-4 at 8.40 dB'
            % (max(values), spread))
    out('F3 %s' % ('met' if met else 'MISSED'))
    out('')
    return met


def crossing(points):
    for (e1, n1, b1), (e2, n2, b2) in zip(points, points[1:]):
        r1 = n1 / b1
        r2 = n2 / b2
        if r1 >= RATE_TARGET > r2:
            if n1 < RATE_MIN_ERRORS or n2 < RATE_MIN_ERRORS:
                note = ' (fewer than %d errors at %.1f or %.1f dB)' % (RATE_MIN_ERRORS, e1, e2)
            else:
                note = ''
            if r2 == 0:
                return e2, ' (no error at %.1f dB)' % e2
            t = (math.log10(r1) - math.log10(RATE_TARGET)) / (math.log10(r1) - math.log10(r2))
            return e1 + t * (e2 - e1), note
    return None, ''


# ----------------------------------------------------------------------------
# F2 with noise: error rate at a delay difference
# ----------------------------------------------------------------------------

def rate_seed(phase, e, batch, k):
    return BASE_SEED + 10_000_000 * (RATE_PHASES.index(phase) + 1) + 100_000 * e + 100 * batch + k


def part_rate_delay(pool, out, quick, difference_terms):
    frames_per_task = 4
    max_bits = 400000 if quick else 3_300_000
    min_errors = 20 if quick else RATE_MIN_ERRORS
    magnitudes = (MAGNITUDE, MAGNITUDE)
    power = magnitudes[0] ** 2 + magnitudes[1] ** 2
    curves = [(difference, phase) for difference in RATE_DELAY_DIFFERENCES for phase in RATE_DELAY_PHASES]
    table = {}

    # Batches of every open curve share one map to keep the pool busy
    open_curves = list(curves)
    for e, ebn0 in enumerate(RATE_EBN0):
        sigma = math.sqrt(power / 10 ** (ebn0 / 10.0))
        counts = {curve: [0, 0, 0] for curve in open_curves}
        pending = list(open_curves)
        while pending:
            tasks = []
            for difference, phase in pending:
                delays = (DELAY - difference / 2.0, DELAY + difference / 2.0)
                batch = counts[(difference, phase)][2]
                tasks += [(rate_seed(phase, e, batch, k), frames_per_task, magnitudes, phase, delays, sigma)
                          for k in range(RATE_BATCH)]
            results = pool.map(run_stream, tasks)
            for c, curve in enumerate(pending):
                for err, n in results[c * RATE_BATCH:(c + 1) * RATE_BATCH]:
                    counts[curve][0] += err
                    counts[curve][1] += n
                counts[curve][2] += 1
            pending = [curve for curve in pending if counts[curve][0] < min_errors and counts[curve][1] < max_bits]
        for curve in open_curves:
            table[(curve, ebn0)] = tuple(counts[curve][:2])
            print('  %.1f dB %d deg %+.2f sample: %d / %d' % ((ebn0, curve[1], curve[0]) + table[(curve, ebn0)]),
                  file=sys.stderr, flush=True)

        # A curve needs no point beyond its first one below the target
        open_curves = [curve for curve in open_curves if counts[curve][0] / counts[curve][1] >= RATE_TARGET]

    out('F2 with noise: bit error rate against the delay of antenna 1 minus antenna 0, trellis delay difference '
        'terms %s;' % ('on' if difference_terms else 'off'))
    out('delays %.1f sample -+ half the difference; Eb/N0, gains (%.2f each) and seeds as in F3; a curve stops at its'
        % (DELAY, MAGNITUDE))
    out('first point below 1e-4; errors / bits per point')
    for phase in RATE_DELAY_PHASES:
        out(('%-8s' % ('%d deg' % phase) + ''.join('%-22s' % ('%+.2f sample' % d) for d in RATE_DELAY_DIFFERENCES)).rstrip())
        for ebn0 in RATE_EBN0:
            cells = []
            for difference in RATE_DELAY_DIFFERENCES:
                point = table.get(((difference, phase), ebn0))
                if point is None:
                    cells.append('%-22s' % '-')
                else:
                    cells.append('%-22s' % ('%.2e (%d/%d)' % (point[0] / point[1], point[0], point[1])))
            out('%-8.1f' % ebn0 + ''.join(cells).rstrip())
    out('Eb/N0 at a bit error rate of 1e-4 (log-linear between the two points around it, each with at least %d errors);'
        % min_errors)
    out('where the rate at %.1f dB is still above 1e-4, that rate instead:' % RATE_EBN0[-1])
    out(('%-8s' % 'phase' + ''.join('%-22s' % ('%+.2f sample' % d) for d in RATE_DELAY_DIFFERENCES)).rstrip())
    notes = []
    for phase in RATE_DELAY_PHASES:
        cells = []
        for difference in RATE_DELAY_DIFFERENCES:
            points = [(ebn0,) + table[((difference, phase), ebn0)] for ebn0 in RATE_EBN0
                      if ((difference, phase), ebn0) in table]
            value, note = crossing(points)
            if value is not None:
                cells.append('%-22s' % ('%.2f dB' % value))
                if note:
                    notes.append('  %d deg %+.2f sample:%s' % (phase, difference, note))
            elif points[0][1] / points[0][2] < RATE_TARGET:
                cells.append('%-22s' % ('below 1e-4 at %.1f dB' % points[0][0]))
            else:
                last, errors, bits = points[-1]
                cells.append('%-22s' % ('%.2e at %.1f dB' % (errors / bits, last)))
        out('%-8s' % ('%d deg' % phase) + ''.join(cells).rstrip())
    for note in notes:
        out(note)
    out('')


# ----------------------------------------------------------------------------
# F4: tracking conditions of the drift, drift_fast and gain_change cases
# ----------------------------------------------------------------------------

def run_case(task):
    name, phase_deg = task
    references, gram, shift, settings = model_inputs()
    case = generate_cases.CASES[name]
    samples, marks, frames = generate_cases.build_case(name, relative_phase=math.radians(phase_deg), noise_sigma=0.0)
    written = case.get('settings')
    result = stc_model.run(samples, marks, references, gram, shift, written or settings)
    change = case.get('change')
    if change is not None:
        later = stc_model.run(samples, marks, references, gram, shift, change)
        result = generate_cases.changed_after_first_block(result, later)
    return block_errors(result, frames, case['first'])


def part_tracking(pool, out):
    tasks = [(name, phase) for name in TRACKING_CASES for phase in TRACKING_PHASES]
    results = pool.map(run_case, tasks)
    out('F4 tracking: bit errors per block of the cases\' channels, noiseless, antenna 1 at the phase given')
    failures = 0
    for (name, phase), errors in zip(tasks, results):
        failures += sum(1 for v in errors if v)
        out('  %-12s %3d deg  %s' % (name, phase, errors))
    out('F4 %s: %d blocks with bit errors' % ('met' if failures == 0 else 'MISSED', failures))
    out('')
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--quick', action='store_true')
    parser.add_argument('--taps')
    parser.add_argument('--difference', action='store_true')
    parser.add_argument('--output')
    parser.add_argument('parts', nargs='*', default=['phase', 'delay', 'rate', 'tracking'])
    arguments = parser.parse_args()
    lines = []
    if arguments.taps:
        os.environ['DETECTION_TAPS'] = arguments.taps
    if arguments.difference:
        os.environ['DETECTION_DIFFERENCE'] = '1'

    def out(text):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    outcome = {}
    settings = model_inputs()[3]
    out('rail filter taps %s, TRELLIS_C1 0x%04X' % (settings['C1'] and ','.join(str(v) for v in tables.FILTER_TAPS),
                                                   settings['C1'] & 0xFFFF))
    if arguments.difference:
        out('delay difference terms: chain slope %d / 128, cross slope %d / 128 of C1 / C0 per sample'
            % (settings['DIFFERENCE_CHAIN'], settings['DIFFERENCE_CROSS']))
    with multiprocessing.Pool(arguments.jobs) as pool:
        for part in arguments.parts:
            if part == 'phase':
                outcome['F1'] = part_phase(pool, out)
            elif part == 'delay':
                outcome['F2'] = part_delay(pool, out)
            elif part == 'rate':
                outcome['F3'] = part_rate(pool, out, arguments.quick)
            elif part == 'rate_delay':
                part_rate_delay(pool, out, arguments.quick, arguments.difference)
            elif part == 'tracking':
                outcome['F4'] = part_tracking(pool, out)
            else:
                raise SystemExit('unknown part %s' % part)
    verdicts = ', '.join('%s %s' % (k, 'met' if v else 'MISSED') for k, v in outcome.items()) or 'no target checked'
    out('summary: %s (%.0f s%s)' % (verdicts, time.time() - started, ', quick' if arguments.quick else ''))
    if arguments.output:
        options = ['--jobs %d' % arguments.jobs] + (['--quick'] if arguments.quick else [])
        options += ['--taps=%s' % arguments.taps] if arguments.taps else []
        options += ['--difference'] if arguments.difference else []
        header = '# Written by model/detection_limits.py %s %s' % (' '.join(options), ' '.join(arguments.parts))
        with open(arguments.output, 'w') as handle:
            handle.write('\n'.join([header] + lines) + '\n')
    return 0 if all(outcome.values()) else 1


if __name__ == '__main__':
    np.seterr(all='ignore')
    sys.exit(main())
