#!/usr/bin/env python3
# Reference model against the test cases

import math
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import biya_model
import make_cases
import write_expected

CASES = ("workload", "collide", "under", "lead", "multibeam", "offsets", "single", "own_pulses",
         "beam15", "full_slots", "full_table", "two_passes", "skipped", "passes_off", "stop_in_pass", "format",
         "address", "address_age", "stop_waiting", "split_finish", "quiet", "two_collisions", "lobe_collisions",
         "second_pair", "close_pairs", "close_join", "message_rules", "false_start", "false_start_after", "empty_chips",
         "empty_chips_quiet", "copy_above", "aligned_replies", "copy_after", "last_bits", "slot_release",
         "quiet_edges", "copy_alone", "copy_apart", "copy_code", "pair_noise")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def read_truth(case):
    words = read_hex(os.path.join(make_cases.CASE_DIR, case + ".exp"))
    truth = []
    for value in words[1:1 + words[0]]:
        truth.append({
            "time": value >> 224,
            "beam": (value >> 220) & 0xF,
            "long": (value >> 219) & 1,
            "resolved": (value >> 218) & 1,
            "under": (value >> 217) & 1,
            "overlapped": (value >> 216) & 1,
            "required": (value >> 215) & 1,
            "bits": value & ((1 << 112) - 1),
        })
    return truth


def decode(message):
    word0, word1, word2 = message["words"]
    return {
        "time": word0 >> 32,
        "beam": (word0 >> 28) & 0xF,
        "repaired": (word0 >> 19) & 3,
        "parity_ok": (word0 >> 18) & 1,
        "long": (word0 >> 17) & 1,
        "resolved": (word0 >> 16) & 1,
        "under": (word0 >> 15) & 1,
        "overlapped": (word0 >> 14) & 1,
        "bits": (word1 << 48) | (word2 >> 16),
    }


def cancellation(top, case):
    # Apply the formula of the case README to the model's signature store
    lines = read_hex(os.path.join(make_cases.CASE_DIR, case + ".ref"))
    truth = [t for t in read_truth(case) if t["resolved"] == 0]
    figures = []
    for index, a in enumerate(truth):
        record = next((p for p in top.passes if not p["skipped"] and abs(p["a_start"] - a["time"]) <= 2), None)
        if record is None:
            figures.append(None)
            continue
        store = record["store"]
        signal = 0.0
        error = 0.0
        for i in range(1200):
            value = lines[1200 * index + i]
            if value == 0:
                continue
            k = i // 40
            for b in range(16):
                real = (value >> (32 * b)) & 0xFFFF
                imag = (value >> (32 * b + 16)) & 0xFFFF
                real = (real - 65536 if real > 32767 else real) / 256
                imag = (imag - 65536 if imag > 32767 else imag) / 256
                signal += real * real + imag * imag
                error += (real - store[k, b, 0]) ** 2 + (imag - store[k, b, 1]) ** 2
        figures.append(10 * math.log10(signal / error))
    return figures


def pass_errors(top, truth):
    # Compare the bits that each pass decodes for B with the bits that B sent
    lines = []
    for record in top.passes:
        if record["skipped"] or not record["bits"]:
            continue
        sent = next((t for t in truth if abs(t["time"] - record["b_start"]) <= 2), None)
        if sent is None:
            continue
        wrong = [i for i, (bit, low) in sorted(record["bits"].items()) if bit != (sent["bits"] >> (111 - i)) & 1]
        high = [i for i in wrong if not record["bits"][i][1]]
        lines.append("    pass A %d B %d: %d bits decoded, wrong %s, of them high-confidence %s" % (
            record["a_start"], record["b_start"], len(record["bits"]), wrong or "none", high or "none"))
    return lines


