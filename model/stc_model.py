# ----------------------------------------------------------------------------
# stc_model.py
# Bit-exact reference model of stc_detector
# ----------------------------------------------------------------------------

from fixed_point import asr, rnd, round_away_ratio, sat, to_unsigned, wrap
from tables import DIFFERENCE_SHIFT, DIFFERENCE_SLOPE, FILTER_SHIFT, FILTER_TAPS

# ----------------------------------------------------------------------------
# Frame timing
# ----------------------------------------------------------------------------

BUFFER_SAMPLES = 7168
PILOT_SAMPLES = 256
BLOCK_SAMPLES = 6400
BLOCK_BITS = 3200
NOMINAL_INTERVAL = 6656
INTERVAL_MIN = 6648
INTERVAL_MAX = 6664
MISSING_AFTER = 6665
DETECT_OFFSET = 672
HYPOTHESIS_MIN = -8
HYPOTHESIS_MAX = 7
LAST_PILOT_READ = PILOT_SAMPLES - 1 + HYPOTHESIS_MAX
ESTIMATE_DEADLINE = 655
COUNTER_MAX = 0xFFFF

# ----------------------------------------------------------------------------
# Loop and trellis constants
# ----------------------------------------------------------------------------

DELAY_WIDTH = 24
LOOP_LATENCY = 5
GAIN_STEP = 82
STEP_WIDTH = 8
METRIC_MAX = (1 << 20) - 1
TRACEBACK_DEPTH = 40
DIFFERENCE_WIDTH = 10


class SampleMemory:
    """Samples by absolute index; an index before the first sample reads zero."""

    def __init__(self, samples):
        self.samples = samples

    def read(self, index, written):
        if index < 0:
            return (0, 0)
        if index >= written or written - index > BUFFER_SAMPLES:
            raise ValueError('buffer read of sample %d outside the %d written samples' % (index, written))
        return self.samples[index]


# ----------------------------------------------------------------------------
# Pilot estimator
# ----------------------------------------------------------------------------

def magnitude(value):
    re, im = abs(value[0]), abs(value[1])
    return max(re, im) + asr(min(re, im), 1)


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def estimate_pilot(memory, mark, written, references, gram, gram_shift):
    """Gains (Q1.15 pairs) and delays (1/256 sample) of the pilot at mark."""
    correlations = [{}, {}]
    for antenna in (0, 1):
        reference = references[antenna]
        for hypothesis in range(HYPOTHESIS_MIN, HYPOTHESIS_MAX + 1):
            re = 0
            im = 0
            for m in range(PILOT_SAMPLES):
                xi, xq = memory.read(mark + hypothesis + m, written)
                pi, pq = reference[m]
                re += xi * pi + xq * pq
                im += xq * pi - xi * pq
            correlations[antenna][hypothesis] = (re, im)

    peaks = []
    delays = []
    for antenna in (0, 1):
        magnitudes = {h: magnitude(c) for h, c in correlations[antenna].items()}
        peak = HYPOTHESIS_MIN
        for hypothesis in range(HYPOTHESIS_MIN, HYPOTHESIS_MAX + 1):
            if magnitudes[hypothesis] > magnitudes[peak]:
                peak = hypothesis
        fraction = 0
        if HYPOTHESIS_MIN < peak < HYPOTHESIS_MAX:
            m_minus = magnitudes[peak - 1]
            m_zero = magnitudes[peak]
            m_plus = magnitudes[peak + 1]
            denominator = 2 * m_zero - m_minus - m_plus
            if denominator != 0:
                fraction = round_away_ratio(128 * (m_plus - m_minus), denominator)
        peaks.append(peak)
        delays.append(256 * peak + fraction)

    c0 = correlations[0][peaks[0]]
    c1 = correlations[1][peaks[1]]
    k00, k11, k01_re, k01_im = gram[peaks[1] - peaks[0]]
    k01 = (k01_re, k01_im)
    k01_conj = (k01_re, -k01_im)
    cross0 = complex_multiply(k01, c1)
    cross1 = complex_multiply(k01_conj, c0)
    gain0 = tuple(sat(rnd(k00 * c0[i] - cross0[i], gram_shift), 16) for i in (0, 1))
    gain1 = tuple(sat(rnd(k11 * c1[i] - cross1[i], gram_shift), 16) for i in (0, 1))
    return {'gain': (gain0, gain1), 'delay': tuple(delays), 'peak': tuple(peaks),
            'correlation': (c0, c1)}


