#!/usr/bin/env python3
# Synchronizer MTBF

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from string import Template

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
MODELS = os.path.join(PDK, "libs.tech/ngspice/models/cornerMOSlv.lib")
CELLS = os.path.join(PDK, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
OSDI = os.path.join(PDK, "libs.tech/ngspice/osdi")
LIBERTY = os.path.join(PDK, "libs.ref/sg13g2_stdcell/lib")
CELL = "sg13g2_sdfrbpq_1"

CORNERS = {
    "slow": {"section": "mos_ss", "supply": 1.08, "temperature": 125, "liberty": "sg13g2_stdcell_slow_1p08V_125C.lib"},
    "typical": {"section": "mos_tt", "supply": 1.20, "temperature": 25, "liberty": "sg13g2_stdcell_typ_1p20V_25C.lib"},
}

# Event under test against the clock edge at 6 ns
EDGE = 6e-9
EVENTS = {
    "data rise": {"data_initial": 0, "data_final": 1, "moves": "data"},
    "data fall": {"data_initial": 1, "data_final": 0, "moves": "data"},
    "reset release": {"data_initial": 1, "data_final": 1, "moves": "reset"},
}
TOLERANCES = "reltol=1e-6 abstol=1e-15 vntol=1e-9"
STOP = 10e-9

# Offsets from the balance point, on the side that captures the new value
DISTANCES = [10.0 ** (exponent / 2) for exponent in range(-38, -21)]
FIT_LONGEST = 1e-13
FIT_SHORTEST = 1e-17

# Slews at the second stage (20 to 80 percent) for its setup time, in ns
CLOCK_SLEW = 0.06
DATA_SLEW = 0.06

CLOCKS = {
    "clk": {"period": 8.695e-9, "margin": 0.261e-9},
    "hclk": {"period": 20e-9, "margin": 0.6e-9},
}

# Resets are counted at one a second and requests at the fastest AHB transfer
# rate, one in five hclk cycles with two toggles each.
RESET_RATE = 1.0
TRANSFER_TOGGLES = 2 * 50e6 / 5
SYNCHRONIZERS = [
    {"name": "u_sync_main", "clock": "hclk", "source": "rst_n (pin)", "event": "data", "rate": 2 * RESET_RATE, "count": 1},
    {"name": "u_regs.u_sync_ahb", "clock": "clk", "source": "u_rst_ahb.stage2 (hclk)", "event": "data", "rate": 2 * RESET_RATE, "count": 1},
    {"name": "u_regs.u_sync_req", "clock": "clk", "source": "u_ahb.xfer_req (hclk)", "event": "data", "rate": TRANSFER_TOGGLES, "count": 1},
    {"name": "u_ahb.u_sync_ack", "clock": "hclk", "source": "u_regs.xfer_ack (clk)", "event": "data", "rate": TRANSFER_TOGGLES, "count": 1},
    {"name": "u_rst_main", "clock": "clk", "source": "rst_n release (pin)", "event": "reset", "rate": RESET_RATE, "count": 1},
    {"name": "u_rst_xing", "clock": "clk", "source": "u_rst_ahb.stage2 release (hclk)", "event": "reset", "rate": RESET_RATE, "count": 1},
    {"name": "u_quad0..3.u_reset_sync", "clock": "clk", "source": "rst_n release (pin)", "event": "reset", "rate": RESET_RATE, "count": 4},
]
SECONDS_PER_YEAR = 365.25 * 24 * 3600


def report(text):
    print(f"MTBF: {text}", flush=True)


class Failure(Exception):
    pass


def simulate(corner, event, offset, folder, tolerances):
    settings = CORNERS[corner]
    moves = EVENTS[event]["moves"]
    data_time = EDGE + offset if moves == "data" else 1e-9
    reset_time = EDGE + offset if moves == "reset" else 1e-9
    deck = Template(open(os.path.join(HERE, "synchronizer_stage.sp")).read()).substitute(
        models=MODELS,
        section=settings["section"],
        cells=CELLS,
        temperature=settings["temperature"],
        supply=settings["supply"],
        tolerances=tolerances,
        data_initial=EVENTS[event]["data_initial"],
        data_final=EVENTS[event]["data_final"],
        data_time=repr(data_time),
        reset_time=repr(reset_time),
        stop=repr(STOP),
        osdi=os.path.join(OSDI, "psp103.osdi"),
        osdi_nqs=os.path.join(OSDI, "psp103_nqs.osdi"),
    )
    path = os.path.join(folder, f"{corner}_{event.replace(' ', '_')}.sp")
    with open(path, "w") as handle:
        handle.write(deck)
    result = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    level = re.search(r"^final_level\s*=\s*(\S+)", output, re.M)
    if result.returncode != 0 or level is None:
        raise Failure(f"ngspice failed on {path} (offset {offset!r}):\n{output[-2000:]}")
    captured = (float(level.group(1)) > settings["supply"] / 2) == (EVENTS[event]["data_final"] == 1)
    delay = re.search(r"^clock_to_q\s*=\s*(\S+)", output, re.M)
    return captured, float(delay.group(1)) if captured and delay else None


def characterize(corner, event, folder, tolerances):
    # Measure the normal clock-to-Q well ahead of the edge
    captured, nominal = simulate(corner, event, -1e-9, folder, tolerances)
    if not captured or nominal is None:
        raise Failure(f"{corner} {event}: no capture 1 ns ahead of the edge")
    report(f"{corner} {event}: clock-to-Q {nominal * 1e12:.1f} ps 1 ns ahead of the edge")

    # Find the balance point by bisection
    early, late = -1e-9, 0.5e-9
    if simulate(corner, event, late, folder, tolerances)[0]:
        raise Failure(f"{corner} {event}: captured 0.5 ns after the edge")
    while late - early > 2e-21:
        middle = (early + late) / 2
        if simulate(corner, event, middle, folder, tolerances)[0]:
            early = middle
        else:
            late = middle
    report(f"{corner} {event}: balance point {early * 1e12:.6f} ps from the edge")

    # Sample clock-to-Q on the capturing side
    points = []
    for distance in DISTANCES:
        captured, delay = simulate(corner, event, early - distance, folder, tolerances)
        if not captured or delay is None:
            raise Failure(f"{corner} {event}: no capture {distance:.1e} s ahead of the balance point")
        points.append((distance, delay))
        report(f"{corner} {event}: {distance:.1e} s ahead, clock-to-Q {delay * 1e12:.2f} ps")

    # Fit clock-to-Q = intercept - tau ln(distance) on the straight part
    fitted = [(d, t) for d, t in points if 0.99 * FIT_SHORTEST <= d <= 1.01 * FIT_LONGEST]
    logs = numpy.log([d for d, _ in fitted])
    delays = numpy.array([t for _, t in fitted])
    slope, intercept = numpy.polyfit(logs, delays, 1)
    tau = -slope
    worst = float(numpy.max(numpy.abs(delays - (intercept + slope * logs))))
    # The window counts both sides of the balance point, taken as equal
    window = 2 * math.exp((intercept - nominal) / tau)
    report(f"{corner} {event}: tau {tau * 1e12:.2f} ps, T0 {window:.3e} s, fit residual {worst * 1e12:.3f} ps")
    return {"corner": corner, "event": event, "nominal": nominal, "balance": early, "points": points,
            "tau": tau, "window": window, "residual": worst, "fitted": len(fitted)}


def liberty_setup(corner):
    text = open(os.path.join(LIBERTY, CORNERS[corner]["liberty"])).read()
    start = text.find(f"cell ({CELL})")
    cell = text[start:text.find("\n  cell (", start + 1)]
    pin = cell[cell.find("pin (D)"):]
    pin = pin[:pin.find("\n    pin (")]
    worst = None
    for block in re.finditer(r"timing_type : setup_rising;(.*?)\n      \}", pin, re.S):
        for table in re.finditer(r"(rise|fall)_constraint \(\w+\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);", block.group(1), re.S):
            data_index = [float(v) for v in table.group(2).split(",")]
            clock_index = [float(v) for v in table.group(3).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(4))]
            value = interpolate(data_index, clock_index, rows, DATA_SLEW, CLOCK_SLEW)
            worst = value if worst is None else max(worst, value)
    if worst is None:
        raise Failure(f"no setup table for {CELL} pin D in {CORNERS[corner]['liberty']}")
    return worst * 1e-9


