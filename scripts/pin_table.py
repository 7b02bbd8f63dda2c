#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : engine pin table from its LEF abstract
# ==============================================================================

import argparse
import os
import re
import statistics
import sys
import textwrap
from collections import defaultdict

NOC_LAYER = "M7"
NOC_TRACK_STEP = 3
SUPPLY_USES = ("POWER", "GROUND")
ORDINALS = {2: "second", 3: "third", 4: "fourth"}
BUS_BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\]$")

# Interfaces by port name, in the order of the interface document
INTERFACES = [
    ("Core clock and reset", lambda name: name in ("clk", "rst_n")),
    ("APB clock and reset", lambda name: name in ("apb_clk", "apb_rst_n")),
    ("Route records", lambda name: name.startswith("route_")),
    ("Gather requests", lambda name: name.startswith("gather_")),
    ("Activations", lambda name: name.startswith("act_")),
    ("Weights", lambda name: name.startswith("weight_")),
    ("Results", lambda name: name.startswith("result_")),
    ("APB", lambda name: name.startswith("apb_")),
    ("Scan", lambda name: name.startswith("scan_")),
]


class LefError(Exception):
    pass


def microns(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"{path}:{number}: '{text}' is not a number")


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# Only the statements that an abstract holds are taken. Any other line stops
# the table, so that nothing in the abstract goes unread.
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    section = "library"
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]

        if section == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                section = "units"
            elif key == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
                section = "macro"
            elif line == "END LIBRARY":
                section = "end"
            else:
                raise LefError(f"{path}:{number}: unexpected '{line}'")
        elif section == "units":
            if line == "END UNITS":
                section = "library"
            elif key != "DATABASE":
                raise LefError(f"{path}:{number}: unexpected '{line}' in UNITS")
        elif section == "macro":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
                continue
            if key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{path}:{number}: SIZE not read from '{line}'")
                size = (microns(words[1], path, number), microns(words[3], path, number))
            elif key == "PIN":
                name = words[1]
                if name in pins:
                    raise LefError(f"{path}:{number}: pin {name} given twice")
                pin = {"name": name, "direction": None, "use": "SIGNAL", "rects": []}
                pins[name] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
                layer = None
            elif key == "END" and len(words) == 2 and words[1] == macro:
                section = "library"
            else:
                raise LefError(f"{path}:{number}: unexpected '{line}' in macro {macro}")
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            elif key == "PORT":
                section = "port"
                layer = None
            elif key == "END" and len(words) == 2 and words[1] == pin["name"]:
                section = "macro"
            else:
                raise LefError(f"{path}:{number}: unexpected '{line}' in pin {pin['name']}")
        elif section == "port":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{path}:{number}: RECT not read from '{line}'")
                box = tuple(microns(word, path, number) for word in words[1:])
                pin["rects"].append((layer,) + box)
            elif key == "CLASS":
                continue
            elif line == "END":
                section = "pin"
            else:
                raise LefError(f"{path}:{number}: unexpected '{line}' in a port of {pin['name']}")
        elif section == "obs":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{path}:{number}: RECT not read from '{line}'")
                obstructions[layer].append(tuple(microns(word, path, number) for word in words[1:]))
            elif line == "END":
                section = "macro"
            else:
                raise LefError(f"{path}:{number}: unexpected '{line}' in OBS")
        else:
            raise LefError(f"{path}:{number}: text after END LIBRARY")

    if section != "end":
        raise LefError(f"{path}: ends without END LIBRARY")
    if macro is None or size is None:
        raise LefError(f"{path}: no macro with a SIZE")
    for pin in pins.values():
        if pin["direction"] is None or not pin["rects"]:
            raise LefError(f"{path}: pin {pin['name']} has no direction or no shape")
    return macro, size, pins, obstructions