def check(case, slots, passes=False):
    config = biya_model.Config()
    config.slots = slots
    for address, data in write_expected.WRITES.get(case, ()):
        config.write(address, data)
    timed = write_expected.TIMED_WRITES.get(case, ())
    top, partitions = biya_model.run_model(os.path.join(make_cases.CASE_DIR, case + ".vec"), config, timed)
    truth = read_truth(case)
    found = [decode(m) for m in top.messages]
    matched = set()
    required = [t for t in truth if t["required"]]
    hits = 0
    optional = 0
    flags = 0
    missing = []
    for t in truth:
        match = None
        for j, m in enumerate(found):
            if j in matched:
                continue
            if m["bits"] == t["bits"] and m["long"] == t["long"] and m["beam"] == t["beam"] \
                    and abs(m["time"] - t["time"]) <= 2:
                match = j
                break
        if match is None:
            if t["required"]:
                missing.append(t)
            continue
        matched.add(match)
        m = found[match]
        if t["required"]:
            hits += 1
        else:
            optional += 1
        if any(m[f] != t[f] for f in ("resolved", "under", "overlapped")):
            flags += 1
    unexpected = [m for j, m in enumerate(found) if j not in matched and m["parity_ok"]]
    done = [p for p in top.passes if not p["skipped"]]
    longest = max([p["cycles"] for p in done if p["window"] == 1200], default=0)
    print("%-10s required %3d/%-3d optional %d/%d  flags differ %d  unexpected %d  passes %d  skipped %d"
          "  longest long pass %d cycles  slot_full %s  table_full %d  ring late %d" % (
              case, hits, len(required), optional, len(truth) - len(required), flags, len(unexpected),
              len(done), top.pass_skips, longest,
              "".join(str(int(p.slot_full)) for p in partitions), int(top.table_full), top.ring_violations))
    for t in missing:
        print("    missing: time %d beam %d %s%s%s" % (
            t["time"], t["beam"], "long" if t["long"] else "short",
            " resolved" if t["resolved"] else "", " under" if t["under"] else ""))
    if case == "offsets":
        for offset, figure in zip(make_cases.OFFSETS_KHZ, cancellation(top, case)):
            text = "no pass" if figure is None else "%.1f dB" % figure
            print("    cancellation at %d kHz: %s" % (offset, text))
    if passes:
        print("\n".join(pass_errors(top, truth)))
    if done:
        reads = [p["reads"] for p in done]
        cycles = [p["cycles"] for p in done]
        print("    pass reads %d to %d, cycles %d to %d" % (min(reads), max(reads), min(cycles), max(cycles)))
    return hits, len(required)


# Cycles by which the scheduler leaves reset ahead of vector 0 in the workload's alignment runs
ALIGNMENTS = (7, 8, 9)


def alignments(slots):
    # Run the workload with the table sweep at other places when the first events arrive
    path = os.path.join(make_cases.CASE_DIR, "workload.vec")
    runs = {}
    for lead in ALIGNMENTS:
        config = biya_model.Config()
        config.slots = slots
        runs[lead], partitions = biya_model.run_model(path, config, (), lead)
    bench = [m["words"] for m in runs[biya_model.RESET_LEAD].messages]
    for lead in ALIGNMENTS:
        top = runs[lead]
        words = [m["words"] for m in top.messages]
        same = sum(1 for w in words if any(w[1:] == v[1:] and w[0] & 0xFFFFFFFF == v[0] & 0xFFFFFFFF
                                            and abs((w[0] >> 32) - (v[0] >> 32)) <= 2 for v in bench))
        done = [p for p in top.passes if not p["skipped"]]
        print("workload, scheduler %d cycles ahead of vector 0: passes %d  skipped %d  messages %d"
              "  (%d as at the bench's %d)" % (lead, len(done), top.pass_skips, len(words), same,
                                               biya_model.RESET_LEAD))


def main():
    slots = 6
    arguments = sys.argv[1:]
    passes = "--passes" in arguments
    cases = [a for a in arguments if a != "--passes"] or CASES
    total = 0
    wanted = 0
    for case in cases:
        hits, count = check(case, slots, passes)
        total += hits
        wanted += count
    print("model decodes %d of %d required replies over %d cases" % (total, wanted, len(cases)))
    if "workload" in cases:
        alignments(slots)
    return 0


if __name__ == "__main__":
    sys.exit(main())
