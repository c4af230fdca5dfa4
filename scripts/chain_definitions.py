#!/usr/bin/env python3
# Scan chain definitions for the tester

import argparse
import sys

# Shift procedure of the specification
DEAD_CYCLES = 1
HIGH_NS = 20


class Failure(Exception):
    pass


def report(text):
    print(f"Chain definitions: {text}", flush=True)


def read_chains(path):
    # The tracer's chain file: header lines, then a chain line and its cell lines
    header = {"clocks": {}, "partitions": []}
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] in ("level", "database"):
                    header[words[0]] = words[1]
                elif words[0] in ("period", "strobe", "scan_flops"):
                    header[words[0]] = int(words[1])
                elif words[0] == "clock":
                    header["clocks"][words[1]] = int(words[2])
                elif words[0] == "partition":
                    header["partitions"].append((words[1], words[3]))
                elif words[0] == "chain":
                    fields = dict(zip(words[6::2], words[7::2]))
                    chains.append({
                        "index": int(words[1]), "scan_in": words[2], "in_clock": words[3],
                        "scan_out": words[4], "out_clock": words[5], "length": int(fields["length"]),
                        "extra": int(fields["extra_cycles"]), "cycles": int(fields["cycles"]),
                        "invert": int(fields["invert"]), "status": fields["status"], "cells": []})
                elif words[0] == "cell":
                    chain, position, kind, clock, invert, extra = words[1:7]
                    if not chains or int(chain) != chains[-1]["index"]:
                        raise Failure(f"{path}:{number} cell outside its chain")
                    chains[-1]["cells"].append({
                        "position": int(position), "kind": kind, "clock": clock,
                        "invert": int(invert), "extra": int(extra), "name": " ".join(words[7:])})
                else:
                    raise Failure(f"{path}:{number} unread: {line.strip()}")
            except (IndexError, KeyError, ValueError):
                raise Failure(f"{path}:{number} unread: {line.strip()}")
    for key in ("level", "database", "period", "strobe"):
        if key not in header:
            raise Failure(f"{path} has no {key} line")
    if not chains:
        raise Failure(f"{path} holds no chains")
    return header, chains


def check(chain, clocks):
    flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
    lockups = [cell for cell in chain["cells"] if cell["kind"] == "lockup"]
    faults = []
    if chain["status"] != "complete":
        faults.append(f"status {chain['status']}")
    if len(flops) != chain["length"]:
        faults.append(f"{len(flops)} flops listed for a length of {chain['length']}")
    if sum(cell["extra"] for cell in lockups) != chain["extra"]:
        faults.append("lockup cycles disagree with the chain line")
    if chain["length"] + chain["extra"] != chain["cycles"]:
        faults.append("cycles are not length and lockup cycles")
    unknown = {cell["clock"] for cell in chain["cells"]} - set(clocks)
    if unknown:
        faults.append(f"cells on clocks without a waveform: {' '.join(sorted(unknown))}")
    return faults


def segments(chain):
    # Runs of cells on one clock, each closed by the lockup latch on that clock
    runs = []
    for cell in chain["cells"]:
        if not runs or runs[-1]["clock"] != cell["clock"]:
            runs.append({"clock": cell["clock"], "first": cell["position"], "flops": 0, "lockups": []})
        runs[-1]["last"] = cell["position"]
        if cell["kind"] == "flop":
            runs[-1]["flops"] += 1
        else:
            runs[-1]["lockups"].append(cell)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        header, chains = read_chains(options.chains)
    except (Failure, OSError) as error:
        report(f"FAIL, {error}")
        return 1
    clocks = header["clocks"]
    failed = 0
    for chain in chains:
        faults = check(chain, clocks)
        if faults:
            failed += 1
            report(f"chain {chain['index']} FAIL, " + ", ".join(faults))
    if failed:
        report(f"FAIL, {failed} of {len(chains)} chains")
        return 1

    period = header["period"]
    shift_cycles = max(chain["cycles"] for chain in chains)
    lines = [
        f"# Scan chain definitions of {header['level']}",
        f"# Written by scripts/chain_definitions.py from {options.chains}",
        f"design {header['level']}",
        f"database {header['database']}",
        f"period_ns {period}",
    ]
    for clock, rise in clocks.items():
        lines.append(f"clock {clock} rise_ns {rise} fall_ns {(rise + HIGH_NS) % period}")
    lines += [
        f"scan_out_strobe_ns {header['strobe']}",
        "test_mode 1",
        "scan_enable scan_en shift 1 capture 0",
        f"shift_cycles {shift_cycles}",
        f"dead_cycles_before_capture {DEAD_CYCLES}",
        "capture_clocks aligned",
    ]
    for instance, clock in header["partitions"]:
        lines.append(f"partition {instance} clock {clock}")
    lines.append(f"chains {len(chains)}")

    for chain in chains:
        lines += [
            "",
            f"chain {chain['index']}",
            f"  scan_in {chain['scan_in']} clock {chain['in_clock']}",
            f"  scan_out {chain['scan_out']} clock {chain['out_clock']}",
            f"  length {chain['length']}",
            f"  cycles {chain['cycles']}",
            f"  pad_cycles {shift_cycles - chain['cycles']}",
            f"  invert {chain['invert']}",
        ]
        for number, run in enumerate(segments(chain), 1):
            lines.append(f"  segment {number} clock {run['clock']} cells {run['first']} to {run['last']} "
                         f"flops {run['flops']}")
            for lockup in run["lockups"]:
                lines.append(f"  lockup {lockup['name']} position {lockup['position']} clock {run['clock']} "
                             f"adds_cycles {lockup['extra']}")
        # A cell's unload cycle counts the stages after it, a lockup that adds a cycle being one
        stage = chain["cycles"]
        for cell in chain["cells"]:
            if cell["kind"] == "flop" or cell["extra"]:
                lines.append(f"  cell {cell['position']} {cell['kind']} {cell['clock']} invert {cell['invert']} "
                             f"unload_cycle {stage} {cell['name']}")
                stage -= 1
        lines.append(f"end chain {chain['index']}")
        report(f"chain {chain['index']:2d} {chain['scan_in']} to {chain['scan_out']}, length {chain['length']}, "
               f"cycles {chain['cycles']}, {len(segments(chain))} segments")

    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    report(f"wrote {options.out}, {len(chains)} chains, {shift_cycles} shift cycles a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
