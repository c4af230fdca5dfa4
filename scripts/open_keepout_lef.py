#!/usr/bin/env python3
# Keep-out opening in the top's abstract

import argparse
import re
import sys

# The abstract blocks every layer over the whole outline. The chip places its
# monitor in the keep-out and routes there below TopMetal2, so those layers'
# blockages are cut around the box, and TopMetal2 stays blocked.
OPEN_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
RECT = re.compile(r"^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*$")


def report(text):
    print(f"Keep-out LEF: {text}", flush=True)


def outside(rect, box):
    # The parts of a rectangle that lie outside the box
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
        return [rect]
    parts = [(x0, y0, bx0, y1), (bx1, y0, x1, y1),
             (max(x0, bx0), y0, min(x1, bx1), by0), (max(x0, bx0), by1, min(x1, bx1), y1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    box = tuple(options.box)

    try:
        with open(options.lef) as source:
            lines = source.read().splitlines()
    except OSError as error:
        report(f"FAIL, {error}")
        return 1

    # Rewrite the blockage rectangles of the opened layers
    output = []
    in_obs = False
    layer = None
    opened = set()
    pin_rects_inside = []
    current_pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["PIN"]:
            current_pin = words[1]
        elif words[:1] == ["END"] and in_obs and len(words) == 1:
            in_obs = False
        if words[:1] == ["LAYER"]:
            layer = words[1]
        found = RECT.match(line)
        if found:
            rect = tuple(float(value) for value in found.groups()[1:])
            if in_obs and layer in OPEN_LAYERS:
                for part in outside(rect, box):
                    output.append(f"{found.group(1)}RECT  {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;")
                opened.add(layer)
                continue
            if not in_obs and current_pin not in ("VDD", "VSS") and outside(rect, box) != [rect]:
                pin_rects_inside.append(current_pin)
        output.append(line)

    missing = [name for name in OPEN_LAYERS if name not in opened]
    if missing:
        report(f"FAIL, no blockage of {' '.join(missing)} in {options.lef}")
        return 1
    if pin_rects_inside:
        report(f"FAIL, pins in the keep-out: {' '.join(sorted(set(pin_rects_inside)))}")
        return 1
    with open(options.out, "w") as result:
        result.write("\n".join(output) + "\n")
    report(f"wrote {options.out}, {' '.join(OPEN_LAYERS)} open in the box "
           f"{box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}, TopMetal2 blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
