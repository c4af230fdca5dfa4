#!/usr/bin/env python3
# Static drop of both levels against the shared limit

import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")
FIELDS = {
    "power_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "percent": r"Percentage drop\s*:\s*(\S+) %",
}


def report(text):
    print(f"IR summary: {text}", flush=True)


def read_log(path):
    with open(path) as log:
        text = log.read()
    figures = {}
    for name, pattern in FIELDS.items():
        found = re.findall(pattern, text)
        if len(found) != 1:
            raise ValueError(f"{path} has {len(found)} lines of {name}")
        figures[name] = float(found[0])
    figures["lines"] = [line.rstrip() for line in text.splitlines()
                        if re.match(r"(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)\s*:", line)]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "WORKLOAD", "SIGNOFF_DIR"))
    parser.add_argument("--share", nargs=2, action="append", required=True, metavar=("LEVEL", "PERCENT"))
    parser.add_argument("--limit", type=float, default=2.0, help="percent per rail at the scaled power")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the limit")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    shares = {level: float(percent) for level, percent in options.share}

    # Read each level's reports for each workload
    drops = {}
    summary = []
    try:
        for level, workload, folder in options.run:
            if level not in shares:
                raise ValueError(f"no share given for {level}")
            for rail in RAILS:
                figures = read_log(os.path.join(folder, "ir", f"{rail}.log"))
                # The ground rail's report gives 0 V as its supply, so both rails count against the supply's
                if rail == "VDD" and abs(figures["supply_v"] - options.supply) > 1e-6:
                    raise ValueError(f"{folder} supplies {figures['supply_v']} V, not {options.supply} V")
                drop = figures["drop_v"] / options.supply * 100
                drops[(workload, level, rail)] = (drop, figures["power_w"])
                summary += [f"{level} {workload} ({folder}):"] + [f"   {line}" for line in figures["lines"]]
                report(f"{level} {workload} {rail} {drop:.3f}% at {figures['power_w'] * 1000:.2f} mW "
                       f"(share {shares[level]:g}%)")
    except (OSError, ValueError) as error:
        report(f"FAIL, {error}")
        return 1
    levels = list(dict.fromkeys(level for level, _, _ in options.run))
    workloads = list(dict.fromkeys(workload for _, workload, _ in options.run))

    # Add the levels per rail and scale to the limit's power
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Workload", "     - Rail"]
    lines += [f"     - ``{level}`` (share)" for level in levels]
    lines += ["     - Sum", f"     - Sum at {options.scale:g} times", "     - Limit"]
    misses = []
    for workload in workloads:
        for rail in RAILS:
            row = []
            total = 0.0
            for level in levels:
                if (workload, level, rail) not in drops:
                    report(f"FAIL, no {workload} report of {level}")
                    return 1
                drop, power = drops[(workload, level, rail)]
                total += drop
                row.append(f"{drop:.3f}% ({shares[level]:g}%)")
                if drop > shares[level]:
                    misses.append(f"{level} {workload} {rail} {drop:.3f}% over its share of {shares[level]:g}%")
            scaled = total * options.scale
            if scaled > options.limit:
                misses.append(f"{workload} {rail} {scaled:.3f}% over {options.limit:g}%")
            lines += [f"   * - {workload}", f"     - {rail}"] + [f"     - {cell}" for cell in row]
            lines += [f"     - {total:.3f}%", f"     - {scaled:.3f}%", f"     - {options.limit:g}%"]
            report(f"{workload} {rail} sum {total:.3f}%, {scaled:.3f}% at {options.scale:g} times, "
                   f"limit {options.limit:g}%")
    lines += ["", "::", ""] + [f"   {line}" for line in summary]
    with open(options.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    report(f"table and report lines in {options.out}")

    if misses:
        report(f"FAIL, {len(misses)} misses: " + "; ".join(misses))
        return 1
    report(f"PASS, every rail of every workload within {options.limit:g}% at {options.scale:g} times its power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
