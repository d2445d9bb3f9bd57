#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# detector_vectors.py
# Stimulus and expected results for the detector units
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import stc_model  # noqa: E402
from fixed_point import rnd, sat  # noqa: E402
from stc_model import (METRIC_MAX, TRACEBACK_DEPTH, best_state, block_gains, branch_metric,  # noqa: E402
                       chain_bit, chain_of, conj, pack as pack_bits, product, rail_filter, trellis,
                       with_chain_bit)

BLOCK_SAMPLES = stc_model.BLOCK_SAMPLES
BLOCK_BITS = stc_model.BLOCK_BITS
ALAMOUTI_BLOCKS = BLOCK_SAMPLES // 8
FULL_SCALE = (-32768, -32767, 32767)


# ============================================================================
# Reference
# ============================================================================

def pack(real, imag):
    if not (-32768 <= real <= 32767 and -32768 <= imag <= 32767):
        raise ValueError("component outside 16 bits: %d, %d" % (real, imag))
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def filter_path(path):
    """Rail filter output y[n] of one path at even n, None at odd n."""
    filtered = [None] * BLOCK_SAMPLES
    for n in range(0, BLOCK_SAMPLES, 2):
        filtered[n] = rail_filter(path, n)
    return filtered


def combine(gain_first, gain_next, path0, path1):
    """Filtered samples, even combined samples and cross terms of one block."""
    gains, cross = block_gains(gain_first, gain_next)
    filtered = (filter_path(path0), filter_path(path1))
    combined = [None] * BLOCK_SAMPLES
    for j in range(ALAMOUTI_BLOCKS):
        g0 = gains[0][j]
        g1 = gains[1][j]
        for i in (0, 2):
            n = 8 * j + i
            first_half = zip(product(conj(g0), filtered[0][n]), product(g1, conj(filtered[1][n + 4])))
            second_half = zip(product(conj(g0), filtered[0][n + 4]), product(g1, conj(filtered[1][n])))
            combined[n] = tuple(sat(p + q, 16) for p, q in first_half)
            combined[n + 4] = tuple(sat(p - q, 16) for p, q in second_half)
    return {"gains": gains, "cross": cross, "filtered": filtered, "combined": combined}


def observations_of(combined):
    return [combined[2 * i][i % 2] for i in range(BLOCK_BITS)]


