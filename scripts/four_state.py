#!/usr/bin/env python3
# ==============================================================================
# four_state.py : engine RTL from all-X through reset
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SRAM_MODELS = [
    "tb/models/mme_sram_model.sv",
    "tb/models/fakeram7_256x256.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram_256x128.sv",
]
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = "xcheck_tb"


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("designs/engine.json"))
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design file RTL")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    report = args.build / "xcheck.rpt"
    report.unlink(missing_ok=True)

    # RTL and models
    if not args.design.is_file():
        fail(f"design file {args.design} is missing")
    rtl = [Path(name) for name in json.loads(args.design.read_text())["files"]]
    for swap in args.swap:
        original, _, copy = swap.partition("=")
        if Path(original) not in rtl:
            fail(f"{original} is not a file of {args.design}")
        rtl[rtl.index(Path(original))] = Path(copy)
        print(f"four-state: {copy} stands for {original}")

    # The only kit cell in the RTL is the clock gate, taken from the kit's model
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_MODEL
    files = [cells] + [Path(model) for model in SRAM_MODELS] + rtl + [Path("tb/xcheck/xcheck_tb.sv")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing files: {', '.join(missing)}")

    work = args.build / "xcheck"
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

    # Simulation
    command = shlex.split(args.simulator.format(files=file_list, top=BENCH))
    log_path = work / "sim.log"
    print(f"four-state: {len(rtl)} RTL files, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    except OSError as error:
        fail(f"simulator could not start: {error}")
    log_text = log_path.read_text(errors="replace")

    # Verdict
    lines = re.findall(r"^\[\d+\] xcheck: .*$", log_text, re.M)
    summary = re.search(r"^xcheck: (\d+) unknown output bits, (\d+) access errors$", log_text, re.M)
    failures = []
    if summary is None:
        failures.append("no summary line in the log")
    elif summary.group(1) != "0" or summary.group(2) != "0":
        failures.append(summary.group(0))
    if "XCHECK PASS" not in log_text:
        failures.append("no XCHECK PASS line in the log")
    if run.returncode != 0:
        failures.append(f"simulator exit code {run.returncode}")

    verdict = "PASS" if not failures else f"FAIL: {'; '.join(failures)}"
    body = [f"four-state: {args.design}, resets of 80 ns from all-X"] + lines + [verdict]
    report.write_text("\n".join(body) + "\n")
    print("\n".join(lines))
    if failures:
        print("\n".join(log_text.splitlines()[-15:]))
    print(f"four-state: {verdict}")
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
