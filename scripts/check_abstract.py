#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py : LEF abstract against layout, netlist and GDS
# ==============================================================================

import argparse
import re
import sys

DBU_TOLERANCE = 0.0015


def fail(text):
    print(f"abstract check: {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def parse_lef(path, macro):
    text = read(path)
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"no MACRO {macro} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in MACRO {macro} of {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name = pin.group(1).replace("\\[", "[").replace("\\]", "]")
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        shapes = shapes_of(pin.group(2))
        if not shapes:
            fail(f"pin {name} of {path} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocks = shapes_of(obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, blocks


def shapes_of(text):
    shapes = []
    layer = None
    for line in text.split("\n"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word != "MASK" and re.match(r"^-?[\d.]+$", word)]
            if len(numbers) != 4 or layer is None:
                fail(f"unparsed LEF line '{line.strip()}'")
            x1, y1, x2, y2 = numbers
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "PATH"):
            fail(f"LEF shape '{words[0]}' is not read by this check")
    return shapes


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def parse_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())
    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;", text, re.M):
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            tracks[(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"no PINS in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\[", "[").replace("\\]", "]")
        shapes = []
        placed = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if re.search(r"\+\s+(POLYGON|VIA)", entry):
            fail(f"DEF pin {name} has a shape that this check does not read")
        if len(placed) != len(layers):
            if not placed and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
                fail(f"DEF pin {name} has no placement")
        for (x, y, orient), (layer, a, b, c, d) in zip(placed, layers):
            if orient != "N":
                fail(f"DEF pin {name} is placed {orient}, which this check does not turn")
            x0, y0 = int(x), int(y)
            shapes.append((layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale,
                           (x0 + int(c)) / scale, (y0 + int(d)) / scale))
        pins[name] = shapes
    return outline, tracks, pins


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def netlist_ports(path, module):
    text = read(path)
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {module} in {path}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   match.group(2), re.M):
        kind, _, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if high is None:
                ports[name] = kind
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = kind
    if not ports:
        fail(f"no port declarations in module {module} of {path}")
    return ports


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def gds_labels(path, top, layer_map):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {path}")
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [top]:
        fail(f"top cells of {path} are {tops}, not only {top}")
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layer_map.get((info.layer, info.datatype))
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(
                (layer or f"{info.layer}/{info.datatype}", text.x * layout.dbu, text.y * layout.dbu))
    return labels


def read_layer_map(path):
    # Layer names of the technology's stream map: metal, label and pin purposes
    mapping = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_]+)(?:\.(?:LABEL|PIN))? : (\d+)/(\d+)'", read(path)):
        mapping[(int(layer), int(datatype))] = name
    if not mapping:
        fail(f"no layer map in {path}")
    return mapping


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def inside(point, shape):
    x, y = point
    return shape[1] - DBU_TOLERANCE <= x <= shape[3] + DBU_TOLERANCE and \
        shape[2] - DBU_TOLERANCE <= y <= shape[4] + DBU_TOLERANCE


