#!/usr/bin/env python3
# ==============================================================================
# formal_runs.py : formal proofs of surviving mutants 14 and 19
# ==============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FORMAL = Path("formal")
JOBS = ["core_reset", "batch_tracker", "result_half", "empty_batch"]
TASKS = ["prove", "cover"]

# Planted faults for the negative runs. Each makes a proved state reachable
# and must fail the prove task of the job named with it.
PLANTS = {
    "core_pulse": ("core_reset", [
        ("rtl/mme_control_core.sv",
         "core_rst   <= !core_reset_n_at_core;",
         "core_rst   <= !core_reset_n_at_core || (batch_done && !core_rst);"),
    ]),
    "owed_sticky": ("batch_tracker", [
        ("rtl/mme_batch_tracker.sv",
         "done_owed  <= (head_done && empty_batch) || (done_owed && (head_done || empty_batch));",
         "done_owed  <= head_done || done_owed;"),
    ]),
    "half_repeat": ("result_half", [
        ("rtl/mme_scatter.sv",
         "beat_half  <= !beat_half;",
         "beat_half  <= 1'b1;"),
    ]),
    "empty_repeat": ("empty_batch", [
        ("rtl/mme_regroup.sv",
         "state <= (accepted_tokens == 9'd0) ? CLEAR : PREFIX;",
         "state <= (accepted_tokens == 9'd0) ? RECORDS_DONE : PREFIX;"),
    ]),
}

# Summary lines of the proof tool that name a failed property or a trace
FAILED_PROPERTY = re.compile(r"summary:\s+failed assertion (\S+) at \S+(?: step (\d+))?")
COUNTEREXAMPLE = re.compile(r"summary: counterexample trace(?: \[(\w+)\])?: (\S+)")
UNREACHED_COVER = re.compile(r"summary:\s+(\S+\._witness_\S+) at ")


def property_name(name):
    # mme_control.u_props.u_check._witness_.x, or after flattening
    # top._witness_.check_flatten_u_props_u_check__cover_x
    head = name.split("._witness_")[0]
    if "." in head:
        return head.rsplit(".", 1)[1]
    tail = name.split("check_flatten_", 1)[-1]
    tail = re.split(r"__(?:assert|cover)", tail)[0]
    return tail.split("_props_", 1)[-1]


def fail(message):
    print(f"formal runs: FAIL: {message}")
    sys.exit(1)


def planted_sources(edits, folder):
    # Each edit must match exactly once in the file it names
    texts = {}
    for name, old, new in edits:
        text = texts.get(name, Path(name).read_text())
        if text.count(old) != 1:
            fail(f"edit of {name} matches {text.count(old)} times: {old.strip()}")
        texts[name] = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    for name, text in texts.items():
        copy = folder / Path(name).name
        copy.write_text(text)
        copies[name] = copy.resolve()
    return copies


def job_file(job, copies, folder):
    # The [files] section names paths from the repository root. They are
    # written out as absolute paths, with planted copies in place of the RTL.
    source = FORMAL / f"{job}.sby"
    if not source.is_file():
        fail(f"job file {source} is missing")
    lines = []
    in_files = False
    for line in source.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("["):
            in_files = stripped == "[files]"
        elif in_files and stripped and not stripped.startswith("#"):
            path = Path(stripped)
            if not path.is_file():
                fail(f"{source} names {stripped}, which is missing")
            line = str(copies.get(stripped, path.resolve()))
        lines.append(line)
    folder.mkdir(parents=True, exist_ok=True)
    written = folder / f"{job}.sby"
    written.write_text("\n".join(lines) + "\n")
    return written


def run(sby, job_path, job, task, folder, timeout):
    work = folder / f"{job}_{task}"
    command = shlex.split(sby) + ["-f", "-d", str(work), str(job_path), task]
    log_path = folder / f"{job}_{task}.log"
    start = time.monotonic()
    problem = None
    # The tool starts solver processes of its own, so a task that runs out of
    # time is stopped with its whole process group.
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                problem = f"no end within {timeout} s"
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    except OSError as error:
        fail(f"proof tool could not start: {error}")
    seconds = time.monotonic() - start

    # The status file holds the verdict. A job without one, or with any other
    # word than PASS, has failed.
    status_path = work / "status"
    status = "NONE"
    if status_path.is_file():
        words = status_path.read_text().split()
        status = words[0] if words else "EMPTY"
    if problem:
        status = "TIMEOUT"
    lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
    notes = []
    if status != "PASS":
        # The induction step's trace starts from an unreached state and is
        # not a counterexample
        unreached = False
        induction = False
        for line in lines:
            failed = FAILED_PROPERTY.search(line)
            trace = COUNTEREXAMPLE.search(line)
            if trace:
                induction = trace.group(1) == "induction"
                if not induction:
                    notes.append(f"trace {os.path.relpath(trace.group(2), folder)}")
            elif failed and not induction:
                step = f" at step {failed.group(2)}" if failed.group(2) else ""
                notes.append(f"{property_name(failed.group(1))} failed{step}")
            elif "unreached cover statements:" in line:
                unreached = True
            elif unreached and UNREACHED_COVER.search(line):
                notes.append(f"{property_name(UNREACHED_COVER.search(line).group(1))} not reached")
    if problem:
        notes.insert(0, problem)
    if status not in ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT"):
        notes.insert(0, f"status file reads {status}")
    return {"job": job, "task": task, "status": status, "seconds": seconds, "notes": list(dict.fromkeys(notes))[:4]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--sby", required=True, help="proof tool command")
    parser.add_argument("--plant", choices=sorted(PLANTS), default=None,
                        help="planted fault, for the negative test")
    parser.add_argument("--jobs", type=int, default=2, help="tasks at once, each up to two solver processes")
    parser.add_argument("--timeout", type=int, default=240, help="seconds for each task")
    args = parser.parse_args()

    # Job files, with a planted copy of the RTL if one is asked for
    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    report = folder.parent / "formal.rpt"
    report.unlink(missing_ok=True)
    copies = planted_sources(PLANTS[args.plant][1], folder / "plant") if args.plant else {}
    job_paths = {job: job_file(job, copies, folder / "jobs") for job in JOBS}

    runs = [(job, task) for job in JOBS for task in TASKS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(
            lambda item: run(args.sby, job_paths[item[0]], item[0], item[1], folder, args.timeout), runs))

    body = [f"formal runs: {len(JOBS)} jobs, tasks {' and '.join(TASKS)}, "
            f"planted fault: {args.plant or 'none'}", ""]
    body.append(f"{'job':<15} {'task':<6} {'status':<8} {'time':>8}  notes")
    for result in results:
        body.append(f"{result['job']:<15} {result['task']:<6} {result['status']:<8} "
                    f"{result['seconds']:7.1f}s  {'; '.join(result['notes'])}")
    body.append("")
    body.append(f"total {sum(result['seconds'] for result in results):.1f} s of task time")

    failed = [f"{result['job']} {result['task']} {result['status']}" for result in results
              if result["status"] != "PASS"]
    verdict = "PASS" if not failed else "FAIL: " + ", ".join(failed)
    if args.plant:
        planted_job = PLANTS[args.plant][0]
        caught = any(result["job"] == planted_job and result["task"] == "prove" and result["status"] == "FAIL"
                     for result in results)
        body.append(f"planted {args.plant}: prove task of {planted_job} "
                    f"{'failed with a counterexample' if caught else 'did not fail'}")
    body.append(f"formal runs: {verdict}")
    report.write_text("\n".join(body) + "\n")
    print("\n".join(body))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
