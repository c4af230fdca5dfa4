#!/usr/bin/env python3
# Copy decision trials on the reference model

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
import scheduler

KINDS = ("short", "long", "end_under")
SPACING = 2600


def former_rule(self, work, own_low, other, their_low, offset):
    # Decide by bits 55 and 56 alone, as the scheduler did before both ends were read
    if offset > 0:
        early_low, later_low = own_low, their_low
    else:
        early_low, later_low = their_low, own_low
    early_ends = not early_low[55] and early_low[56]
    later_ends = not later_low[55] and later_low[56]
    if early_ends != later_ends:
        return early_ends
    return None


def scene(rng, base, kind, after, amplitude):
    # Place A at 60 and R under it at A's bit index, with A's bits planted for a false start one bit from R
    long_a = kind != "short"
    long_r = kind == "long"
    if kind == "end_under":
        index = int(rng.integers(6, 36))
    elif kind == "long":
        index = int(rng.integers(6, 90))
    else:
        index = int(rng.integers(6, 40))
    a_bits = make_cases.reply_bits(rng, long_a, make_cases.copy_planted(index, after))
    a = make_cases.Reply(a_bits, base, make_cases.partition_gains(rng, 60), 0.0, 0.0, "A")
    while True:
        bits = make_cases.reply_bits(rng, long_r)
        if bits[-1] == 0:
            break
    r = make_cases.Reply(bits, base + 80 + 10 * index, make_cases.partition_gains(rng, amplitude), 0.0, 0.0, "R")
    return [a, r]


def queued(seed, after, amplitude, folder):
    # Play one short R at A's bit 6 to 11 under a long A alone, and return whether R is queued
    rng = np.random.default_rng(seed)
    index = int(rng.integers(6, 12))
    a_bits = make_cases.reply_bits(rng, True, make_cases.copy_planted(index, after))
    a = make_cases.Reply(a_bits, 2865, make_cases.partition_gains(rng, 60), 0.0, 0.0, "A")
    while True:
        bits = make_cases.reply_bits(rng, False)
        if bits[-1] == 0:
            break
    r = make_cases.Reply(bits, 2945 + 10 * index, make_cases.partition_gains(rng, amplitude), 0.0, 0.0, "R")
    make_cases.CASE_DIR = folder
    make_cases.write_case("scene", 5600, [a, r], rng, "copy scene", noise_sigma=0.0)
    config = biya_model.Config()
    config.write(0x2004, 0x18)
    config.write(0x2010, 0x100F)
    top, partitions = biya_model.run_model(os.path.join(folder, "scene.vec"), config)
    return any(abs((m["words"][0] >> 32) - r.start) <= 2 for m in top.messages)


def run(kind, seed, scenes, folder):
    # Play one run of scenes and return the decided pairs that hold R, as (right, wrong)
    rng = np.random.default_rng(seed)
    replies = []
    for i in range(scenes):
        replies += scene(rng, 65 + SPACING * i, kind, i % 2 == 0, 40 if (i // 2) % 2 == 0 else 55)
    make_cases.CASE_DIR = folder
    make_cases.write_case("trial", SPACING * scenes, replies, rng, "copy trial", noise_sigma=0.0)
    decisions = []
    decide = scheduler.Scheduler.decide_copy

    # Log each copy with the entry taken as real, which is none for a copy found by its own bits
    def logged(self):
        work = self.work
        shifted = work.shifted
        pending = self.copy_pending
        decide(self)
        partner = self.table[work.partner].start if work.partner is not None else None
        if work.shifted and not shifted:
            decisions.append((partner, work.start))
        elif self.copy_pending is not None and pending is None:
            decisions.append((work.start, partner))

    scheduler.Scheduler.decide_copy = logged
    try:
        config = biya_model.Config()
        config.write(0x2004, 0x18)
        config.write(0x2010, 0x100F)
        biya_model.run_model(os.path.join(folder, "trial.vec"), config)
    finally:
        scheduler.Scheduler.decide_copy = decide
    starts = [r.start for r in replies if r.name == "R"]
    right = 0
    wrong = 0
    for real, copy in decisions:
        real_is_r = real is not None and any(abs(real - s) <= 2 for s in starts)
        copy_is_r = any(abs(copy - s) <= 2 for s in starts)
        if real_is_r and not copy_is_r:
            right += 1
        elif copy_is_r and not real_is_r:
            wrong += 1
    return right, wrong


def main():
    parser = argparse.ArgumentParser(description="copy decision trials on the reference model")
    parser.add_argument("--runs", type=int, default=12)
    parser.add_argument("--scenes", type=int, default=16)
    parser.add_argument("--former", action="store_true", help="decide by bits 55 and 56 alone")
    parser.add_argument("--queued", type=int, default=0, metavar="SEEDS",
                        help="count the single scenes under a long A in which R is queued, by both rules")
    arguments = parser.parse_args()
    if arguments.former:
        scheduler.Scheduler.earlier_real = former_rule
    folder = tempfile.mkdtemp(prefix="copy_trials_")
    rule = "former rule" if arguments.former else "model rule"
    try:
        if arguments.queued:
            model_rule = scheduler.Scheduler.earlier_real
            counts = {"model rule": 0, "former rule": 0}
            scenes = 0
            for seed in range(100, 100 + arguments.queued):
                for after in (True, False):
                    for amplitude in (55, 40):
                        for name, decide in (("model rule", model_rule), ("former rule", former_rule)):
                            scheduler.Scheduler.earlier_real = decide
                            counts[name] += queued(seed, after, amplitude, folder)
                        scenes += 1
                print("seed %d: R queued in %d scenes by the model rule and %d by the former rule, of %d" % (
                    seed, counts["model rule"], counts["former rule"], scenes), flush=True)
            return 0
        for kind in KINDS:
            right = 0
            wrong = 0
            for seed in range(1, arguments.runs + 1):
                r, w = run(kind, seed, arguments.scenes, folder)
                right += r
                wrong += w
                print("%s, %s, seed %d: %d right, %d wrong" % (rule, kind, seed, r, w), flush=True)
            print("%s, %s: %d of %d pairs right over %d scenes" % (
                rule, kind, right, right + wrong, arguments.runs * arguments.scenes), flush=True)
    finally:
        shutil.rmtree(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