def trellis_steps(observations, cross, c0, c1):
    """Branch values, metrics and decisions of every bit, with counts of the
    cases that the benches must reach"""
    metrics = [0, 0, 0, 0]
    steps = []
    counts = {"tie": 0, "tie_on_survivor": 0, "negative_coupling": 0, "saturated_weight": 0,
              "saturated_coupling": 0, "best_state_tie": 0, "largest_sum": 0, "capped": 0}
    for i, observed in enumerate(observations):
        weight_product = observed * c0
        coupling_product = cross[i // 4] * c1
        weight = sat(rnd(weight_product, 15), 16)
        coupling = sat(rnd(coupling_product, 15), 16)
        counts["saturated_weight"] += weight != rnd(weight_product, 15)
        counts["saturated_coupling"] += coupling != rnd(coupling_product, 15)
        if i % 4 >= 2:
            coupling = -coupling
        counts["negative_coupling"] += coupling < 0
        chain = chain_of(i)
        new_metrics = [0, 0, 0, 0]
        decisions = [0, 0, 0, 0]
        for state in range(4):
            bit = chain_bit(state, chain)
            candidates = []
            for previous in (0, 1):
                total = metrics[with_chain_bit(state, chain, previous)] + branch_metric(bit, previous, weight, coupling)
                counts["largest_sum"] = max(counts["largest_sum"], total)
                counts["capped"] += total > METRIC_MAX
                candidates.append(min(total, METRIC_MAX))
            decisions[state] = 1 if candidates[1] < candidates[0] else 0
            new_metrics[state] = candidates[decisions[state]]
            counts["tie"] += candidates[0] == candidates[1]
        floor = min(new_metrics)
        metrics = [m - floor for m in new_metrics]
        if metrics.count(0) > 1 and ((i + 1) % 8 == 0 or i == len(observations) - 1):
            counts["best_state_tie"] += 1
        steps.append({"weight": weight, "coupling": coupling, "metrics": metrics, "decisions": decisions})

    # Ties on the survivor path of a released byte
    decisions = {i: step["decisions"] for i, step in enumerate(steps)}
    for last in range(TRACEBACK_DEPTH - 1, len(steps), 8):
        state = best_state(steps[last]["metrics"])
        for i in range(last, last - TRACEBACK_DEPTH, -1):
            step = steps[i]
            chain = chain_of(i)
            bit = chain_bit(state, chain)
            before = steps[i - 1]["metrics"] if i > 0 else [0, 0, 0, 0]
            sums = [before[with_chain_bit(state, chain, p)] + branch_metric(bit, p, step["weight"], step["coupling"])
                    for p in (0, 1)]
            counts["tie_on_survivor"] += sums[0] == sums[1]
            state = with_chain_bit(state, chain, decisions[i][state])
    return steps, counts


def detect(observations, cross, c0, c1):
    """Bytes of one block, checked against the step-by-step reference."""
    data = trellis(observations, cross, c0, c1)
    steps, counts = trellis_steps(observations, cross, c0, c1)
    for i, step in enumerate(steps):
        if (i + 1) % 8 == 0 and i >= TRACEBACK_DEPTH - 1:
            state = best_state(step["metrics"])
            bits = {}
            for k in range(i, i - TRACEBACK_DEPTH, -1):
                chain = chain_of(k)
                bits[k] = chain_bit(state, chain)
                state = with_chain_bit(state, chain, steps[k]["decisions"][state])
            if pack_bits(bits, i - 39) != data[(i - 39) // 8]:
                raise AssertionError("step reference differs from the model at bit %d" % i)
    return data, counts


# ============================================================================
# Stimulus
# ============================================================================

def random_component(generator, extreme_share):
    if generator.random() < extreme_share:
        return generator.choice((-32768, -32767, 32767, 0, -1, 1))
    return generator.randint(-32768, 32767)


def random_gain(generator, scale):
    return (int(generator.uniform(-scale, scale)), int(generator.uniform(-scale, scale)))


def spacing(generator, paused):
    """Cycles from one strobe to the next."""
    if paused and generator.random() < 0.1:
        return generator.randint(4, 9)
    return 3


def observation_spacing(generator, paused):
    """Cycles from one observation to the next, two strobes at the full rate."""
    if paused and generator.random() < 0.1:
        return generator.randint(7, 20)
    return 6


def random_path(generator, full_scale_ends):
    """Random samples with runs of full-scale values of one sign, which
    saturate the rail filter. The first and last four samples, which the
    filter adds to the zeros outside the block, are full scale or small."""
    path = [(random_component(generator, 0.05), random_component(generator, 0.05)) for _ in range(BLOCK_SAMPLES)]
    for _ in range(12):
        start = generator.randrange(0, BLOCK_SAMPLES - 12)
        value = generator.choice(FULL_SCALE)
        for n in range(start, start + generator.randint(5, 12)):
            path[n] = (value, sat(-value, 16) if generator.random() < 0.5 else value)
    for n in list(range(4)) + list(range(BLOCK_SAMPLES - 4, BLOCK_SAMPLES)):
        if full_scale_ends:
            path[n] = (generator.choice(FULL_SCALE), generator.choice(FULL_SCALE))
        else:
            path[n] = (generator.randint(-3000, 3000), generator.randint(-3000, 3000))
    return path


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def accumulate(totals, counts):
    for name, value in counts.items():
        if name == "largest_sum":
            totals[name] = max(totals.get(name, 0), value)
        elif isinstance(value, list):
            totals.setdefault(name, []).extend(value)
        else:
            totals[name] = totals.get(name, 0) + value


class Case:
    """Combiner stimulus with the expected observations, cross terms and
    bytes. Stimulus lines are 'B gf0 gf1 gn0 gn1 c0 c1' for a block start,
    'C' with the same words for a block that is cut short, and
    'S gap path_valid z0 z1' for a strobe after gap idle cycles.
    Expected lines are 'o x' for each observation with the cross term of
    its Alamouti block, and one byte each for the chain."""

    def __init__(self):
        self.stimulus = []
        self.observed = []
        self.chain = []
        self.counts = {}

    def idle(self, generator, paused, count):
        # Idle strobes carry random samples, which no filter may take
        for _ in range(count):
            self.stimulus.append("S %x 0 %08x %08x" % (spacing(generator, paused), generator.getrandbits(32),
                                                       generator.getrandbits(32)))

    def add_block(self, generator, paused, gain_first, gain_next, c0, c1, path0, path1, data=None):
        reference = combine(gain_first, gain_next, path0, path1)
        observations = observations_of(reference["combined"])
        detected, counts = detect(observations, reference["cross"], c0, c1)
        if data is not None and data != detected:
            raise AssertionError("combined samples differ from the model's trace")
        counts["filter_full_scale"] = sum(1 for path in reference["filtered"] for y in path[::2]
                                          for v in y if v in (-32768, 32767))
        counts["cross_full_scale"] = sum(1 for x in reference["cross"] if x in (-32768, 32767))
        accumulate(self.counts, counts)

        self.stimulus.append("B %08x %08x %08x %08x %04x %04x" % (pack(*gain_first[0]), pack(*gain_first[1]),
                                                                  pack(*gain_next[0]), pack(*gain_next[1]),
                                                                  c0 & 0xFFFF, c1 & 0xFFFF))
        self.idle(generator, paused, generator.randint(2, 12))
        # path_valid stays high from the first sample to the last, as the
        # loop drives it
        for n in range(BLOCK_SAMPLES):
            self.stimulus.append("S %x 1 %08x %08x" % (spacing(generator, paused), pack(*path0[n]), pack(*path1[n])))
        self.idle(generator, paused, 300)

        self.observed += ["%04x %04x" % (o & 0xFFFF, reference["cross"][i // 4] & 0xFFFF)
                          for i, o in enumerate(observations)]
        self.chain += ["%02x" % value for value in detected]

    def add_cut_block(self, generator, paused, count):
        """A block cut short by the next block start, which must clear the
        filter history. Its observations are not checked."""
        gains = (random_gain(generator, 20000), random_gain(generator, 20000))
        self.stimulus.append("C %08x %08x %08x %08x 4000 2496" % (pack(*gains[0]), pack(*gains[1]),
                                                                  pack(*gains[0]), pack(*gains[1])))
        self.idle(generator, paused, 2)
        path = random_path(generator, True)
        for n in range(count):
            self.stimulus.append("S %x 1 %08x %08x" % (spacing(generator, paused), pack(*path[n]),
                                                       pack(*path[BLOCK_SAMPLES - 1 - n])))

    def write(self, directory):
        write_lines(os.path.join(directory, "combiner_stimulus.txt"), self.stimulus)
        write_lines(os.path.join(directory, "combiner_expected.txt"), self.observed)
        write_lines(os.path.join(directory, "chain_expected.txt"), self.chain)


# Gains that pass one component of one path's filter output to each
# observation: 1 and j on path 0, then on path 1
FILTER_GAINS = (
    ((32767, 0), (0, 0)),
    ((0, 32767), (0, 0)),
    ((0, 0), (32767, 0)),
    ((0, 0), (0, 32767)),
)


def combiner_case(generator, blocks, paused):
    """Blocks that show the filter outputs at the observations, two of them
    after a cut block, then random samples and gains. Block 1 of the random
    ones has full-scale gains that take the cross term from positive to
    negative saturation."""
    case = Case()
    for block, gains in enumerate(FILTER_GAINS):
        if block % 2 == 1:
            case.add_cut_block(generator, paused, (1001, 3334)[block // 2])
        case.add_block(generator, paused, gains, gains, 0x4000, 0x2496,
                       random_path(generator, block % 2 == 0), random_path(generator, block % 2 == 1))
    for block in range(blocks):
        c0 = generator.randint(-32768, 32767)
        c1 = generator.randint(-32768, 32767)
        scale = (4000, 20000, 32768)[block % 3]
        gain_first = (random_gain(generator, scale), random_gain(generator, scale))
        gain_next = (random_gain(generator, scale), random_gain(generator, scale))
        if block == 1:
            gain_first = ((-32768, -32768), (32767, -32768))
            gain_next = ((32767, 32767), (32767, -32768))
        case.add_block(generator, paused, gain_first, gain_next, c0, c1,
                       random_path(generator, True), random_path(generator, False))
    return case


def model_case(generator, paused, streams):
    """Blocks of the whole model on received streams: the interpolated
    samples of its trace go in, its bytes are expected."""
    import detection_limits
    import generate_cases

    references, gram, shift, settings = generate_cases.model_inputs()
    case = Case()
    for seed, phase, sigma, c1 in streams:
        samples, marks, _ = detection_limits.stream(seed, 1, (0.35, 0.35), phase, (0.3, 0.3), sigma)
        trial = dict(settings)
        if c1 is not None:
            trial["C1"] = c1
        trace = {}
        result = stc_model.run(samples, marks, references, gram, shift, trial, trace)
        block = result["blocks"][0]
        pilots = {pilot["mark"]: pilot["estimate"] for pilot in result["pilots"]}
        first = pilots[block["opening"]]["gain"]
        following = pilots[block["closing"]]["gain"]
        z = trace["blocks"][0]["z"]
        reference = combine(first, following, z[0], z[1])
        if reference["combined"] != trace["blocks"][0]["combined"] or reference["cross"] != trace["blocks"][0]["cross"]:
            raise AssertionError("combiner reference differs from the model's trace")

        # The chain coupling must change bytes, or the case proves nothing
        uncoupled = trellis(observations_of(reference["combined"]), reference["cross"], trial["C0"], 0)
        changed = sum(1 for a, b in zip(uncoupled, block["bytes"]) if a != b)
        if changed == 0:
            raise AssertionError("stream at %d degrees gives the same bytes without coupling" % phase)
        case.counts.setdefault("bytes_changed_by_coupling", []).append(changed)
        case.add_block(generator, paused, first, following, trial["C0"], trial["C1"], z[0], z[1], block["bytes"])
    return case


def synthetic_block(generator, level, beta, noise, cross_values):
    """Observations of random bits with the chain coupling of section 4.7."""
    bits = [generator.randint(0, 1) for _ in range(BLOCK_BITS)]
    x = [2 * b - 1 for b in bits]
    cross = [generator.choice(cross_values) for _ in range(ALAMOUTI_BLOCKS)]
    observations = []
    for i in range(BLOCK_BITS):
        step = 3 if i % 2 == 0 else 1
        before = x[i - step] if i - step >= 0 else 0
        after = x[i + 4 - step] if i + 4 - step < BLOCK_BITS else 0
        sign = 1 if i % 4 < 2 else -1
        value = level * x[i] + sign * beta * cross[i // 4] * (before + after) / 32768.0
        observations.append(sat(int(round(value + generator.gauss(0, noise))), 16))
    return observations, cross


def trellis_case(generator, blocks, paused):
    """Observations and cross terms straight into the trellis. Stimulus lines
    are 'B c0 c1' for a block start, 'S gap o x' for observation o with the
    cross term x of its Alamouti block, after gap idle cycles, and 'D' to
    wait for block_done. Expected lines hold one byte each."""
    settings = [
        # level, beta, noise, cross terms, C0, C1
        (9000, 3000, 2500, (12000, 8000, -30000), 0x4000, 0x2496),
        (9000, 3000, 2500, (-12000, -20000), 0x4000, -0x2496),
        (20000, 0, 30000, (-32768, 32767, 0), -32768, -32768),
        (400, 200, 300, (-100, 0, 100), 0x7FFF, 0x7FFF),
        (8, 4, 6, (3, -3, 0), 0x4000, 0x4000),
        (12000, 0, 4000, (20000,), 0, 0x3000),
        (0, 0, 0, (0,), 0x4000, 0x2496),
    ]
    stimulus = []
    expected = []
    totals = {}
    for block in range(blocks):
        level, beta, noise, cross_values, c0, c1 = settings[block % len(settings)]
        observations, cross = synthetic_block(generator, level, beta, noise, cross_values)

        # Full-scale observations saturate w
        if block % len(settings) == 2:
            observations = [generator.choice((-32768, 32767, -1, 0, 1)) for _ in range(BLOCK_BITS)]
        data, counts = detect(observations, cross, c0, c1)
        accumulate(totals, counts)
        stimulus.append("B %04x %04x" % (c0 & 0xFFFF, c1 & 0xFFFF))
        for i in range(BLOCK_BITS):
            stimulus.append("S %x %04x %04x" % (observation_spacing(generator, paused), observations[i] & 0xFFFF,
                                                cross[i // 4] & 0xFFFF))
        stimulus.append("D")
        expected += ["%02x" % value for value in data]
    return stimulus, expected, totals


def main():
    parser = argparse.ArgumentParser(description="Detector unit cases from the reference model")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=3)
    parser.add_argument("--paused", action="store_true", help="irregular strobes and gaps")
    parser.add_argument("--streams", action="store_true", help="blocks of the whole model at 90 and 270 degrees")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    generator = random.Random(arguments.seed)

    if arguments.streams:
        # seed, gain phase, noise, C1 (None for the default)
        case = model_case(generator, arguments.paused, [(4200, 90, 0.2, None), (4380, 270, 0.2, None),
                                                        (4290, 90, 0.15, -0x2496)])
    else:
        case = combiner_case(generator, arguments.blocks, arguments.paused)
    case.write(arguments.directory)

    stimulus, expected, totals = trellis_case(generator, arguments.blocks + 4, arguments.paused)
    write_lines(os.path.join(arguments.directory, "trellis_stimulus.txt"), stimulus)
    write_lines(os.path.join(arguments.directory, "trellis_expected.txt"), expected)
    with open(os.path.join(arguments.directory, "counts.txt"), "w") as handle:
        for name, value in sorted(case.counts.items()):
            handle.write("chain %s %s\n" % (name, value))
        for name, value in sorted(totals.items()):
            handle.write("trellis %s %s\n" % (name, value))


if __name__ == "__main__":
    main()
