#!/usr/bin/env python3
# ==============================================================================
# survivor_runs.py : bench runs with checks bound into the engine
# ==============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODELS = [
    "tb/models/mme_sram_model.sv",
    "tb/models/fakeram7_256x256.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/reset/icg_model.sv",
]
CHECKERS = Path("tb/survivors/survivor_checks.sv")
TOP = "mme_tb"

# Mutant 17 of the draw: the step valid of broadcast row 0 held at 1. The
# lead check of the engine's own assertions compares every row with the head
# station and is expected to stop it.
MUTANT_17 = [
    ("rtl/mme_engine.sv",
     "  for (genvar r = 0; r < 4; r++) begin : g_bcast_row\n",
     "  logic [3:0] row_bcast_valid_station;\n"
     "  assign row_bcast_valid = {row_bcast_valid_station[3:1], 1'b1};\n\n"
     "  for (genvar r = 0; r < 4; r++) begin : g_bcast_row\n"),
    ("rtl/mme_engine.sv",
     ".out_valid        (row_bcast_valid[r]),",
     ".out_valid        (row_bcast_valid_station[r]),"),
]

# Planted faults for the negative runs: each makes one checked state reachable
PLANTS = {
    "core_pulse": [
        ("rtl/mme_control_core.sv",
         "core_rst   <= !core_reset_n_at_core;",
         "core_rst   <= !core_reset_n_at_core || (batch_done && !core_rst);"),
    ],
    "owed_sticky": [
        ("rtl/mme_batch_tracker.sv",
         "done_owed  <= (head_done && empty_batch) || (done_owed && (head_done || empty_batch));",
         "done_owed  <= head_done || done_owed;"),
    ],
}

# Failed assertions and $error lines of the simulator
ASSERTION = re.compile(r"^ERROR:|Assertion failed|%Error|SURVIVOR CHECK")


def fail(message):
    print(f"survivor runs: FAIL: {message}")
    sys.exit(1)


def edited_sources(files, edits, folder):
    # Each edit must match exactly once in the file it names
    folder.mkdir(parents=True, exist_ok=True)
    texts = {}
    for name, old, new in edits:
        text = texts.get(name, Path(name).read_text())
        if text.count(old) != 1:
            fail(f"edit of {name} matches {text.count(old)} times: {old.strip()}")
        texts[name] = text.replace(old, new)
    result = []
    for path in files:
        if str(path) in texts:
            copy = folder / path.name
            copy.write_text(texts[str(path)])
            result.append(copy)
        else:
            result.append(path)
    return result


def run(simulator, file_list, work, plusargs, period_ns, timeout):
    name = ",".join(arg.lstrip("+") for arg in plusargs.split())
    command = shlex.split(simulator.format(files=file_list, top=TOP)) + plusargs.split() \
        + [f"+period_ns={period_ns}"]
    log_path = work / f"run.{name}.log"
    problems = []
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        if done.returncode != 0:
            problems.append(f"exit code {done.returncode}")
    except subprocess.TimeoutExpired:
        problems.append(f"no end within {timeout} s")
    except OSError as error:
        fail(f"simulator could not start: {error}")
    lines = log_path.read_text(errors="replace").splitlines()
    fired = [re.sub(r"\S*/(\S+\.sv)", r"\1", line.strip()) for line in lines if ASSERTION.search(line)]
    passed = any(line.strip() == "BENCH PASS" for line in lines) \
        and not any("BENCH FAIL" in line for line in lines)
    if not passed:
        problems.append("no BENCH PASS")
    return {"run": name, "problems": problems, "fired": fired[:1], "log": log_path}


def variant(name, files, edits, args, period_ns, plusargs):
    work = args.build / "survivor_runs" / name
    sources = edited_sources(files, edits, work / "rtl")
    file_list = work / "files.f"
    options = ["-Itb", "-Irtl", "-DFUNCTIONAL", "-DUNIT_DELAY="]
    file_list.write_text("".join(f"{line}\n" for line in options + [str(path.resolve()) for path in sources]))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda line: run(args.simulator, file_list, work, line, period_ns, args.timeout),
                             plusargs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("designs/engine.json"))
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--plant", choices=sorted(PLANTS), default=None,
                        help="planted fault in the design runs, for the negative test")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    # Sources
    if not args.design.is_file():
        fail(f"design file {args.design} is missing")
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    files = [Path(name) for name in MODELS + design["files"] + bench["files"]] + [CHECKERS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing files: {', '.join(missing)}")
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = bench["plusargs"]
    report = args.build / "survivor_runs.rpt"
    report.unlink(missing_ok=True)

    # The design with the bound checks passes every run, and mutant 17 fails
    # at least one of them on an assertion
    # A planted fault concerns the design runs alone
    plant = PLANTS[args.plant] if args.plant else []
    design_runs = variant("design", files, plant, args, period_ns, plusargs)
    mutant_runs = [] if args.plant else variant("mutant17", files, MUTANT_17, args, period_ns, plusargs)

    body = [f"survivor runs: {args.design}, {len(plusargs)} bench runs a variant, "
            f"checks bound from {CHECKERS}, planted fault: {args.plant or 'none'}", ""]
    body.append(f"{'variant':<10} {'run':<26} verdict")
    for label, results in (("design", design_runs), ("mutant 17", mutant_runs)):
        for result in results:
            verdict = "PASS" if not result["problems"] and not result["fired"] else \
                "FAIL: " + "; ".join(result["fired"] or result["problems"])
            body.append(f"{label:<10} {result['run']:<26} {verdict}")
    body.append("")

    problems = []
    failed = [result["run"] for result in design_runs if result["problems"] or result["fired"]]
    if failed:
        problems.append(f"design failed {len(failed)} of {len(design_runs)} runs ({', '.join(failed)})")
    stopped = [result["run"] for result in mutant_runs
               if any("mme_engine.sv" in line for line in result["fired"])]
    if mutant_runs:
        body.append(f"mutant 17 stopped by an assertion in {len(stopped)} of {len(mutant_runs)} runs")
        if not stopped:
            problems.append("mutant 17 was not stopped by an assertion")
    else:
        body.append("mutant 17 not run, as a fault is planted")
    verdict = "PASS" if not problems else "FAIL: " + "; ".join(problems)
    body.append(f"survivor runs: {verdict}")
    args.build.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(body) + "\n")
    print("\n".join(body))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
