#!/usr/bin/env python3
# Close collision trials on the reference model

import argparse
import os
import shutil
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import biya_model
import make_cases

START = 400
LENGTH = 2800


def syndromes(count):
    # Return the remainder of a one followed by k zeros, for k up to count
    values = []
    value = 1
    for _ in range(count):
        values.append(value)
        value <<= 1
        if value & (1 << 24):
            value ^= make_cases.POLYNOMIAL
    return np.array(values, dtype=np.int64)


SYNDROMES = syndromes(160)


def remainder(bits, tail=0):
    # Sum the syndromes of the set bits, which gives the generator's remainder much faster
    bits = np.asarray(bits)
    ones = np.nonzero(bits)[0]
    if len(ones) == 0:
        return 0
    return int(np.bitwise_xor.reduce(SYNDROMES[len(bits) + tail - 1 - ones]))


def reply_bits(rng, long, planted=None):
    # Draw bits as make_cases does, from the same generator calls
    count = 112 if long else 56
    bits = rng.integers(0, 2, count).astype(np.uint8)
    bits[:5] = make_cases.format_bits(17 if long else 11, 5)
    if planted:
        for index, pattern in planted:
            bits[index:index + len(pattern)] = pattern
    bits[count - 24:] = make_cases.format_bits(remainder(bits[:count - 24], 24), 24)
    return bits


def false_start(bits):
    # Find the patterns 1,1,x,0,0 and 0,0,x,1,1 of make_cases at once
    ones = np.asarray(bits, dtype=bool)
    zeros = ~ones
    after = ones[:-4] & ones[1:-3] & zeros[3:-1] & zeros[4:]
    before = zeros[:-5] & zeros[1:-4] & ones[4:-1] & ones[5:]
    return bool(after.any() or before.any())


# Draw the scenes with the same results in a fraction of the time
make_cases.remainder = remainder
make_cases.crc24 = lambda bits: remainder(bits, 24)
make_cases.reply_bits = reply_bits
make_cases.false_start = false_start


def near(first, second):
    return abs(first - second) <= 2


def trial(seed, lobe, folder):
    # Play one scene of two collisions that end 1 us apart and return its passes by reply name
    rng = np.random.default_rng(seed)
    lead_1 = int(rng.integers(200, 301))
    lead_2 = int(rng.integers(200, 301))
    replies = make_cases.lobe_scene(rng, START, lead_1, lead_2, lobe)
    make_cases.CASE_DIR = folder
    make_cases.write_case("trial", LENGTH, replies, rng, "pair trial", noise_sigma=0.0)
    config = biya_model.Config()
    config.write(0x0000, 0x7)
    top, partitions = biya_model.run_model(os.path.join(folder, "trial.vec"), config)
    starts = {reply.name: reply.start for reply in replies}

    def name(start):
        return next((key for key, value in starts.items() if near(start, value)), "F%d" % start)

    passes = [(name(p["a_start"]), name(p["b_start"]), p["skipped"]) for p in top.passes]
    served = {(a, b) for a, b, skipped in passes if not skipped}
    return lead_1, lead_2, passes, ("A1", "B1") in served and ("A2", "B2") in served


def main():
    parser = argparse.ArgumentParser(description="close collision trials on the reference model")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--seeds", type=int, default=64)
    parser.add_argument("--no-lobe", action="store_true", help="leave out A1's lobe on partition 1")
    arguments = parser.parse_args()
    folder = tempfile.mkdtemp(prefix="pair_trials_")
    good = 0
    try:
        for seed in range(arguments.first, arguments.first + arguments.seeds):
            lead_1, lead_2, passes, both = trial(seed, not arguments.no_lobe, folder)
            good += both
            text = ", ".join("%s-%s%s" % (a, b, " skipped" if skipped else "") for a, b, skipped in passes)
            print("seed %d: leads %d and %d, %s: %s" % (seed, lead_1, lead_2, "served" if both else "MISSED", text),
                  flush=True)
    finally:
        shutil.rmtree(folder)
    print("A1-B1 and A2-B2 both served in %d of %d scenes" % (good, arguments.seeds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
