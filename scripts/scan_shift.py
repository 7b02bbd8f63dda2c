#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODELS = [
    "tb/models/mme_sram_model.sv",
    "tb/models/fakeram7_256x256.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram_256x128.sv",
]
TILE_CHAINS = 4
SPINE_CHAINS = [32, 33, 34, 35, 36]
PATTERN_BITS = 128


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def write_cell_models(target):
    # The kit ships RVT models only, so the LVT and SLVT cells are the same
    # models under their own names.
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    parts = []
    for name in KIT_MODELS:
        path = kit / name
        if not path.is_file():
            fail(f"cell model {path} is missing")
        text = path.read_text()

        # Flop outputs are delayed by 50 ps so that a flop on a deeper clock
        # branch still captures the old value, since the models have no delay
        # once their specify blocks are off.
        if "_SEQ_" in name:
            text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.05) (\2, ", text, flags=re.M)
        parts.append(text)
    base = "\n".join(parts)

    flavours = [base]
    for vt in ["L", "SL"]:
        flavours.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", base))
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(flavours))


def stitch_lengths(log):
    if not log.is_file():
        fail(f"stitch report {log} is missing")
    lengths = {}
    for line in log.read_text().splitlines():
        match = re.match(r"scan stitch: chain (\d+) on (\S+), (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        fail(f"no chain in {log}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "engine"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--stitch-log", type=Path, required=True)
    parser.add_argument("--tile-stitch-log", type=Path)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    report = args.build / f"scan_{args.level}.rpt"
    report.unlink(missing_ok=True)

    # Chain lengths
    if args.level == "tile":
        lengths = stitch_lengths(args.stitch_log)
        expected = list(range(TILE_CHAINS))
    else:
        if args.tile_netlist is None or args.tile_stitch_log is None:
            fail("the engine needs the tile netlist and the tile stitch report")
        spine = stitch_lengths(args.stitch_log)
        tile = stitch_lengths(args.tile_stitch_log)
        lengths = {}
        for k in range(8):
            for c in range(TILE_CHAINS):
                if c in tile:
                    lengths[TILE_CHAINS * k + c] = tile[c]
        for chain in SPINE_CHAINS:
            if chain in spine:
                lengths[chain] = spine[chain]
        expected = list(range(TILE_CHAINS * 8)) + SPINE_CHAINS
    missing = [chain for chain in expected if chain not in lengths]
    if missing:
        fail(f"no stitched length for chains {missing}")

    # Files
    netlists = [args.netlist] if args.level == "tile" else [args.tile_netlist, args.netlist]
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"netlist {netlist} is missing")

    work = args.build / f"scan_{args.level}"
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "asap7_cells.v"
    write_cell_models(cells)

    bench = f"scan_{args.level}_tb"
    files = [cells] + [Path(model) for model in SRAM_MODELS] + netlists
    files += [Path("tb/scan/scan_shifter.sv"), Path(f"tb/scan/{bench}.sv")]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

    # Simulation
    command = shlex.split(args.simulator.format(files=file_list, top=bench))
    command += [f"+seed={args.seed}"] + [f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)]
    log_path = work / "sim.log"
    print(f"scan shift: {args.level}, {len(expected)} chains, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    except OSError as error:
        fail(f"simulator could not start: {error}")
    log_text = log_path.read_text(errors="replace")

    # Verdict
    results = {}
    for match in re.finditer(r"^scan chain (\d+): (\d+) flops, (\w+), (\d+) of (\d+) bits matched", log_text, re.M):
        results[int(match.group(1))] = (int(match.group(2)), match.group(3), int(match.group(4)))

    lines = []
    failures = 0
    for chain in expected:
        if chain not in results:
            lines.append(f"FAIL  chain {chain:2d}  no result in the log")
            failures += 1
            continue
        flops, polarity, matched = results[chain]
        ok = matched == PATTERN_BITS and flops == lengths[chain]
        failures += not ok
        lines.append(f"{'pass' if ok else 'FAIL'}  chain {chain:2d}  {flops:5d} flops  {polarity:9s}  "
                     f"{matched:3d} of {PATTERN_BITS} bits")
    for message in re.findall(r"^scan chain \d+: bit .*$", log_text, re.M)[:12]:
        lines.append(f"      {message}")
    if run.returncode != 0:
        lines.append(f"FAIL  simulator exit code {run.returncode}")
        failures += 1
    if "SCAN PASS" not in log_text:
        lines.append("FAIL  no SCAN PASS line in the log")
        failures += 1

    header = [f"scan shift: {args.level}, {', '.join(str(path) for path in netlists)}"]
    verdict = "PASS" if failures == 0 else f"FAIL: {failures} items"
    report.write_text("\n".join(header + lines + [verdict]) + "\n")
    print("\n".join(lines))
    print(f"scan shift: {verdict}")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
