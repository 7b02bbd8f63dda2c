#!/usr/bin/env python3
# ==============================================================================
# check_timing_model.py : timing model arcs against the layout
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
SLACKS = ["max_rise", "max_fall", "min_rise", "min_fall"]
COLUMNS = ["port", "direction", "clock", "period"] + SLACKS
HEADER = ["port", "clock", "kind", "edge", "model", "layout", "difference", "tolerance", "result"]

# Arc kinds by port direction: kind, late or early slack, arc value from slack
KINDS = {
    "input": [("setup", "max", lambda period, slack: period - slack),
              ("hold", "min", lambda period, slack: -slack)],
    "output": [("clk-to-out max", "max", lambda period, slack: period - slack),
               ("clk-to-out min", "min", lambda period, slack: slack)],
}


class Unreadable(Exception):
    pass


def number(text, where, name):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {name} '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {name} '{text}' is not finite")
    return value


def read_side(path, side):
    """Port timing of one side: {port: direction} and {(port, clock): {slack name: value}}."""
    if not path.exists():
        log = path.with_suffix(".log")
        reasons = []
        if log.exists():
            reasons = [line.strip() for line in log.read_text(errors="replace").splitlines()
                       if re.match(r"(timing model:|Error|\[ERROR)", line)]
        raise Unreadable("\n      ".join([f"no {side} timing in {path}, see {log}"] + reasons[-5:]))

    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path}: header is not {' '.join(COLUMNS)}")
    directions = {}
    timing = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        port, direction, clock, period = fields[:4]
        if direction not in ("input", "output", "clock"):
            raise Unreadable(f"{where}: direction '{direction}'")
        if directions.get(port, direction) != direction:
            raise Unreadable(f"{where}: {port} is both {directions[port]} and {direction}")
        directions[port] = direction
        if direction == "clock":
            continue
        if (port, clock) in timing:
            raise Unreadable(f"{where}: {port} against {clock} twice")
        slacks = {"period": number(period, where, "period")}
        for name, text in zip(SLACKS, fields[4:]):
            slacks[name] = None if text == "INF" else number(text, where, name)
        timing[(port, clock)] = slacks
    if not timing:
        raise Unreadable(f"{path}: no port timed")
    return directions, timing


def text(value):
    return "none" if value is None else f"{value:.2f}"


def compare(layout_path, model_path):
    """Report rows, notes on ports and clocks, and the number of failures."""
    layout_ports, layout = read_side(layout_path, "layout")
    model_ports, model = read_side(model_path, "model")

    rows = []
    notes = []
    failures = 0

    # Ports and clocks of both sides
    for port in sorted(set(layout_ports) | set(model_ports)):
        if layout_ports.get(port) != model_ports.get(port):
            failures += 1
            notes.append(f"FAIL  port {port}: {layout_ports.get(port) or 'none'} on the layout, "
                         f"{model_ports.get(port) or 'none'} in the model")
    clocks = sorted({clock for _, clock in layout} | {clock for _, clock in model})
    for clock in clocks:
        periods = {slacks["period"] for (_, other), slacks in list(layout.items()) + list(model.items())
                   if other == clock}
        if max(periods) - min(periods) > 1e-3:
            failures += 1
            notes.append(f"FAIL  clock {clock}: periods {sorted(periods)} differ")

    # Arcs
    for port in sorted(set(layout_ports) & set(model_ports)):
        direction = layout_ports[port]
        if direction != model_ports[port]:
            continue
        if direction == "clock":
            rows.append([port, "-", "clock port", "-", "-", "-", "-", "-", "-"])
            continue
        arcs = []
        for clock in clocks:
            ours = layout.get((port, clock))
            theirs = model.get((port, clock))
            if ours is None or theirs is None:
                failures += 1
                notes.append(f"FAIL  port {port}: not timed against {clock} "
                             f"{'on the layout' if ours is None else 'in the model'}")
                continue
            for kind, side, to_value in KINDS[direction]:
                for edge in ("rise", "fall"):
                    name = f"{side}_{edge}"
                    layout_value = None if ours[name] is None else to_value(ours["period"], ours[name])
                    model_value = None if theirs[name] is None else to_value(theirs["period"], theirs[name])
                    if layout_value is None and model_value is None:
                        continue
                    row = [port, clock, kind, edge, text(model_value), text(layout_value)]
                    if layout_value is None or model_value is None:
                        row += ["-", "-", "FAIL"]
                    else:
                        difference = round(layout_value - model_value, 2) + 0.0
                        tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(model_value))
                        passed = abs(difference) <= tolerance
                        row += [f"{difference:+.2f}", f"{tolerance:.2f}", "PASS" if passed else "FAIL"]
                    failures += row[-1] == "FAIL"
                    arcs.append(row)
        if arcs:
            rows.extend(arcs)
        else:
            rows.append([port, "-", "no arc", "-", "none", "none", "-", "-", "PASS"])
    return rows, notes, failures


