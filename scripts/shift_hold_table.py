#!/usr/bin/env python3
# Shift hold table

import argparse
import fnmatch
import glob
import os
import re
import sys

QUADS = (0, 1, 2, 3)
CLASSES = (
    ("scan", ("scan_in*", "scan_out*")),
    ("controls", ("rst_n", "test_mode", "scan_en")),
    ("samples", ("smp_*",)),
    ("window", ("win_*",)),
    ("events", ("evt_*",)),
    ("configuration", ("cfg_*",)),
)
BOUNDARIES = (
    ("partition_to_top", "partition {} to the top"),
    ("top_to_partition", "top to partition {}"),
    ("ports_to_partition", "top's ports to partition {}"),
)


class Failure(Exception):
    pass


def report(text):
    print(f"Shift hold: {text}", flush=True)


def pin_class(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, patterns in CLASSES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def read_signoff(folder):
    # Every endpoint's worst hold path at the fast corner in shift mode
    matches = sorted(glob.glob(os.path.join(folder, "timing", "shift", "fast*", "sta.tsv")))
    if len(matches) != 1:
        raise Failure(f"{folder} has {len(matches)} shift fast corner reports")
    paths = []
    with open(matches[0]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) != 7:
                raise Failure(f"{matches[0]}:{number} unread: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{matches[0]}:{number} slack unread: {fields[4]}")
            paths.append((slack, fields[6], fields[5]))
    if not paths:
        raise Failure(f"{matches[0]} holds no hold slack")
    report(f"{len(paths)} hold endpoints in {matches[0]}")
    return paths


def partition_of(name):
    found = re.match(r"u_quad(\d)/(.*)$", name)
    return (int(found.group(1)), found.group(2)) if found else (None, None)


def worst(paths, keep):
    chosen = [path for path in paths if keep(*path)]
    return min(chosen) if chosen else None


def top_rows(paths):
    rows = {}
    for quad in QUADS:
        rows[("partition_to_top", quad)] = worst(
            paths, lambda slack, start, end: partition_of(start)[0] == quad and partition_of(end)[0] is None)
        rows[("top_to_partition", quad)] = worst(
            paths, lambda slack, start, end: partition_of(end)[0] == quad and "/" in start
            and partition_of(start)[0] is None)
        rows[("ports_to_partition", quad)] = worst(
            paths, lambda slack, start, end: partition_of(end)[0] == quad and "/" not in start)
    for name, _ in CLASSES:
        rows[("class", name, "input")] = worst(
            paths, lambda slack, start, end: pin_class(partition_of(end)[1] or "") == name)
        rows[("class", name, "output")] = worst(
            paths, lambda slack, start, end: pin_class(partition_of(start)[1] or "") == name)
    return rows


def partition_rows(paths):
    rows = {}
    for name, _ in CLASSES:
        rows[("class", name, "input")] = worst(
            paths, lambda slack, start, end: "/" not in start and pin_class(start) == name)
        rows[("class", name, "output")] = worst(
            paths, lambda slack, start, end: "/" not in end and pin_class(end) == name)
    return rows


def read_flat(log):
    rows = {}
    done = False
    with open(log) as lines:
        for line in lines:
            if not line.startswith("Shift hold: "):
                continue
            words = line.split()[2:]
            if words == ["done"]:
                done = True
            elif words[0] in ("partition_to_top", "top_to_partition", "ports_to_partition"):
                rows[(words[0], int(words[1]))] = flat_path(words[2:], line)
            elif words[0] == "class":
                rows[("class", words[1], words[2])] = flat_path(words[3:], line)
            elif words[0] != "FAIL,":
                raise Failure(f"{log}: unread line: {line.strip()}")
            else:
                raise Failure(f"{log}: {line.strip()}")
    if not done:
        raise Failure(f"{log} has no end line, so the flat session did not finish")
    report(f"{len(rows)} rows in {log}")
    return rows


def flat_path(words, line):
    if words == ["none"]:
        return None
    if len(words) != 3:
        raise Failure(f"unread line: {line.strip()}")
    return (float(words[0]), words[1], words[2])


def read_hold_area(log):
    with open(log) as lines:
        for line in lines:
            found = re.match(r"Hold buffers: (\d+) cells, ([\d.]+) um2 of ([\d.]+) um2 cell area "
                             r"\(([\d.]+)%, limit ([\d.]+)%\)", line)
            if found:
                return int(found.group(1)), float(found.group(4)), float(found.group(5))
    raise Failure(f"{log} has no hold buffer line")


def cell(path):
    return "none" if path is None else f"{path[0]:+.3f}"


def where(path):
    return "" if path is None else f"``{path[1]}`` to ``{path[2]}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--partition-signoff", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--hold-area", nargs=2, required=True, metavar=("PARTITION_LOG", "TOP_LOG"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        top = top_rows(read_signoff(options.top_signoff))
        partition = partition_rows(read_signoff(options.partition_signoff))
        flat = read_flat(options.flat)
        areas = [read_hold_area(log) for log in options.hold_area]
    except (Failure, OSError, ValueError) as error:
        report(f"FAIL, {error}")
        return 1

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Boundary or port class", "     - Top sign-off (ns)", "     - Flat (ns)",
             "     - Partition sign-off (ns)", "     - Worst flat path"]
    misses = []
    keys = [((kind, quad), label.format(quad)) for quad in QUADS for kind, label in BOUNDARIES]
    keys += [(("class", name, direction), f"{name} {direction}s") for name, _ in CLASSES
             for direction in ("input", "output")]
    for key, label in keys:
        if key not in flat:
            report(f"FAIL, no flat row for {label}")
            return 1
        figures = [top.get(key), flat[key], partition.get(key)]
        for source, path in zip(("top sign-off", "flat", "partition sign-off"), figures):
            if path is not None and path[0] < 0:
                misses.append(f"{label} {path[0]:+.3f} ns ({source})")
        partition_cell = cell(figures[2]) if key[0] == "class" else "-"
        lines += [f"   * - {label}", f"     - {cell(figures[0])}", f"     - {cell(figures[1])}",
                  f"     - {partition_cell}", f"     - {where(figures[1])}"]
        report(f"{label}: top sign-off {cell(figures[0])}, flat {cell(figures[1])}, "
               f"partition sign-off {partition_cell}")

    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Level", "     - Hold buffers", "     - Share of cell area", "     - Limit"]
    for level, (count, share, limit) in zip(("beam_quad", "biya_adsb"), areas):
        lines += [f"   * - ``{level}``", f"     - {count:,}", f"     - {share:.2f}%", f"     - {limit:g}%"]
        report(f"{level} hold buffers {count}, {share:.2f}% of cell area, limit {limit:g}%")
        if share >= limit:
            misses.append(f"{level} hold buffers {share:.2f}% of cell area")
    with open(options.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    report(f"table in {options.out}")

    if misses:
        report(f"FAIL, {len(misses)} misses: " + "; ".join(misses))
        return 1
    report("PASS, every boundary and port class meets hold, and hold buffers are within their share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
