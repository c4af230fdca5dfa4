#!/usr/bin/env python3
# Bits compared by the scan shift simulation

import re
import sys

# The simulation shifts two patterns through without capture and checks every
# bit that leaves after the chain's own cycles, then checks each flop after the
# load, then every unloaded bit of the chain and of the next pattern. A chain of
# C cycles and F flops in a load of L cycles therefore has (2L - C) + F + L
# bits compared.
HEADER = re.compile(r"Scan simulation: (\d+) chains, \d+ test clocks, (\d+) shift cycles a load")
CHAIN = re.compile(r"Scan simulation: chain +(\d+) (PASS|FAIL) length (\d+) extra (\d+) cycles (\d+), "
                   r"capture changed (\d+) of (\d+) flops")
VERDICT = re.compile(r"Scan simulation: (PASS|FAIL), (.*)")


def report(text):
    print(f"Scan bits: {text}", flush=True)


def main():
    if len(sys.argv) != 2:
        report("FAIL, usage: scan_bits.py SIMULATION_LOG")
        return 1
    chains = {}
    count = load = verdict = None
    try:
        with open(sys.argv[1]) as log:
            for line in log:
                if HEADER.match(line):
                    count, load = (int(value) for value in HEADER.match(line).groups())
                elif CHAIN.match(line):
                    index, state, length, extra, cycles, _, flops = CHAIN.match(line).groups()
                    chains[int(index)] = (state, int(cycles), int(flops))
                elif VERDICT.match(line):
                    verdict = VERDICT.match(line).group(1)
    except OSError as error:
        report(f"FAIL, {error}")
        return 1
    if count is None or verdict is None:
        report(f"FAIL, {sys.argv[1]} has no {'header' if count is None else 'verdict'} line")
        return 1
    if len(chains) != count:
        report(f"FAIL, {len(chains)} chain lines for {count} chains")
        return 1

    bits = sum(2 * load - cycles + flops + load for _, cycles, flops in chains.values())
    failed = sorted(index for index, (state, _, _) in chains.items() if state != "PASS")
    report(f"{count} chains, {load} cycles a load, {bits} bits compared, {len(failed)} chains failed")
    if failed or verdict != "PASS":
        report(f"FAIL, chains {' '.join(map(str, failed)) or 'none'} failed, simulation verdict {verdict}")
        return 1
    report(f"PASS, {bits} bits compared in {count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
