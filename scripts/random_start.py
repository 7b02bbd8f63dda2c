#!/usr/bin/env python3
# ==============================================================================
# random_start.py : engine resets from random registers and SRAM words
# ==============================================================================

import argparse
import json
import re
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
BENCH = Path("tb/reset/random_start_tb.sv")
TOP = "random_start_tb"
CASES = ["core", "apb", "both", "power_on"]

# Start values printed by the bench that are 16 bits or wider, which two
# seeds can share only by chance
WIDE_FIELDS = ["batches", "tile7_code", "bank", "list", "staging", "codes", "book"]


def fail(message):
    print(f"random start: FAIL: {message}")
    sys.exit(1)


def build(files, work, jobs, timeout):
    # Verilator fills every variable, memories included, from the run's seed
    # with +verilator+rand+reset+2, and an X assignment with a random value.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "--Mdir", str(work / "obj"), "-o", TOP]
    command += [str(path.resolve()) for path in files]
    log_path = work / "build.log"
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"build did not end within {timeout} s")
    except OSError as error:
        fail(f"Verilator could not start: {error}")
    binary = work / "obj" / TOP
    if done.returncode != 0 or not binary.is_file():
        print("\n".join(log_path.read_text(errors="replace").splitlines()[-15:]))
        fail(f"build failed, log in {log_path}")
    return binary


def run(binary, work, case, seed, period_ns, plusargs, timeout):
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               f"+case={case}"] + plusargs + [f"+period_ns={period_ns}"]
    log_path = work / f"{case}.seed{seed}.log"
    problems = []
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        if done.returncode != 0:
            problems.append(f"exit code {done.returncode}")
    except subprocess.TimeoutExpired:
        problems.append(f"no end within {timeout} s")
    text = log_path.read_text(errors="replace")
    lines = text.splitlines()

    # The simulator prints its own lines after $finish
    mismatches = [line for line in lines if "MISMATCH" in line]
    problems += mismatches[:3]
    verdicts = [line for line in lines if line.startswith("RANDOM START ")]
    if len(verdicts) != 1 or not verdicts[0].startswith("RANDOM START PASS"):
        problems.append("no RANDOM START PASS line")
    start = {}
    for name, value in re.findall(r"(\w+)=([0-9a-fA-F]+)", "\n".join(l for l in lines if l.startswith("START"))):
        start[name] = value.lower()
    if not start:
        problems.append("no start values printed")
    return {"case": case, "seed": seed, "problems": problems, "start": start, "log": log_path}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("designs/engine.json"))
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--seeds", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for every run, such as +expect_ctrl=1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--build-timeout", type=int, default=1800)
    args = parser.parse_args()

    seeds = [int(seed) for seed in args.seeds.split(",") if seed]
    cases = [case for case in args.cases.split(",") if case]
    if len(set(seeds)) < 2:
        fail("at least two seeds are needed to show a random start")
    unknown = [case for case in cases if case not in CASES]
    if unknown:
        fail(f"unknown cases: {', '.join(unknown)}")

    work = args.build / "random_start"
    report = args.build / "random_start.rpt"
    report.unlink(missing_ok=True)
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    if not args.design.is_file():
        fail(f"design file {args.design} is missing")
    design = json.loads(args.design.read_text())
    files = [Path(name) for name in MODELS + design["files"]] + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing files: {', '.join(missing)}")
    period_ns = design["clocks"][0]["period_ns"]

    # Build and runs
    binary = build(files, work, args.jobs, args.build_timeout)
    jobs = [(case, seed) for case in cases for seed in seeds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, work, job[0], job[1], period_ns,
                                                args.plusarg, args.timeout), jobs))

    # The same seed gives the same start in every case, and different seeds
    # must give different wide values.
    starts = {}
    for result in results:
        starts.setdefault(result["seed"], result["start"])
    random_problems = []
    for field in WIDE_FIELDS:
        values = [starts[seed].get(field) for seed in seeds]
        if None in values:
            random_problems.append(f"{field} not printed")
        elif len(set(values)) < len(seeds):
            random_problems.append(f"{field} repeats across seeds ({', '.join(values)})")

    # Report
    body = [f"random start: {args.design}, {len(cases)} cases x seeds {args.seeds}, "
            f"resets of 80 ns, extra plusargs: {' '.join(args.plusarg) or 'none'}"]
    body.append("")
    body.append(f"{'case':<10} {'seed':>4}  verdict")
    for result in results:
        verdict = "PASS" if not result["problems"] else "FAIL: " + "; ".join(result["problems"])
        body.append(f"{result['case']:<10} {result['seed']:>4}  {verdict}")
    body.append("")
    body.append("start values by seed:")
    for seed in seeds:
        body.append(f"  seed {seed}: " + " ".join(f"{name}={value}" for name, value in starts[seed].items()))
    body.append("random start: " + ("PASS" if not random_problems else "FAIL: " + "; ".join(random_problems)))
    failed = [result for result in results if result["problems"]]
    verdict = "PASS" if not failed and not random_problems else \
        f"FAIL: {len(failed)} of {len(results)} runs failed" + ("" if not random_problems else ", start not random")
    body.append(f"random start check: {verdict}")
    report.write_text("\n".join(body) + "\n")
    print("\n".join(body))
    for result in failed[:1]:
        print(f"last lines of {result['log']}:")
        print("\n".join(result["log"].read_text(errors="replace").splitlines()[-12:]))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