# ------------------------------------------------------------------------------
# Track grid
# ------------------------------------------------------------------------------
# The vertical tracks of the NoC layer from the DEF's TRACKS X line, in um
def read_tracks(path):
    units = None
    grid = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:2] == ["TRACKS", "X"] and words[-2:] == [NOC_LAYER, ";"] and "LAYER" in words:
                if words[3] != "DO" or words[5] != "STEP":
                    raise LefError(f"{path}: TRACKS line not read: {line.strip()}")
                grid = (int(words[2]), int(words[4]), int(words[6]))
                line_text = line.strip()
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or grid is None:
        raise LefError(f"{path}: no UNITS or no TRACKS X line for {NOC_LAYER} before COMPONENTS")
    start, count, step = grid
    return line_text, units, start, count, step


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def rst_table(header, rows, right=()):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def cells(row):
        text = []
        for i, value in enumerate(row):
            value = str(value)
            text.append(value.rjust(widths[i]) if i in right else value.ljust(widths[i]))
        return "  ".join(text).rstrip()

    return [rule, cells(header), rule] + [cells(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def interface_of(name):
    for title, match in INTERFACES:
        if match(name):
            return title
    return "Other"


def bit_list(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in runs)


# A bus whose pins stand in groups further apart than GROUP_GAP is listed
# by group as well.
GROUP_GAP = 2.0


def groups_of(bits):
    placed = sorted((min(rect[1] for rect in pin["rects"]), max(rect[3] for rect in pin["rects"]), bit)
                    for bit, pin in bits)
    found = [[placed[0]]]
    for pin in placed[1:]:
        if pin[0] - found[-1][-1][1] > GROUP_GAP:
            found.append([])
        found[-1].append(pin)
    return [(bit_list(pin[2] for pin in group), group[0][0], max(pin[1] for pin in group)) for group in found]


def buses(macro, size, pins):
    height = size[1]
    grouped = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        found = BUS_BIT.match(name)
        bus, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        grouped[bus].append((bit, pin))

    rows = []
    split = []
    problems = []
    for bus, bits in grouped.items():
        indices = sorted(bit for bit, _ in bits if bit is not None)
        if len(indices) not in (0, len(bits)) or (indices and indices != list(range(len(indices)))):
            problems.append(f"{bus} has {len(bits)} pins, not bits 0 to {len(bits) - 1}")
        directions = sorted({pin["direction"] for _, pin in bits})
        if len(directions) != 1:
            problems.append(f"{bus} mixes directions {directions}")
        layers = sorted({rect[0] for _, pin in bits for rect in pin["rects"]})
        left = min(rect[1] for _, pin in bits for rect in pin["rects"])
        right = max(rect[3] for _, pin in bits for rect in pin["rects"])
        for _, pin in bits:
            if not any(abs(rect[4] - height) < 1e-6 for rect in pin["rects"]):
                problems.append(f"pin {pin['name']} is not on the north edge of {macro}")
        label = f"{bus}[{len(bits) - 1}:0]" if indices else bus
        rows.append((interface_of(bus), label, len(bits), directions[0].lower(), ",".join(layers), left, right))
        if indices:
            groups = groups_of(bits)
            if len(groups) > 1:
                split += [(bus, *group) for group in groups]
    return sorted(rows, key=lambda row: (row[5], row[1])), sorted(split, key=lambda row: (row[2], row[0])), problems


def supplies(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        layers = sorted({rect[0] for rect in pin["rects"]})
        centres = sorted((rect[1] + rect[3]) / 2 for rect in pin["rects"])
        widths = sorted({round(rect[3] - rect[1], 3) for rect in pin["rects"]})
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = f"{statistics.median(steps):.3f}" if steps else "-"
        bottom = min(rect[2] for rect in pin["rects"])
        top = max(rect[4] for rect in pin["rects"])
        rows.append((name, pin["use"].lower(), ",".join(layers), len(pin["rects"]),
                     "/".join(f"{width:.3f}" for width in widths), f"{centres[0]:.3f}", pitch,
                     f"{bottom:.3f} to {top:.3f}"))
    return rows


def noc_tracks(tracks, obstructions):
    line_text, units, start, count, step = tracks
    reserved = [(start + i * step) / units for i in range(0, count, NOC_TRACK_STEP)]
    blocked = []
    for x in reserved:
        for rect in obstructions.get(NOC_LAYER, []):
            if rect[0] < x < rect[2]:
                blocked.append(x)
                break
    return line_text, start / units, step / units, count, reserved, blocked


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def heading(text):
    return [text, "-" * len(text), ""]


def document(lef_path, def_path, section, macro, size, pins, obstructions, tracks):
    bus_rows, split_rows, problems = buses(macro, size, pins)
    supply_rows = supplies(pins)
    if not bus_rows:
        problems.append("no signal pins")
    for use in SUPPLY_USES:
        if not any(row[1] == use.lower() for row in supply_rows):
            problems.append(f"no {use.lower()} pin")
    signal_pins = sum(row[2] for row in bus_rows)

    text = [
        f".. Generated by scripts/pin_table.py from the engine's {os.path.basename(lef_path)}",
        f"   and {os.path.basename(def_path)}. Do not edit.",
        "",
    ]
    text += paragraph(f"The tables of this section are generated by ``scripts/pin_table.py`` from "
                      f"the LEF abstract of ``{macro}`` and the track grid of its layout. The outline "
                      f"is {size[0]:.3f} um by {size[1]:.3f} um, and *x* is measured from its west edge.")

    text += heading(f"{section}.1 Signal pins")
    text += paragraph(f"The {signal_pins:,} signal pins are listed below by bus, from west to east. "
                      "Every one of them stands on the north edge.")
    rows = [(row[1], row[2], row[3], row[4], f"{row[5]:.3f}", f"{row[6]:.3f}", row[0]) for row in bus_rows]
    text += rst_table(("Bus", "Width", "Direction", "Layer", "x from (um)", "x to (um)", "Interface"),
                      rows, right=(1, 4, 5))

    if split_rows:
        text += [""] + paragraph(f"The buses below have their pins in groups more than {GROUP_GAP:.1f} um apart, "
                                 "listed by bit.")
        text += rst_table(("Bus", "Bits", "x from (um)", "x to (um)"),
                          [(row[0], row[1], f"{row[2]:.3f}", f"{row[3]:.3f}") for row in split_rows],
                          right=(2, 3))

    groups = defaultdict(list)
    for row in bus_rows:
        groups[row[0]].append(row)
    summary = []
    for name, _ in INTERFACES + [("Other", None)]:
        if name in groups:
            members = groups[name]
            summary.append((name, sum(row[2] for row in members),
                            f"{min(row[5] for row in members):.3f}", f"{max(row[6] for row in members):.3f}"))
    text += [""] + paragraph("The pins of each interface span the part of the edge given below.")
    text += rst_table(("Interface", "Pins", "x from (um)", "x to (um)"), summary, right=(1, 2, 3))

    text += [""] + heading(f"{section}.2 Supply pins")
    text += paragraph("The supply pins are the straps listed below. The pitch is that between "
                      "straps of the same net.")
    text += rst_table(("Pin", "Use", "Layer", "Straps", "Width (um)", "First x (um)", "Pitch (um)", "y (um)"),
                      supply_rows, right=(3, 4, 5, 6))

    line_text, first, step, count, reserved, blocked = noc_tracks(tracks, obstructions)
    if blocked:
        problems.append(f"{len(blocked)} reserved {NOC_LAYER} tracks under an obstruction of the abstract, "
                        f"first at x {blocked[0]:.3f} um")
    text += [""] + heading(f"{section}.3 {NOC_LAYER} tracks")
    text += paragraph(f"The layout's {NOC_LAYER} track grid is ``{line_text}``. Every "
                      f"{ORDINALS.get(NOC_TRACK_STEP, f'{NOC_TRACK_STEP}th')} track, counted from the first "
                      "at the west edge, belongs to the NoC of the chip and is open in the abstract. "
                      "The grid and the reserved tracks are listed below.")
    text += rst_table(("Item", "Value"), [
        (f"{NOC_LAYER} tracks", f"{count:,}"),
        ("Track pitch", f"{step:.3f} um"),
        ("First reserved track", f"x = {first:.3f} um"),
        ("Reserved track pitch", f"{step * NOC_TRACK_STEP:.3f} um"),
        ("Reserved tracks", f"{len(reserved):,}"),
        ("Last reserved track", f"x = {reserved[-1]:.3f} um"),
        ("Reserved tracks under an obstruction", f"{len(blocked)}"),
    ])
    return [line.rstrip() for line in text], problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/engine/mme_engine.lef")
    parser.add_argument("--def", dest="layout", default="build/engine/final.def")
    parser.add_argument("--section", default="2", help="number of the section that includes the table")
    parser.add_argument("--out", help="file to write, standard output if none")
    parser.add_argument("--check", help="table to compare with the one written here")
    args = parser.parse_args()

    try:
        macro, size, pins, obstructions = read_lef(args.lef)
        tracks = read_tracks(args.layout)
        lines, problems = document(args.lef, args.layout, args.section, macro, size, pins, obstructions, tracks)
    except (OSError, LefError) as error:
        print(f"pin table: {error}")
        print("FAIL pin table")
        sys.exit(1)
    for problem in problems:
        print(f"pin table: {problem}")
    if problems:
        print("FAIL pin table")
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    if args.check:
        try:
            with open(args.check) as handle:
                found = handle.read()
        except OSError as error:
            print(f"pin table: {error}")
            print("FAIL pin table")
            sys.exit(1)
        if found != text:
            have = found.split("\n")
            for number, want in enumerate(text.split("\n")):
                if number >= len(have) or have[number] != want:
                    print(f"pin table: line {number + 1} differs: "
                          f"'{have[number] if number < len(have) else ''}' in {args.check}, '{want}' written here")
                    break
            print("FAIL pin table")
            sys.exit(1)
        print(f"pin table: {args.check} equals the table of {args.lef}")
        print("PASS pin table")
        return
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
