#!/usr/bin/env python3
# ==============================================================================
# bump_points.py : feed points of the engine's static IR analysis
# ==============================================================================
# Writes the [power.sources] table of the engine's sign-off configuration:
# the supply bumps on a square grid for each rail, VSS offset by half a pitch
# in y and by the VSS strap nearest to half a pitch in x, each bump feeding
# the M9 strap under its centre at three points along the strap. A bump is
# kept only if its whole pad lies inside the outline.
#
#   bump_points.py              print the table
#   bump_points.py --check F    compare the table in F with the one written
#                               here, and fail on any difference

import argparse
import sys

# Outline fixed at the floorplan, and the M9 strap grid of the power grid
# stage: straps on a 10.8 um pitch, VSS at 6.48 um and VDD at 9.68 um from
# the die's west edge.
DIE_W = 409.806
DIE_H = 679.860
STRAP_PITCH = 10.8
STRAP_X = {"VSS": 6.48, "VDD": 9.68}

# Bumps: 43.2 um pitch (four M9 strap pitches), 16 um pads, three points
# 6 um apart on the strap under each pad.
BUMP_PITCH = 43.2
PAD = 16.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)
VDD_FIRST_Y = 21.6

HEADER = "[power.sources]"


def columns(x0):
    xs = []
    x = x0
    while x + PAD / 2 <= DIE_W + 1e-9:
        if x - PAD / 2 >= -1e-9:
            xs.append(round(x, 3))
        x += BUMP_PITCH
    return xs


def rows(y0):
    ys = []
    y = y0
    while y + PAD / 2 <= DIE_H + 1e-9:
        if y - PAD / 2 >= -1e-9:
            ys.append(round(y, 3))
        y += BUMP_PITCH
    return ys


def vss_first_x():
    # the VSS strap nearest to half a bump pitch east of the first VDD bump
    target = STRAP_X["VDD"] + BUMP_PITCH / 2
    n = round((target - STRAP_X["VSS"]) / STRAP_PITCH)
    best = min((STRAP_X["VSS"] + k * STRAP_PITCH for k in (n - 1, n, n + 1)),
               key=lambda x: (abs(x - target), x))
    return best


def table():
    origins = {
        "VDD": (STRAP_X["VDD"], VDD_FIRST_Y),
        "VSS": (vss_first_x(), VDD_FIRST_Y + BUMP_PITCH / 2),
    }
    lines = [HEADER]
    for rail in ("VDD", "VSS"):
        x0, y0 = origins[rail]
        lines.append(f"{rail} = [")
        for y in rows(y0):
            for x in columns(x0):
                points = ", ".join(f'["M9", {x:6.2f}, {y + d:.2f}]' for d in POINT_OFFSETS)
                lines.append(f"    {points},")
        lines.append("]")
    return lines


def block_in(path):
    with open(path) as handle:
        text = handle.read().split("\n")
    try:
        start = text.index(HEADER)
    except ValueError:
        print(f"bump points: no {HEADER} in {path}", file=sys.stderr)
        sys.exit(1)
    block = []
    closed = 0
    for line in text[start:]:
        block.append(line)
        if line == "]":
            closed += 1
            if closed == 2:
                return block
    print(f"bump points: {HEADER} in {path} does not end after VDD and VSS", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="configuration whose table is compared")
    args = parser.parse_args()
    lines = table()
    if not args.check:
        print("\n".join(lines))
        return
    found = block_in(args.check)
    if found != lines:
        for number, (want, have) in enumerate(zip(lines, found)):
            if want != have:
                print(f"bump points: line {number + 1} of the table differs: "
                      f"'{have.strip()}' in {args.check}, '{want.strip()}' written here")
                break
        else:
            print(f"bump points: {args.check} has {len(found)} lines, {len(lines)} written here")
        print("FAIL bump points")
        sys.exit(1)
    print(f"bump points: {len(lines) - 5} lines of points equal in {args.check}")
    print("PASS bump points")


if __name__ == "__main__":
    main()
