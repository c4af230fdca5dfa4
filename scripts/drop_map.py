#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import struct
import sys
import zlib

import numpy

# Dark blue for no drop through green and yellow to red for the worst drop
COLOURS = numpy.array([
    [40, 30, 120],
    [30, 110, 200],
    [40, 180, 120],
    [230, 220, 50],
    [220, 50, 30],
], dtype=float)
EMPTY = (235, 235, 235)
GAP = 12


def report(text):
    print(f"Drop map: {text}", flush=True)


def read_rail(path, supply):
    # The solver's voltage file has one row a cell pin: instance, pin, layer, x, y, voltage
    x_values, y_values, drops = [], [], []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path} has no voltage header")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number} unread: {','.join(row)}")
            x_values.append(float(row[3]))
            y_values.append(float(row[4]))
            drops.append(float(row[5]))
    if not drops:
        raise ValueError(f"{path} has no voltages")
    voltages = numpy.array(drops)
    # A ground rail rises above 0 V, a supply rail falls below its supply
    drops = voltages if voltages.mean() < supply / 2 else supply - voltages
    return numpy.array(x_values), numpy.array(y_values), drops


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return COLOURS[low] * (1 - weight) + COLOURS[high] * weight


def draw(x_values, y_values, drops, extent, width, height, worst, block):
    # Bin the pins on a coarser grid, so that every bin over the rows holds some
    x_low, y_low, x_high, y_high = extent
    width, height = -(-width // block), -(-height // block)
    column = numpy.clip(((x_values - x_low) / (x_high - x_low) * width).astype(int), 0, width - 1)
    row = numpy.clip(((y_high - y_values) / (y_high - y_low) * height).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (row, column), drops)
    image = colour(grid / worst)
    image[grid < 0] = EMPTY
    return image.repeat(block, axis=0).repeat(block, axis=1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rail", nargs=2, action="append", required=True, metavar=("NAME", "VOLTAGE_CSV"))
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--width", type=int, default=320, help="pixels a rail")
    parser.add_argument("--block", type=int, default=4, help="pixels a bin")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        rails = [(name, *read_rail(path, options.supply)) for name, path in options.rail]
    except (OSError, ValueError) as error:
        report(f"FAIL, {error}")
        return 1

    # Draw every rail on the same outline and the same colour scale
    x_all = numpy.concatenate([rail[1] for rail in rails])
    y_all = numpy.concatenate([rail[2] for rail in rails])
    extent = (x_all.min(), y_all.min(), x_all.max(), y_all.max())
    width = -(-options.width // options.block) * options.block
    height = max(1, round(width * (extent[3] - extent[1]) / (extent[2] - extent[0])))
    height = -(-height // options.block) * options.block
    worst = max(rail[3].max() for rail in rails)
    if worst <= 0:
        report("FAIL, no drop on any rail")
        return 1
    pictures = []
    for name, x_values, y_values, drops in rails:
        pictures.append(draw(x_values, y_values, drops, extent, width, height, worst, options.block))
        peak = drops.argmax()
        report(f"{name} worst {drops[peak] * 1000:.3f} mV ({drops[peak] / options.supply * 100:.3f}%) "
               f"at ({x_values[peak]:.0f}, {y_values[peak]:.0f}) um, {len(drops)} pins")
        pictures.append(numpy.full((height, GAP, 3), 255, dtype=numpy.uint8))
    write_png(options.out, numpy.concatenate(pictures[:-1], axis=1))
    report(f"wrote {options.out}, colour scale 0 to {worst * 1000:.3f} mV, rails left to right: "
           + " ".join(name for name, *_ in rails))
    return 0


if __name__ == "__main__":
    sys.exit(main())