def estimate_words(estimate):
    (g0i, g0q), (g1i, g1q) = estimate['gain']
    word0 = 0
    for value in (g0i, g0q, g1i, g1q):
        word0 = (word0 << 16) | to_unsigned(value, 16)
    word1 = (to_unsigned(estimate['delay'][0], 24) << 32) | to_unsigned(estimate['delay'][1], 24)
    return word0, word1


# ----------------------------------------------------------------------------
# Gains across the block
# ----------------------------------------------------------------------------

def block_gains(first, following):
    """G[a][j] as (I, Q) and the cross term X[j] for the 800 Alamouti blocks."""
    gains = ([], [])
    for antenna in (0, 1):
        g = first[antenna]
        step = tuple(GAIN_STEP * (following[antenna][i] - g[i]) for i in (0, 1))
        accumulator = [g[0] * 65536, g[1] * 65536]
        for j in range(BLOCK_SAMPLES // 8):
            if j > 0:
                accumulator[0] += step[0]
                accumulator[1] += step[1]
            gains[antenna].append((sat(rnd(accumulator[0], 16), 16), sat(rnd(accumulator[1], 16), 16)))
    cross = []
    for j in range(BLOCK_SAMPLES // 8):
        (g0i, g0q), (g1i, g1q) = gains[0][j], gains[1][j]
        cross.append(sat(rnd(g0i * g1q - g0q * g1i, 15), 16))
    return gains, cross


# ----------------------------------------------------------------------------
# Delay interpolator
# ----------------------------------------------------------------------------

def interpolate(memory, position, mu, written):
    a = memory.read(position - 1, written)
    b = memory.read(position, written)
    c = memory.read(position + 1, written)
    d = memory.read(position + 2, written)
    out = []
    for i in (0, 1):
        c2 = a[i] - b[i] - c[i] + d[i]
        c1 = 3 * c[i] - a[i] - b[i] - d[i]
        v = sat(rnd(c2 * mu + 256 * c1, 9), 18)
        out.append(sat(rnd(v * mu, 8) + b[i], 16))
    return tuple(out)


def product(x, y):
    return tuple(sat(rnd(v, 15), 16) for v in complex_multiply(x, y))


def conj(x):
    return (x[0], -x[1])


def timing_error(w, b):
    """Gardner errors of both rails of the Alamouti block starting at sample b,
    on the block's combined samples u = w0 +- conj(w1) (section 4.5)."""
    w0 = w[0]
    w1 = w[1]
    re_u0 = w0[b][0] + w1[b + 4][0]
    re_u2 = w0[b + 2][0] + w1[b + 6][0]
    re_u4 = w0[b + 4][0] - w1[b][0]
    im_u2 = w0[b + 2][1] - w1[b + 6][1]
    im_u4 = w0[b + 4][1] + w1[b][1]
    im_u6 = w0[b + 6][1] + w1[b + 2][1]
    error_i = sat(rnd(asr(re_u0 - re_u4, 5) * asr(re_u2, 4), 8), 16)
    error_q = sat(rnd(asr(im_u2 - im_u6, 5) * asr(im_u4, 4), 8), 16)
    return asr(error_i + error_q, 1)


FILTER_HALF = len(FILTER_TAPS) - 1


def rail_filter(samples, n):
    """y[n] of one path; samples outside the block read as zero."""
    def tap(m):
        return samples[m] if 0 <= m < len(samples) else (0, 0)
    out = []
    for i in (0, 1):
        total = FILTER_TAPS[FILTER_HALF] * tap(n)[i]
        for k in range(FILTER_HALF):
            total += FILTER_TAPS[k] * (tap(n - FILTER_HALF + k)[i] + tap(n + FILTER_HALF - k)[i])
        out.append(sat(rnd(total, FILTER_SHIFT), 16))
    return tuple(out)


# ----------------------------------------------------------------------------
# Block detection
# ----------------------------------------------------------------------------

def detect_block(memory, base, first, following, written, settings, trace=None):
    """400 bytes of the block whose position 256 is at absolute index base.

    first and following are the estimates of pilots k and k + 1; written is
    the number of samples in memory at the block's first strobe.
    """
    gains, cross = block_gains(first['gain'], following['gain'])
    kp = settings['KP']
    ki = settings['KI']

    # Tracking loop and interpolators. The differential integrator starts at
    # the slope that takes the delay difference from pilot k's to pilot
    # k + 1's over the 6,656 samples between them.
    initial = (wrap(first['delay'][0], DELAY_WIDTH), wrap(first['delay'][1], DELAY_WIDTH))
    tau = list(initial)
    tau_history = []
    integral_common = 0
    difference_change = (following['delay'][0] - following['delay'][1]) - (first['delay'][0] - first['delay'][1])
    integral_difference = rnd(difference_change * DIFFERENCE_SLOPE, DIFFERENCE_SHIFT)
    residue_common = 0
    residue_difference = 0
    z = ([], [])
    w = ([], [])
    differences = []
    for n in range(BLOCK_SAMPLES):
        applied = tau_history[n - LOOP_LATENCY] if n >= LOOP_LATENCY else initial
        # Clipped to two samples, since a path without signal has an
        # arbitrary delay estimate and would otherwise distort the metric.
        if n % 8 == 0:
            differences.append(sat(wrap(applied[1] - applied[0], DELAY_WIDTH), DIFFERENCE_WIDTH))
        errors = [0, 0]
        for path in (0, 1):
            delay = applied[path]
            sample = interpolate(memory, base + n + asr(delay, 8), delay & 0xFF, written + n)
            z[path].append(sample)
            gain = gains[path][n // 8]
            gain8 = (sat(rnd(gain[0], 8), 8), sat(rnd(gain[1], 8), 8))
            projected = complex_multiply(conj(gain8), sample)
            w[path].append((sat(rnd(projected[0], 7), 16), sat(rnd(projected[1], 7), 16)))
            if n % 2 == 0 and n >= 4:
                part = 0 if n % 4 == 0 else 1
                slope = asr(w[path][n - 4][part] - w[path][n][part], 5)
                middle = asr(w[path][n - 2][part], 4)
                errors[path] = sat(rnd(slope * middle, 8), 16)
        combined_error = timing_error(w, n - 6) if n % 8 == 6 else 0
        error_common = asr(errors[0] + errors[1], 1) + combined_error
        error_difference = 0
        integral_common = sat(integral_common + error_common * (1 << ki), 32)
        integral_difference = sat(integral_difference + error_difference * (1 << ki), 32)
        sum_common = error_common * (1 << kp) + integral_common + residue_common
        sum_difference = error_difference * (1 << kp) + integral_difference + residue_difference
        step_common = sat(asr(sum_common, 16), STEP_WIDTH)
        residue_common = sum_common & 0xFFFF
        step_difference = asr(sum_difference, 16)
        residue_difference = sum_difference & 0xFFFF
        tau[0] = wrap(tau[0] + step_common + step_difference, DELAY_WIDTH)
        tau[1] = wrap(tau[1] + step_common - step_difference, DELAY_WIDTH)
        tau_history.append((tau[0], tau[1]))

    # Rail filters at even samples
    filtered = ([None] * BLOCK_SAMPLES, [None] * BLOCK_SAMPLES)
    for path in (0, 1):
        for n in range(0, BLOCK_SAMPLES, 2):
            filtered[path][n] = rail_filter(z[path], n)

    # Alamouti combiner, even samples only
    combined = [None] * BLOCK_SAMPLES
    for j in range(BLOCK_SAMPLES // 8):
        g0 = gains[0][j]
        g1 = gains[1][j]
        for i in (0, 2):
            n = 8 * j + i
            first_half = tuple(sat(p + q, 16) for p, q in zip(product(conj(g0), filtered[0][n]), product(g1, conj(filtered[1][n + 4]))))
            second_half = tuple(sat(p - q, 16) for p, q in zip(product(conj(g0), filtered[0][n + 4]), product(g1, conj(filtered[1][n]))))
            combined[n] = first_half
            combined[n + 4] = second_half

    observations = [combined[2 * i][i % 2] for i in range(BLOCK_BITS)]
    compensation = None
    if 'DIFFERENCE_CHAIN' in settings:
        compensation = difference_terms(cross, differences, settings)
    data = trellis(observations, cross, settings['C0'], settings['C1'], compensation)
    if trace is not None:
        trace.update({'tau': tau_history, 'z': z, 'filtered': filtered, 'combined': combined,
                      'observations': observations, 'cross': cross, 'gains': gains})
    return data


# ----------------------------------------------------------------------------
# Trellis detector
# ----------------------------------------------------------------------------

# The state after bit i holds the latest bit of each chain, 2 * A + B. Bits
# 4m and 4m + 1 are on chain A, bits 4m + 2 and 4m + 3 on chain B. A bit's
# predecessor is the chain's previous bit: i - 3 for bits 4m and 4m + 2,
# i - 1 for bits 4m + 1 and 4m + 3.

def chain_of(i):
    return 0 if i % 4 < 2 else 1


def chain_bit(state, chain):
    return (state >> 1) if chain == 0 else (state & 1)


def with_chain_bit(state, chain, bit):
    return (bit << 1) | (state & 1) if chain == 0 else (state & 2) | bit


def traceback(decisions, state, last):
    """Bits last down to last - 39 on the survivor path ending in state."""
    bits = {}
    for i in range(last, last - TRACEBACK_DEPTH, -1):
        if i < 0:
            break
        chain = chain_of(i)
        bits[i] = chain_bit(state, chain)
        state = with_chain_bit(state, chain, decisions[i][state])
    return bits


def best_state(metrics):
    best = 0
    for state in range(1, 4):
        if metrics[state] < metrics[best]:
            best = state
    return best


def pack(bits, first):
    value = 0
    for i in range(first, first + 8):
        value = (value << 1) | bits[i]
    return value


def branch_metric(bit, previous, weight, coupling):
    """|w| when the bit's sign disagrees with w, plus |k| when x * x_p * k > 0."""
    metric = 0
    if (bit == 1 and weight < 0) or (bit == 0 and weight > 0):
        metric += abs(weight)
    if (coupling > 0 and bit == previous) or (coupling < 0 and bit != previous):
        metric += abs(coupling)
    return metric


# ----------------------------------------------------------------------------
# Delay difference terms (model option, not in the RTL)
# ----------------------------------------------------------------------------

# A delay difference between the paths moves the chain terms apart and adds
# terms between bits 4m + 1 and 4m + 2 and between bits 4m and 4m + 3, all
# in proportion to X times the difference. Bit 4m has left the state by bit
# 4m + 3, so each state keeps its survivor's bit 4m for that term.

def difference_terms(cross, differences, settings):
    """Chain step and cross coupling of each Alamouti block, in the scale of
    the trellis weight; differences in 1/256 sample."""
    terms = []
    for j, difference in enumerate(differences):
        coupling = sat(rnd(cross[j] * settings['C1'], 15), 16)
        scaled = sat(rnd(coupling * difference, 8), 16)
        terms.append((sat(rnd(scaled * settings['DIFFERENCE_CHAIN'], 7), 16),
                      sat(rnd(scaled * settings['DIFFERENCE_CROSS'], 7), 16)))
    return terms


def trellis(observations, cross, c0, c1, compensation=None):
    metrics = [0, 0, 0, 0]
    partners = [0, 0, 0, 0]
    decisions = {}
    out = []
    for i, observed in enumerate(observations):
        weight = sat(rnd(observed * c0, 15), 16)
        coupling = sat(rnd(cross[i // 4] * c1, 15), 16)
        cross_coupling = 0
        if compensation is not None:
            chain_step, cross_coupling = compensation[i // 4]
            coupling = sat(coupling + chain_step if i % 4 in (0, 3) else coupling - chain_step, 16)
            if i % 4 == 2:
                cross_coupling = -cross_coupling
        if i % 4 >= 2:
            coupling = -coupling
        chain = chain_of(i)
        new_metrics = [0, 0, 0, 0]
        new_decisions = [0, 0, 0, 0]
        new_partners = [0, 0, 0, 0]
        for state in range(4):
            bit = chain_bit(state, chain)
            candidates = []
            for previous in (0, 1):
                predecessor = with_chain_bit(state, chain, previous)
                branch = branch_metric(bit, previous, weight, coupling)
                if i % 4 == 2:
                    branch += branch_metric(bit, chain_bit(state, 0), 0, cross_coupling)
                elif i % 4 == 3:
                    branch += branch_metric(bit, partners[predecessor], 0, cross_coupling)
                candidates.append(min(metrics[predecessor] + branch, METRIC_MAX))
            choice = 1 if candidates[1] < candidates[0] else 0
            new_metrics[state] = candidates[choice]
            new_decisions[state] = choice
            new_partners[state] = choice if i % 4 == 1 else partners[with_chain_bit(state, chain, choice)]
        floor = min(new_metrics)
        metrics = [m - floor for m in new_metrics]
        partners = new_partners
        decisions[i] = new_decisions
        decisions.pop(i - TRACEBACK_DEPTH, None)

        if (i + 1) % 8 == 0 and i >= TRACEBACK_DEPTH - 1:
            bits = traceback(decisions, best_state(metrics), i)
            out.append(pack(bits, i - 39))
        if i == len(observations) - 1:
            bits = traceback(decisions, best_state(metrics), i)
            for first in range(i - 31, i + 1, 8):
                out.append(pack(bits, first))
    return out


# ----------------------------------------------------------------------------
# Frame sequencer and whole stream
# ----------------------------------------------------------------------------

class AmbiguousOutcome(Exception):
    """An abnormal mark or stop fell inside a pilot's estimation window."""


def run(samples, marks, references, gram, gram_shift, settings, trace=None):
    """Detector outputs for a stream of accepted samples.

    samples: list of (I, Q) integers, marks: set of absolute sample indices
    with smp_sof. Returns estimates (list of word pairs), bytes, counters and
    a per-block record.
    """
    total = len(samples)
    memory = SampleMemory(samples)
    counters = {'BLOCK_COUNT': 0, 'ESTIMATE_COUNT': 0, 'OVERRUN_COUNT': 0,
                'MARK_ABNORMAL_COUNT': 0, 'MARK_MISSING_COUNT': 0, 'SEQUENCE_STOP_COUNT': 0}
    pilots = []
    blocks = []
    running = False
    last_mark = None
    last_placed = False

    def count(name):
        counters[name] = min(counters[name] + 1, COUNTER_MAX)

    def accept(mark, placed):
        pilots.append({'mark': mark, 'abandoned': False, 'placed': placed})
        return pilots[-1]

    def end_sequence(time):
        for pilot in pilots:
            if pilot['abandoned']:
                continue
            age = time - pilot['mark']
            if age <= LAST_PILOT_READ:
                pilot['abandoned'] = True
            elif age <= ESTIMATE_DEADLINE:
                raise AmbiguousOutcome('sequence end at %d, pilot at %d' % (time, pilot['mark']))
        for block in blocks:
            if block['closing']['abandoned']:
                block['discarded'] = True

    for t in range(total):
        if t in marks:
            normal = False
            if running:
                interval = t - last_mark
                normal = INTERVAL_MIN <= interval <= INTERVAL_MAX
                if not normal:
                    count('MARK_ABNORMAL_COUNT')
                    end_sequence(t)
            opening = pilots[-1] if normal else None
            closing = accept(t, False)
            if normal:
                blocks.append({'opening': opening, 'closing': closing, 'discarded': False})
            running = True
            last_mark = t
            last_placed = False
        elif running and t - last_mark == MISSING_AFTER:
            if not last_placed:
                count('MARK_MISSING_COUNT')
                placed = last_mark + NOMINAL_INTERVAL
                opening = pilots[-1]
                closing = accept(placed, True)
                blocks.append({'opening': opening, 'closing': closing, 'discarded': False})
                last_mark = placed
                last_placed = True
            else:
                count('SEQUENCE_STOP_COUNT')
                end_sequence(t)
                running = False

    # Estimates are published in mark order once their pilot is in
    estimates = []
    for pilot in pilots:
        if pilot['abandoned'] or pilot['mark'] + LAST_PILOT_READ >= total:
            pilot['estimate'] = None
            continue
        pilot['estimate'] = estimate_pilot(memory, pilot['mark'], pilot['mark'] + LAST_PILOT_READ + 1,
                                           references, gram, gram_shift)
        estimates.append(estimate_words(pilot['estimate']))
        count('ESTIMATE_COUNT')

    out_bytes = []
    records = []
    previous_end = None
    for block in blocks:
        if block['discarded'] or block['closing']['estimate'] is None:
            continue
        start = block['closing']['mark'] + DETECT_OFFSET
        end = start + BLOCK_SAMPLES
        if previous_end is not None and start < previous_end:
            raise ValueError('blocks overlap at %d' % start)
        previous_end = end
        if end > total:
            if start < total:
                raise AmbiguousOutcome('stream ends inside the block starting at %d' % start)
            continue
        base = block['opening']['mark'] + PILOT_SAMPLES
        block_trace = {} if trace is not None else None
        data = detect_block(memory, base, block['opening']['estimate'], block['closing']['estimate'],
                            start, settings, block_trace)
        out_bytes.extend(data)
        count('BLOCK_COUNT')
        records.append({'opening': block['opening']['mark'], 'closing': block['closing']['mark'],
                        'start': start, 'bytes': data})
        if trace is not None:
            trace.setdefault('blocks', []).append(block_trace)
    return {'estimates': estimates, 'bytes': out_bytes, 'counters': counters, 'blocks': records,
            'pilots': pilots}
