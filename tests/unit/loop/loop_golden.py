# ----------------------------------------------------------------------------
# loop_golden.py
# Expected loop outputs from the reference model
# ----------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import stc_model  # noqa: E402
from fixed_point import asr, rnd, sat, wrap  # noqa: E402
from tables import DIFFERENCE_SHIFT, DIFFERENCE_SLOPE  # noqa: E402

BUFFER_SAMPLES = stc_model.BUFFER_SAMPLES
BLOCK_SAMPLES = stc_model.BLOCK_SAMPLES
UPDATE_LAG = stc_model.LOOP_LATENCY


class CircularMemory:
    """The buffer as the loop's path ports see it: addresses wrap."""

    def __init__(self, samples):
        self.samples = samples

    def read(self, index, written):
        return self.samples[index % BUFFER_SAMPLES]


def gain_ramp(first, following, block):
    """G[j] of one component for Alamouti block j."""
    accumulator = first * 65536 + block * stc_model.GAIN_STEP * (following - first)
    return sat(rnd(accumulator, 16), 16)


def difference_preset(delays, delays_next):
    change = (delays_next[0] - delays_next[1]) - (delays[0] - delays[1])
    return rnd(change * DIFFERENCE_SLOPE, DIFFERENCE_SHIFT)


def run_block(memory, base, delays, delays_next, gain_first, gain_next, kp, ki):
    """Interpolated samples z0[n], z1[n] and the gains of one block from the
    model's trace, and the loop's figures.

    memory holds BUFFER_SAMPLES (I, Q) pairs, delays are 24-bit integers of
    pilots k and k + 1, gains (I, Q) pairs per antenna.
    """
    first = {'gain': tuple(tuple(g) for g in gain_first), 'delay': tuple(delays)}
    following = {'gain': tuple(tuple(g) for g in gain_next), 'delay': tuple(delays_next)}
    trace = {}

    # The trellis coefficients do not reach the loop
    stc_model.detect_block(CircularMemory(memory), base, first, following, 0,
                           {'KP': kp, 'KI': ki, 'C0': 0x4000, 'C1': 0}, trace)

    # Delay used by each sample, and the samples each strobe takes
    initial = [wrap(delays[a], stc_model.DELAY_WIDTH) for a in range(2)]
    used = [[initial[a]] * UPDATE_LAG + [tau[a] for tau in trace['tau'][:BLOCK_SAMPLES - UPDATE_LAG]]
            for a in range(2)]
    largest_step = 0
    takes = {0: 0, 1: 0, 2: 0}
    for a in range(2):
        for n in range(1, BLOCK_SAMPLES):
            step = wrap(used[a][n] - used[a][n - 1], stc_model.DELAY_WIDTH)
            largest_step = max(largest_step, abs(step))
            if n >= UPDATE_LAG:
                take = 1 + asr(used[a][n], 8) - asr(used[a][n - 1], 8)
                takes[take] = takes.get(take, 0) + 1
    return trace['z'], {'largest_step': largest_step, 'takes': takes, 'gains': trace['gains'],
                        'difference_preset': difference_preset(delays, delays_next)}
