#!/usr/bin/env python3
import filecmp
import os
import random
import subprocess
import sys
import traceback

import gen_vectors
import wexford_model as model


REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = os.path.join(REPOSITORY, "build", "model")


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


# ARITHMETIC

def check_weights(correction):
    expect(model.weights(1000, 2000, 3000), model.Weights(g=1024, res=2500, W=838, e=209), "ordinary")
    expect(model.weights(5000, 1000, 30000), model.Weights(g=4095, res=20003, W=419, e=418), "gain limit")
    expect(model.weights(1000, 1000, 1000), model.Weights(g=2048, res=128, W=4095, e=2047), "residual floor")
    expect(model.weights(-300, 1000, 5000).W, 0, "negative correlation")
    expect(model.weights(0, 0, 0).W, 0, "all-zero sums")
    expect(model.weights(10, 30000, 5000).g, 0, "gain below one step")


def check_max_star(correction):
    cases = ((10, 10, 13), (10, 11, 13), (13, 10, 15), (10, 14, 15),
             (0, 8, 9), (9, 0, 9), (100, 0, 100))
    for x, y, expected in cases:
        expect(model.max_star(x, y, correction), expected, f"max*({x}, {y})")


def check_branch_metric(correction):
    gammas = model.branch_metrics(100, -50, 20, 7)
    expect(gammas[0], 16384 + 300 - 50 - 20 + 7, "state 0, bit 0")
    expect(gammas[7], 16384 - 300 + 50 - 20 - 7, "state 3, bit 1")
    expect(gammas[5], 16384 - 100 + 50 - 7, "state 2, bit 1")
    expect(model.branch_metrics(4095, 4095, 8188, 123)[7], 0, "lower clamp")


def check_normalization(correction):
    expect(model.normalize([0x20005, 0x30000, 0x20001, 0x2FFFF]), [5, 0x10000, 1, 0xFFFF], "all above")
    expect(model.normalize([0x20005, 0x1FFFF, 0x20001, 0x2FFFF]), [0x20005, 0x1FFFF, 0x20001, 0x2FFFF],
           "one below")
    try:
        model.normalize([1 << 18, 1 << 18, 1 << 18, 1 << 18])
    except model.RangeError:
        return
    raise AssertionError("a metric of 2^18 passed the range check")


# TRELLIS

def best_path_llrs(gammas, initial_state):
    length = len(gammas)
    best = [[None, None] for _ in range(length)]
    for start in range(4):
        for path in range(1 << length):
            state = start
            metric = model.METRIC_START if start == initial_state else 0
            bits = [(path >> k) & 1 for k in range(length)]
            for k, bit in enumerate(bits):
                metric += gammas[k][2 * state + bit]
                state = 2 * bit + (state >> 1)
            for k, bit in enumerate(bits):
                if best[k][bit] is None or metric > best[k][bit]:
                    best[k][bit] = metric
    return [zero - one for zero, one in best]


def check_short_trellis(correction):
    # Without the correction term the APP LLR is the best-path difference, and with
    # at most two windows the acquisition starts at the trellis end, so it is exact.
    generator = random.Random(5)
    for window_length in (4, 5, 8):
        for initial_state in range(4):
            gammas = [[generator.randrange(32768) for _ in range(8)] for _ in range(8)]
            expect(model.detect(gammas, initial_state, window_length, correction=()),
                   best_path_llrs(gammas, initial_state),
                   f"window {window_length}, initial state {initial_state}")


def check_prior_only_trellis(correction):
    generator = random.Random(6)
    weighted = [generator.randrange(-124, 124) for _ in range(100)]
    gammas = [model.branch_metrics(0, 0, 0, u) for u in weighted]
    expect(model.detect(gammas, 2, 32, correction), [2 * u for u in weighted], "APP LLR")


# PASSES

def check_silent_channel(correction):
    config = model.Config()
    samples = [0] * model.BLOCK_SAMPLES
    generator = random.Random(7)
    priors = [generator.getrandbits(32) for _ in range(model.WORDS)]
    expect(set(model.run_pass(0, samples, config)), {0}, "pass 0")
    expect(set(model.run_pass(4, samples, config, priors)), {0}, "pass 4")


def check_noiseless_block(correction):
    config = model.Config()
    bits, samples = model.generate_block(8, config, model.Channel(1.0), model.Channel(0.8))
    result = model.run_block(samples, config, model.DecoderStandIn(bits))
    for pass_number, words in enumerate(result.extrinsic):
        expect(model.bit_errors(bits, model.unpack_llrs(words)), 0, f"errors in pass {pass_number}")


def check_weak_channel_block(correction):
    block = gen_vectors.BLOCKS[8]
    _, samples = model.generate_block(block.seed, block.config, block.rhcp, block.lhcp)
    rails = model.split_rails(samples)
    for channel, weights in zip(("RHCP", "LHCP"), model.segment_weights(0, rails, block.config, None)[0]):
        if not (weights.res < 512 and 0 < weights.W < 4095):
            raise AssertionError(f"block_08 {channel} preamble weights {weights} are not near the residual floor")


def check_generator_determinism(correction):
    generator = os.path.join(REPOSITORY, "model", "gen_vectors.py")
    outputs = [os.path.join(SCRATCH, "determinism", run) for run in ("first", "second")]
    for output in outputs:
        subprocess.run([sys.executable, generator, "--blocks", "0", "7", "--output", output],
                       check=True, stdout=subprocess.DEVNULL)
    for block in ("block_00", "block_07"):
        names = ["config.hex", "samples.hex", "priors.hex", "extrinsic.hex"]
        first, second = (os.path.join(output, block) for output in outputs)
        match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
        expect(mismatch + errors, [], f"{block} files that differ")


CHECKS = (
    check_weights,
    check_max_star,
    check_branch_metric,
    check_normalization,
    check_short_trellis,
    check_prior_only_trellis,
    check_silent_channel,
    check_noiseless_block,
    check_weak_channel_block,
    check_generator_determinism,
)


def main(correction=model.CORRECTION):
    failures = 0
    for check in CHECKS:
        try:
            check(correction)
            print(f"PASS {check.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