def table(rows):
    widths = [max(len(row[i]) for row in rows + [HEADER]) for i in range(len(HEADER))]
    right = {4, 5, 6, 7}
    lines = []
    for row in [HEADER] + rows:
        cells = [cell.rjust(width) if i in right else cell.ljust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compares a corner's model and layout port timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="holds layout.tsv and model.tsv")
    parser.add_argument("--model", required=True, help="Liberty model, named in the report")
    parser.add_argument("--parasitics", required=True, help="layout parasitics, named in the report")
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    head = [
        f"timing model: {arguments.corner} corner",
        f"model       {arguments.model}",
        f"parasitics  {arguments.parasitics}",
        "",
        "Values in ps, for the data edge at the port. Setup and hold are times before and after the clock",
        "edge at the clock port, clk-to-out the arrival after it, with zero port delays and no clock",
        "uncertainty. The model's delay arcs take the view's derates. The tolerance is "
        f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the",
        "model's value, whichever is larger.",
        "",
    ]
    try:
        rows, notes, failures = compare(arguments.folder / "layout.tsv", arguments.folder / "model.tsv")
    except Unreadable as error:
        lines = head + [f"FAIL  {error}", "FAIL timing model"]
        arguments.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines[len(head):]))
        return 1

    log = arguments.folder / "layout.log"
    prefix = "timing model: left out: "
    left_out = [" ".join(line[len(prefix):].split()) for line in log.read_text(errors="replace").splitlines()
                if line.startswith(prefix)] if log.exists() else []
    if left_out:
        head += ["Left out of the layout's constraints, as the model cannot hold them:"]
        head += [f"  {line}" for line in left_out] + [""]

    arcs = [row for row in rows if row[2] not in ("clock port", "no arc")]
    paired = [row for row in arcs if row[6] != "-"]
    summary = [
        f"{len(arcs)} arcs, {sum(row[8] == 'FAIL' for row in arcs)} failing, "
        f"{len(arcs) - len(paired)} of them on one side only",
        f"{sum(row[2] == 'no arc' for row in rows)} ports without an arc on either side, "
        f"{sum(row[2] == 'clock port' for row in rows)} clock ports",
    ]
    if paired:
        worst = max(paired, key=lambda row: abs(float(row[6])))
        summary.append(f"largest difference {worst[6]} ps: {worst[0]} {worst[2]} {worst[3]} against {worst[1]}")
    verdict = "PASS timing model" if failures == 0 else "FAIL timing model"

    lines = table(rows)
    arguments.report.write_text("\n".join(head + lines + [""] + notes + summary + [verdict]) + "\n")

    failing = [line for line in lines[2:] if line.endswith("FAIL")]
    if failing:
        print("\n".join(lines[:2] + failing[:40]))
        if len(failing) > 40:
            print(f"... {len(failing) - 40} more failing arcs in {arguments.report}")
    print("\n".join(notes + summary + [verdict]))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
