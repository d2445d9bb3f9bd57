#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_loop_tests.py
# Tracking loop unit tests against the integer golden
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import subprocess
import sys

import loop_golden as golden

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = ['detector_tables_pkg.sv', 'clock_gate.sv', 'gain_interpolator.sv', 'delay_interpolator.sv',
       'delay_tracking_loop.sv']
# The clock gate wrapper needs the kit's cell model.
KIT_CELLS = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2', 'verilog', 'sg13g2_stdcell.v')
VERILATOR = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '4', '-Wno-fatal',
             os.path.join(HERE, '..', 'detector', 'lint.vlt')]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def unsigned(value, width):
    return value & ((1 << width) - 1)


def pack(pair):
    return (unsigned(pair[0], 16) << 16) | unsigned(pair[1], 16)


def offset_signal(rng, amplitude, timing):
    """Offset QPSK-like samples at two per bit, shaped by a half-sine."""
    bits = [rng.choice((-1, 1)) for _ in range(golden.BUFFER_SAMPLES // 2 + 8)]
    samples = []
    for n in range(golden.BUFFER_SAMPLES):
        t = n / 2.0 + timing
        value = [0.0, 0.0]
        for k in range(int(t) - 2, int(t) + 3):
            if 0 <= k < len(bits):
                distance = t - k
                if abs(distance) < 1.0:
                    value[k % 2] += bits[k] * math.cos(math.pi * distance / 2)
        noise = (rng.gauss(0, 0.05), rng.gauss(0, 0.05))
        samples.append(tuple(max(-32768, min(32767, int(round(amplitude * (v + e)))))
                             for v, e in zip(value, noise)))
    return samples


def random_signal(rng, extreme):
    choices = (-32768, 32767, -32767, 0)
    samples = []
    for _ in range(golden.BUFFER_SAMPLES):
        if extreme:
            samples.append((rng.choice(choices), rng.choice(choices)))
        else:
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return samples


def random_gain(rng, magnitude):
    angle = rng.uniform(-math.pi, math.pi)
    return (int(round(magnitude * 32767 * math.cos(angle))), int(round(magnitude * 32767 * math.sin(angle))))


def block_parameters(rng, base, loop_gain, gain_magnitude=0.5):
    delays = [rng.randint(-2176, 2048) for _ in range(2)]
    following = [rng.randint(-2176, 2048) for _ in range(2)]
    first = [random_gain(rng, gain_magnitude) for _ in range(2)]
    gain_next = [random_gain(rng, gain_magnitude) for _ in range(2)]
    return {'base': base, 'delays': delays, 'delays_next': following, 'first': first, 'next': gain_next,
            'kp': loop_gain & 15, 'ki': (loop_gain >> 8) & 15, 'loop_gain': loop_gain}


def stream_case(rng, name, phase, sigma, delays):
    """A block of the whole model on a received stream: the buffer holds the
    stream from its first mark, and the block takes the model's estimates."""
    import detection_limits
    import generate_cases
    import stc_model

    references, gram, shift, settings = generate_cases.model_inputs()
    samples, marks, _ = detection_limits.stream(rng.randint(1, 1 << 20), 1, (0.35, 0.35), phase, delays, sigma)
    trace = {}
    result = stc_model.run(samples, marks, references, gram, shift, settings, trace)
    estimates = {pilot['mark']: pilot['estimate'] for pilot in result['pilots']}
    record = result['blocks'][0]
    block = {'base': record['opening'] + stc_model.PILOT_SAMPLES,
             'delays': list(estimates[record['opening']]['delay']),
             'delays_next': list(estimates[record['closing']]['delay']),
             'first': list(estimates[record['opening']]['gain']),
             'next': list(estimates[record['closing']]['gain']),
             'kp': settings['KP'], 'ki': settings['KI'],
             'loop_gain': (settings['KI'] << 8) | settings['KP']}
    memory = samples[:golden.BUFFER_SAMPLES]
    case = {'name': name, 'mode': 0, 'ready': 12, 'memory': memory, 'blocks': [block]}

    # The buffer must give the model's own block, and the Alamouti error
    # must move the delays, or the case does not test it
    z, _ = golden.run_block(memory, block['base'], block['delays'], block['delays_next'],
                            block['first'], block['next'], block['kp'], block['ki'])
    if z != trace['blocks'][0]['z']:
        raise AssertionError('%s: the buffer does not hold the model\'s block' % name)
    original = stc_model.timing_error
    stc_model.timing_error = lambda w, b: 0
    try:
        without, _ = golden.run_block(memory, block['base'], block['delays'], block['delays_next'],
                                      block['first'], block['next'], block['kp'], block['ki'])
    finally:
        stc_model.timing_error = original
    if without == z:
        raise AssertionError('%s: the Alamouti error changes no sample' % name)
    return case


def make_cases(seed):
    rng = random.Random(seed)
    cases = []

    cases.append({'name': 'default_gain', 'mode': 0, 'ready': 12,
                  'memory': offset_signal(rng, 14000, 0.3),
                  'blocks': [block_parameters(rng, 300, 0x005)]})

    cases.append({'name': 'irregular_strobes', 'mode': 1, 'ready': 7,
                  'memory': offset_signal(rng, 20000, 0.7),
                  'blocks': [block_parameters(rng, 41, 0x108)]})

    cases.append({'name': 'full_scale_samples', 'mode': 0, 'ready': 12,
                  'memory': random_signal(rng, True),
                  'blocks': [block_parameters(rng, 1000, 0x003, 0.999)]})

    cases.append({'name': 'random_samples_two_blocks', 'mode': 1, 'ready': 3,
                  'memory': random_signal(rng, False),
                  'blocks': [block_parameters(rng, 7160, 0x206),
                             block_parameters(rng, 3, 0x005)]})

    # Drives the delays across several whole samples in both directions
    cases.append({'name': 'fast_drift', 'mode': 0, 'ready': 12,
                  'memory': random_signal(rng, False),
                  'blocks': [block_parameters(rng, 5000, 0x30A)]})

    # Largest delay change of either sign, so the preset of the
    # differential integrator takes its extremes
    extreme = block_parameters(rng, 2000, 0x10A)
    extreme['delays'], extreme['delays_next'] = [-2176, 2048], [2048, -2176]
    reverse = block_parameters(rng, 6000, 0x10A)
    reverse['delays'], reverse['delays_next'] = [2048, -2176], [-2176, 2048]
    cases.append({'name': 'delay_change_extremes', 'mode': 1, 'ready': 5,
                  'memory': offset_signal(rng, 16000, 0.1), 'blocks': [extreme, reverse]})

    # Changes at a rounding tie of the preset (32 mod 64) of either sign,
    # and the ends of the 15-bit input
    limits = []
    for number, (delays, following) in enumerate((([2048, -2176], [-2096, 2096]), ([-2096, 2096], [2048, -2176]),
                                                  ([0, 0], [16383, 0]), ([0, 0], [0, 16384]))):
        block = block_parameters(rng, 1500 * number + 700, 0x10A)
        block['delays'], block['delays_next'] = delays, following
        limits.append(block)
    cases.append({'name': 'delay_change_limits', 'mode': 0, 'ready': 9,
                  'memory': offset_signal(rng, 16000, 0.6), 'blocks': limits})

    # Gains 90 degrees apart, where each path's own error vanishes and only
    # the Alamouti error holds the common delay
    cases.append(stream_case(rng, 'phase_90', 90, 0.05, (0.3, 0.3)))
    cases.append(stream_case(rng, 'phase_90_skew', 90, 0.05, (-0.2, 0.6)))
    return cases


def write_case(prefix, case):
    with open(prefix + '.header', 'w') as f:
        f.write('%08x\n%08x\n%08x\n%08x\n' % (len(case['blocks']), case['mode'], case['ready'], 0))
    with open(prefix + '.blocks', 'w') as f:
        for block in case['blocks']:
            change = (block['delays_next'][0] - block['delays_next'][1]) - (block['delays'][0] - block['delays'][1])
            words = [block['base'],
                     unsigned(block['delays'][0], 24), unsigned(block['delays'][1], 24),
                     pack(block['first'][0]), pack(block['first'][1]),
                     pack(block['next'][0]), pack(block['next'][1]),
                     block['loop_gain'], unsigned(change, 15)]
            f.write(''.join('%08x\n' % w for w in words))
    with open(prefix + '.memory', 'w') as f:
        f.write(''.join('%08x\n' % pack(s) for s in case['memory']))


def expected_lines(case):
    lines = []
    gain_lines = []
    figures = []
    for block in case['blocks']:
        z, summary = golden.run_block(case['memory'], block['base'], block['delays'], block['delays_next'],
                                      block['first'], block['next'], block['kp'], block['ki'])
        figures.append(summary)
        lines += ['%08x %08x' % (pack(z[0][n]), pack(z[1][n])) for n in range(golden.BLOCK_SAMPLES)]
        for j in range(golden.BLOCK_SAMPLES // 8):
            gain_lines += ['%08x %08x' % (pack(summary['gains'][0][j]), pack(summary['gains'][1][j]))] * 16
    return lines, gain_lines, figures


def compare(problems, what, got, expected):
    if len(got) != len(expected):
        problems.append('%d %s, %d expected' % (len(got), what, len(expected)))
    for n, (line, reference) in enumerate(zip(got, expected)):
        if line != reference:
            problems.append('%s line %d: got %s, expected %s' % (what, n, line, reference))
            break


def read_lines(path):
    return open(path).read().split('\n')[:-1] if os.path.exists(path) else []


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def flip(line):
    """The line with its first hex digit changed."""
    return '%x' % (int(line[0], 16) ^ 1) + line[1:]


def build(work, rtl):
    sources = [os.path.join(rtl, name) for name in RTL] + [KIT_CELLS, os.path.join(HERE, 'loop_testbench.sv')]
    command = VERILATOR + ['--top-module', 'loop_testbench',
                           '-Mdir', os.path.join(work, 'obj'), '-o', 'loop_testbench'] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(work, 'obj', 'loop_testbench')


def run_case(binary, work, case, wrong=None):
    prefix = os.path.join(work, case['name'])
    write_case(prefix, case)
    result = prefix + '.result'
    gains = prefix + '.gains'
    for path in (result, gains):
        if os.path.exists(path):
            os.remove(path)
    output = subprocess.run([binary, '+case=' + prefix, '+result=' + result, '+gains=' + gains],
                            capture_output=True, text=True, timeout=600).stdout
    expected, expected_gains, figures = expected_lines(case)
    if wrong == 'samples':
        expected[len(expected) // 2] = flip(expected[len(expected) // 2])
    elif wrong == 'gains':
        expected_gains[len(expected_gains) // 3] = flip(expected_gains[len(expected_gains) // 3])
    problems = [line for line in output.splitlines() if line.startswith('ERROR:')]
    for figure in figures:
        if figure['largest_step'] > 255:
            problems.append('delay step %d exceeds one sample' % figure['largest_step'])
    if 'ERRORS 0' not in output:
        problems.append('testbench did not finish cleanly')
    compare(problems, 'samples', read_lines(result), expected)
    compare(problems, 'gains', read_lines(gains), expected_gains)
    takes = [line for line in output.splitlines() if line.startswith('TAKES')]
    return problems, figures, takes


# ----------------------------------------------------------------------------
# Gain ramp alone
# ----------------------------------------------------------------------------

GAIN_BLOCKS = 800
GAIN_RAMPS = 8


def gain_ramps(seed):
    rng = random.Random(seed)
    extremes = [((-32768, 32767), (32767, -32768)), ((32767, 32767), (-32768, -32768))]
    ramps = []
    for r in range(GAIN_RAMPS):
        if r < len(extremes):
            first, following = extremes[r]
            ramps.append((first, following, following, first))
        else:
            ramps.append(tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)))
    return ramps


def run_gain_case(work, rtl, seed, wrong=False):
    sources = [os.path.join(rtl, name) for name in ('clock_gate.sv', 'gain_interpolator.sv')]
    sources += [KIT_CELLS, os.path.join(HERE, 'gain_testbench.sv')]
    subprocess.run(VERILATOR + ['--top-module', 'gain_testbench',
                                '-Mdir', os.path.join(work, 'gain_obj'), '-o', 'gain_testbench'] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    ramps = gain_ramps(seed)
    prefix = os.path.join(work, 'gain_ramps')
    with open(prefix + '.words', 'w') as f:
        for ramp in ramps:
            f.write(''.join('%08x\n' % pack(g) for g in ramp))
    expected = []
    for first0, first1, next0, next1 in ramps:
        for j in range(GAIN_BLOCKS + 1):
            gains = [tuple(golden.gain_ramp(f[c], n[c], j) for c in range(2))
                     for f, n in ((first0, next0), (first1, next1))]
            expected.append('%08x %08x' % (pack(gains[0]), pack(gains[1])))
    if wrong:
        expected[1000] = flip(expected[1000])
    output = subprocess.run([os.path.join(work, 'gain_obj', 'gain_testbench'),
                             '+case=' + prefix + '.words', '+result=' + prefix + '.result'],
                            capture_output=True, text=True, timeout=600).stdout
    problems = []
    if 'GAINS DONE' not in output:
        problems.append('testbench did not finish')
    got = open(prefix + '.result').read().split('\n')[:-1] if os.path.exists(prefix + '.result') else []
    if len(got) != len(expected):
        problems.append('%d gains, %d expected' % (len(got), len(expected)))
    for n, (line, reference) in enumerate(zip(got, expected)):
        if line != reference:
            problems.append('ramp %d block %d: got %s, expected %s'
                            % (n // (GAIN_BLOCKS + 1), n % (GAIN_BLOCKS + 1), line, reference))
            break
    return problems


def check_wrong(binary, args):
    missed = []
    problems = run_gain_case(args.work, args.rtl, args.seed, wrong=True)
    print('gain_ramps with a wrong expected gain: %s' % (problems[0] if problems else 'PASSED'))
    if not problems:
        missed.append('gain_ramps')
    for number, case in enumerate(make_cases(args.seed)):
        wrong = 'samples' if number % 2 == 0 else 'gains'
        problems, _, _ = run_case(binary, args.work, case, wrong)
        print('%s with a wrong expected %s: %s' % (case['name'], wrong, problems[0] if problems else 'PASSED'))
        if not problems:
            missed.append(case['name'])
    if missed:
        print('wrong expectations passed in %s' % ', '.join(missed))
        return 1
    print('every case failed its wrong expectation')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'rtl_loop', 'unit'))
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'), help='folder of the RTL under test')
    parser.add_argument('--wrong', action='store_true',
                        help='one wrong expected sample or gain per case; passes only if every case fails')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.rtl)
    if args.wrong:
        return check_wrong(binary, args)
    passed = failed = 0
    problems = run_gain_case(args.work, args.rtl, args.seed)
    if problems:
        failed += 1
        print('FAIL gain_ramps: %s' % '; '.join(problems[:4]))
    else:
        passed += 1
        print('PASS gain_ramps (%d ramps of %d blocks)' % (GAIN_RAMPS, GAIN_BLOCKS))
    for case in make_cases(args.seed):
        problems, figures, takes = run_case(binary, args.work, case)
        steps = ', '.join('largest step %d, takes %s, preset %d'
                          % (f['largest_step'], f['takes'], f['difference_preset']) for f in figures)
        if problems:
            failed += 1
            print('FAIL %s: %s' % (case['name'], '; '.join(problems[:4])))
        else:
            passed += 1
            print('PASS %s (%s) %s' % (case['name'], steps, ' '.join(takes)))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
