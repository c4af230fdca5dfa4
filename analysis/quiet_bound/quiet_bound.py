#!/usr/bin/env python3
# Case quiet_edges against the reference model with one quiet tap's test changed.
#
# For each quiet chip (1, 3, 5 and 8) the model is run on tests/cases/quiet_edges.vec twice more:
# once with that chip's test 2*q < L taken as 2*q + 1 < L, and once as 2*q <= L. The script prints
# the model's messages as word 0 (time, beam, flags and level) that differ from those of the
# unchanged model, and exits non-zero when a changed test gives the same messages, or when the
# unchanged model's messages differ from those of tests/cases/quiet_edges.mdl. --case NAME runs
# another case of tests/cases instead, with its register writes, as make quiet-bound-bad does.

import os
import sys

sys.dont_write_bytecode = True
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import biya_model

import write_expected

CASE_NAME = sys.argv[sys.argv.index("--case") + 1] if "--case" in sys.argv else "quiet_edges"
CASE = os.path.join(ROOT, "tests", "cases", CASE_NAME)
ORIGINAL = biya_model.Partition.detect


def changed_test(chip, kind):
    # Return a detect method in which one quiet chip's test is changed. Only the boundary
    # differs: 2*q + 1 < L fails where 2*q + 1 == L, and 2*q <= L holds where 2*q == L,
    # which is the unchanged method with that tap read as zero.
    tap = biya_model.QUIET_TAPS[biya_model.QUIET_CHIPS.index(chip)]

    def detect(self, n, beam):
        s = n - 49
        if s < 0:
            return ORIGINAL(self, n, beam)
        value = int(self.p[n - tap, beam])
        level = sum(int(self.p[n - k, beam]) for k in biya_model.PULSE_TAPS) >> 2
        active = [slot for slot in self.slots if slot and slot.covers(s)]
        stronger = max(active, key=lambda slot: slot.level) if active else None
        left_out = stronger is not None and stronger.touches(s + 5 * chip)
        if not left_out and kind == "plus_one" and 2 * value + 1 == level:
            return None
        if not left_out and kind == "at_most" and 2 * value == level:
            saved = self.p
            self.p = saved.copy()
            self.p[n - tap, beam] = 0
            try:
                return ORIGINAL(self, n, beam)
            finally:
                self.p = saved
        return ORIGINAL(self, n, beam)
    return detect


def messages(detect):
    biya_model.Partition.detect = detect
    try:
        config = biya_model.Config()
        for address, data in write_expected.WRITES.get(CASE_NAME, ()):
            config.write(address, data)
        top, partitions = biya_model.run_model(CASE + ".vec", config,
                                               write_expected.TIMED_WRITES.get(CASE_NAME, ()))
    finally:
        biya_model.Partition.detect = ORIGINAL
    return [tuple(m["words"]) for m in top.messages]


def read_mdl():
    with open(CASE + ".mdl") as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    return [tuple(int(line[16 * w:16 * w + 16], 16) for w in range(3)) for line in lines[1:1 + count]]


def main():
    base = messages(ORIGINAL)
    failed = 0
    if base != read_mdl():
        print("the unchanged model's messages differ from %s.mdl" % CASE_NAME)
        failed += 1
    print("unchanged model: %d messages, word 0 %s" % (len(base), " ".join("%016x" % m[0] for m in base)))
    for chip in biya_model.QUIET_CHIPS:
        for kind, text in (("plus_one", "2*q + 1 < L"), ("at_most", "2*q <= L")):
            result = messages(changed_test(chip, kind))
            lost = [m for m in base if m not in result]
            added = [m for m in result if m not in base]
            verdict = "differs" if lost or added else "SAME MESSAGES"
            if not (lost or added):
                failed += 1
            print("chip %d, %-12s %s: lost %s, added %s" % (
                chip, text, verdict, " ".join("%016x" % m[0] for m in lost) or "none",
                " ".join("%016x" % m[0] for m in added) or "none"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