def same(first, second):
    return first[0] == second[0] and all(abs(a - b) <= DBU_TOLERANCE for a, b in zip(first[1:], second[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="technology file with the stream layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", required=True, help="frozen outline, WIDTHxHEIGHT in um")
    parser.add_argument("--noc-layer", required=True)
    parser.add_argument("--noc-step", type=int, required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruction-layers", required=True, help="layers that the abstract blocks")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def item(ok, text):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'}  {text}")
        failures += 0 if ok else 1

    size, lef_pins, obstructions = parse_lef(args.lef, args.top)
    outline, tracks, def_pins = parse_def(args.layout)
    ports = netlist_ports(args.netlist, args.top)
    labels = gds_labels(args.gds, args.top, read_layer_map(args.layer_map))

    # Size
    width, height = (float(value) for value in args.outline.split("x"))
    die = (outline[2] - outline[0], outline[3] - outline[1])
    item(abs(size[0] - width) <= DBU_TOLERANCE and abs(size[1] - height) <= DBU_TOLERANCE,
         f"LEF size {size[0]:.3f} x {size[1]:.3f} um, frozen outline {width:.3f} x {height:.3f} um")
    item(abs(size[0] - die[0]) <= DBU_TOLERANCE and abs(size[1] - die[1]) <= DBU_TOLERANCE,
         f"LEF size against the layout's die {die[0]:.3f} x {die[1]:.3f} um")

    # Names
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    item(not missing and not extra,
         f"LEF signal pins {len(signal_pins)}, netlist ports {len(ports)}"
         + (f"; not in LEF: {' '.join(missing[:5])}" if missing else "")
         + (f"; not in netlist: {' '.join(extra[:5])}" if extra else ""))
    wrong_direction = [name for name in signal_pins & set(ports)
                       if lef_pins[name]["direction"].lower() != ports[name]]
    item(not wrong_direction, f"pin directions equal the netlist's ({len(wrong_direction)} differ"
         + (f": {' '.join(sorted(wrong_direction)[:5])}" if wrong_direction else "") + ")")

    # Shapes and positions against the layout
    differ = []
    for name in sorted(signal_pins):
        placed = def_pins.get(name)
        if placed is None:
            differ.append(f"{name} (not in layout)")
            continue
        abstract = lef_pins[name]["shapes"]
        if len(placed) != len(abstract) or not all(any(same(a, b) for b in placed) for a in abstract):
            differ.append(name)
    item(not differ, f"LEF pin shapes equal the layout's pins in layer and position ({len(differ)} differ"
         + (f": {' '.join(differ[:5])}" if differ else "") + ")")

    # North edge
    off_edge = [name for name in signal_pins
                if not all(abs(shape[4] - size[1]) <= DBU_TOLERANCE for shape in lef_pins[name]["shapes"])]
    item(not off_edge, f"every signal pin touches the north edge ({len(off_edge)} do not"
         + (f": {' '.join(sorted(off_edge)[:5])}" if off_edge else "") + ")")

    # Labels in the GDS
    unlabelled = []
    for name in sorted(signal_pins):
        found = labels.get(name, [])
        shapes = lef_pins[name]["shapes"]
        if not any(layer == shape[0] and inside((x, y), shape) for layer, x, y in found for shape in shapes):
            unlabelled.append(name if not found else f"{name} ({found[0][0]} {found[0][1]:.3f} {found[0][2]:.3f})")
    item(not unlabelled, f"GDS pin labels in name, layer and position ({len(unlabelled)} differ"
         + (f": {' '.join(unlabelled[:5])}" if unlabelled else "") + ")")

    # Supplies
    for rail in ("VDD", "VSS"):
        shapes = lef_pins.get(rail, {}).get("shapes", [])
        on_layer = [shape for shape in shapes if shape[0] == args.supply_layer]
        item(rail in supply_pins and on_layer,
             f"supply pin {rail} with {len(on_layer)} shapes on {args.supply_layer}")

    # Reserved tracks
    if (args.noc_layer, "X") not in tracks:
        fail(f"no TRACKS X for {args.noc_layer} in {args.layout}")
    start, count, step = tracks[(args.noc_layer, "X")]
    reserved = [start + index * step for index in range(0, count, args.noc_step)]
    covered = []
    for x in reserved:
        for shape in obstructions:
            if shape[0] == args.noc_layer and shape[1] < x < shape[3]:
                covered.append(x)
                break
    item(not covered, f"{len(reserved)} reserved {args.noc_layer} tracks, first at x = {reserved[0]:.3f} um, "
         f"pitch {step * args.noc_step:.3f} um, {len(covered)} under an obstruction"
         + (f" (first at x = {covered[0]:.3f})" if covered else ""))
    layers = {shape[0] for shape in obstructions}
    wanted = set(args.obstruction_layers.split())
    item(layers == wanted, f"obstructions on {' '.join(sorted(layers)) or 'no layer'}"
         + ("" if layers == wanted else f", wanted on {' '.join(sorted(wanted))} only"))

    lines.append(f"{'PASS' if not failures else 'FAIL'} abstract")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