def interpolate(first_index, second_index, rows, first, second):
    def bracket(index, value):
        position = max(0, min(len(index) - 2, numpy.searchsorted(index, value) - 1))
        fraction = (value - index[position]) / (index[position + 1] - index[position])
        return position, fraction
    row, row_fraction = bracket(first_index, first)
    column, column_fraction = bracket(second_index, second)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_fraction
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_fraction
    return low + (high - low) * row_fraction


def mtbf_years_log10(resolution, tau, window, clock_rate, data_rate):
    # In log10, since exp(t_r / tau) leaves the range of a double
    return (resolution / tau) / math.log(10) - math.log10(window * clock_rate * data_rate * SECONDS_PER_YEAR)


def scientific(exponent):
    whole = math.floor(exponent)
    return f"{10.0 ** (exponent - whole):.1f}e{whole}"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Characterize the synchronizer flop in ngspice and compute each synchronizer's MTBF")
    parser.add_argument("--folder", default="build/mtbf", help="folder for the generated decks")
    parser.add_argument("--output", default=os.path.join(HERE, "results.rst"), help="results table")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tolerances", default=TOLERANCES, help="ngspice options for the transient runs")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # Characterize every corner and event
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for corner in CORNERS:
            for event in EVENTS:
                folder = os.path.join(arguments.folder, corner, event.replace(" ", "_"))
                os.makedirs(folder, exist_ok=True)
                futures[pool.submit(characterize, corner, event, folder, arguments.tolerances)] = (corner, event)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Flop figures
    lines = ["Synchronizer MTBF", "=================", "",
             f"Generated by analysis/mtbf/mtbf.py from ngspice runs of {CELL} with the kit's models",
             f"(options {arguments.tolerances}). Do not edit.", "",
             "Flop", "----", ""]
    keys = sorted(results)
    lines += table(["Corner", "Event", "Clock-to-Q (ps)", "Balance point (ps)", "tau (ps)", "T0 (s)", "Residual (ps)"],
                   [[corner, event, f"{results[(corner, event)]['nominal'] * 1e12:.1f}",
                     f"{results[(corner, event)]['balance'] * 1e12:.3f}", f"{results[(corner, event)]['tau'] * 1e12:.2f}",
                     f"{results[(corner, event)]['window']:.3e}", f"{results[(corner, event)]['residual'] * 1e12:.2f}"]
                    for corner, event in keys])
    lines += ["Clock-to-Q (ps) against the distance ahead of the balance point", ""]
    lines += table(["Distance (s)"] + [f"{corner} {event}" for corner, event in keys],
                   [[f"{distance:.1e}"] + [f"{results[key]['points'][index][1] * 1e12:.1f}" for key in keys]
                    for index, distance in enumerate(DISTANCES)])

    # Resolution time of each clock
    resolutions = {}
    rows = []
    for name, clock in CLOCKS.items():
        for corner in CORNERS:
            setup = liberty_setup(corner)
            nominal = max(results[(corner, event)]["nominal"] for event in EVENTS)
            resolutions[(name, corner)] = clock["period"] - clock["margin"] - setup - nominal
            rows.append([name, corner, f"{clock['period'] * 1e9:.3f}", f"{clock['margin'] * 1e9:.3f}",
                         f"{setup * 1e9:.3f}", f"{nominal * 1e9:.3f}", f"{resolutions[(name, corner)] * 1e9:.3f}"])
    lines += ["Resolution time", "---------------", ""]
    lines += table(["Clock", "Corner", "Period (ns)", "Margin (ns)", "Setup (ns)", "Clock-to-Q (ns)", "t_r (ns)"], rows)

    # MTBF of each synchronizer
    failures = {corner: [] for corner in CORNERS}
    rows = []
    for synchronizer in SYNCHRONIZERS:
        row = [synchronizer["name"], synchronizer["clock"], synchronizer["source"],
               f"{synchronizer['rate'] * synchronizer['count']:,.0f}"]
        for corner in CORNERS:
            events = ["data rise", "data fall"] if synchronizer["event"] == "data" else ["reset release"]
            tau = max(results[(corner, event)]["tau"] for event in events)
            window = max(results[(corner, event)]["window"] for event in events)
            exponent = mtbf_years_log10(resolutions[(synchronizer["clock"], corner)], tau, window,
                                        1 / CLOCKS[synchronizer["clock"]]["period"],
                                        synchronizer["rate"] * synchronizer["count"])
            failures[corner].append(-exponent)
            row.append(scientific(exponent))
            report(f"{synchronizer['name']} {corner}: MTBF {scientific(exponent)} years")
        rows.append(row)
    lines += ["Synchronizers", "-------------", ""]
    lines += table(["Synchronizer", "Clock", "Source", "Data rate (1/s)"] + [f"MTBF {corner} (years)" for corner in CORNERS], rows)
    for corner in CORNERS:
        largest = max(failures[corner])
        rate = largest + math.log10(sum(10.0 ** (value - largest) for value in failures[corner]))
        lines.append(f"All synchronizers together, {corner} corner: MTBF {scientific(-rate)} years.")
    lines.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    report(f"wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        report(f"FAIL, {failure}")
        sys.exit(1)
