#!/usr/bin/env python3
# ==============================================================================
# ir_inputs.py : inputs of the engine's distributed IR drop check
# ==============================================================================
# Writes a Tcl file for scripts/ir_tiles.tcl with the supply voltage, the
# drop limit, the feed points, the power added to each SRAM, the tile's
# power and each instance's power, all taken from the sign-off configuration
# and limits and from the sign-off runs' power results. Any input that is
# missing or cannot be read stops the check.

import argparse
import json
import sys
import tomllib


def fail(text):
    print(f"ir inputs: missing {text}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the engine")
    parser.add_argument("--limits", required=True, help="limits of the engine")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the engine's sign-off run")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the typical corner")
    parser.add_argument("--tile-scale", type=float, default=1.0, help="factor on the tile power (negative test)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    sources = config.get("power", {}).get("sources")
    if not sources or "VDD" not in sources or "VSS" not in sources:
        fail(f"[power.sources] VDD and VSS in {args.config}")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"[limits] ir_drop_pct in {args.limits}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})

    try:
        with open(args.tile_report) as handle:
            tile_mw = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError):
        fail(f"figures.power_mw in {args.tile_report}")

    lines = []
    lines.append("# Written by scripts/ir_inputs.py; do not edit")
    lines.append(f"set ir_volts {args.volts}")
    lines.append(f"set ir_limit_pct {limit}")
    lines.append(f"set ir_tile_watts {tile_mw * args.tile_scale / 1000.0:.9g}")
    lines.append(f"set ir_tile_scale {args.tile_scale}")
    lines.append("set ir_macro_watts [dict create]")
    for master, milliwatts in macro_mw.items():
        lines.append(f"dict set ir_macro_watts {master} {milliwatts / 1000.0:.9g}")
    lines.append("set ir_sources [dict create]")
    for net in ("VDD", "VSS"):
        points = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[net])
        lines.append(f"dict set ir_sources {net} [list {points}]")

    count = 0
    lines.append("set ir_instance_watts [dict create]")
    try:
        with open(args.instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            name_column = header.index("instance")
            total_column = header.index("total_w")
            for row in handle:
                fields = row.rstrip("\n").split("\t")
                watts = float(fields[total_column])
                if watts > 0.0:
                    lines.append(f"dict set ir_instance_watts {tcl_word(fields[name_column])} {watts:.9g}")
                count += 1
    except (OSError, ValueError, IndexError):
        fail(f"a readable instance power table in {args.instances}")
    if count == 0:
        fail(f"instance rows in {args.instances}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ir inputs: {count} instances, tile {tile_mw:.2f} mW x {args.tile_scale}, limit {limit}%")


if __name__ == "__main__":
    main()
