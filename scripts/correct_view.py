#!/usr/bin/env python3
# ==============================================================================
# correct_view.py : timing view arcs moved onto the layout's port timing
# ==============================================================================

import argparse
import importlib.util
import re
import sys
from pathlib import Path

# Arc kind and edge of the port timing, and the group and table in the view
TABLES = {
    ("setup", "rise"): ("setup_rising", None, "rise_constraint"),
    ("setup", "fall"): ("setup_rising", None, "fall_constraint"),
    ("hold", "rise"): ("hold_rising", None, "rise_constraint"),
    ("hold", "fall"): ("hold_rising", None, "fall_constraint"),
    ("clk-to-out max", "rise"): ("rising_edge", "late", "cell_rise"),
    ("clk-to-out max", "fall"): ("rising_edge", "late", "cell_fall"),
    ("clk-to-out min", "rise"): ("rising_edge", "early", "cell_rise"),
    ("clk-to-out min", "fall"): ("rising_edge", "early", "cell_fall"),
}


def fail(text):
    print(f"correct view: {text}", file=sys.stderr)
    sys.exit(1)


def port_timing():
    path = Path(__file__).with_name("check_timing_model.py")
    spec = importlib.util.spec_from_file_location("check_timing_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def derates(path):
    # The check times the view's delay arcs with the level's cell derates
    found = {}
    for line in Path(path).read_text().split("\n"):
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        fail(f"no early and late cell derates without objects in {path}")
    return found


def corrections(folder):
    check = port_timing()
    try:
        rows, notes, _ = check.compare(Path(folder) / "layout.tsv", Path(folder) / "model.tsv")
    except check.Unreadable as error:
        fail(str(error))
    for note in notes:
        if note.startswith("FAIL"):
            fail(f"the view and the layout differ in their ports or clocks: {note}")
    moves = {}
    for port, clock, kind, edge, model, layout, difference, _, result in rows:
        if kind in ("clock port", "no arc"):
            continue
        if difference == "-":
            fail(f"{port} {kind} {edge} against {clock} is timed on one side only "
                 f"(model {model}, layout {layout}), which no correction can mend")
        if result == "FAIL":
            moves[(port, clock) + TABLES[(kind, edge)]] = float(difference)
    return moves


def correct(text, moves, scale):
    lines = text.split("\n")
    out = []
    pin = group = None
    related = timing_type = None
    early = False
    table = None
    applied = set()
    for line in lines:
        match = re.match(r'^\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\(\)\s*\{", line):
            group = True
            related = timing_type = None
            early = False
        if group:
            match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
            match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
            if match:
                timing_type = match.group(1)
            if re.match(r"^\s*sdf_cond\s*:", line):
                early = True
        match = re.match(r"^\s*(\w+)\(\w+\)\s*\{", line)
        if match and group:
            side = "early" if early else "late"
            key = (pin, related, timing_type, side if timing_type == "rising_edge" else None, match.group(1))
            table = key if key in moves else None
        if table and "values" in line or (table and line.lstrip().startswith('"')):
            shift = moves[table] / scale[table[3]] if table[3] else moves[table]

            def moved(found):
                numbers = [float(value) + shift for value in found.group(1).split(",")]
                return '"' + ",".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in numbers) + '"'

            line = re.sub(r'"([-\d.,e+]+)"', moved, line)
            applied.add(table)
            if line.rstrip().endswith(");"):
                table = None
        out.append(line)
    missing = set(moves) - applied
    if missing:
        fail(f"{len(missing)} arcs to move have no table in the view, first {sorted(missing)[0]}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, help="the writer's view")
    parser.add_argument("--folder", required=True, help="port timing of layout and view, layout.tsv and model.tsv")
    parser.add_argument("--sdc", required=True, help="the view's constraints, for its cell derates")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale = {"late": None, "early": None}
    scale.update(derates(args.sdc))
    moves = corrections(args.folder)
    text = Path(args.written).read_text()
    start = re.search(r"^library\s*\(", text, re.M)
    if not start:
        fail(f"no library in {args.written}")
    head = text[:start.start()]
    corrected = correct(text[start.start():], moves, scale)

    note = ["/*", f" * Arcs moved onto the layout's port timing at the {args.corner} corner by",
            " * scripts/correct_view.py, where the writer missed it by more than 2 ps or 1%",
            " * (at zero input slew and the view's output load; whole tables moved):"]
    for (port, clock, timing_type, side, name), shift in sorted(moves.items()):
        label = f"{timing_type}{'' if side is None else ' ' + side} {name}"
        note.append(f" *   {port:<16} {clock:<8} {label:<30} {shift:+8.2f} ps")
    if not moves:
        note.append(" *   none")
    note.append(" */")
    Path(args.out).write_text(head + "\n".join(note) + "\n" + corrected)
    print(f"correct view: {args.corner}: {len(moves)} arcs moved")


if __name__ == "__main__":
    main()
