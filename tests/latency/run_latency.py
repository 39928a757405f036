#!/usr/bin/env python3
"""LMS error to tap write latency in Verilator."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"latency: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design.json sources")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "latency"))
    parser.add_argument("--limit", type=int, default=12, help="most cycles from error register to tap write")
    parser.add_argument("--min-updates", type=int, default=100)
    args = parser.parse_args()

    # Collect the sources
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.rtl_root, name) for name in design["files"]]
    macro_models = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    bench = [os.path.join(HERE, "icg_model.sv"), os.path.join(HERE, "scrx_latency_tb.sv")]
    stimulus = os.path.join(ROOT, "tests", "cases", args.case, "stimulus.hex")
    missing = [name for name in rtl + macro_models + bench + [stimulus] if not os.path.isfile(name)]
    if missing or not macro_models:
        fail(f"missing sources: {' '.join(missing) or 'macro models'}")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    os.makedirs(args.build, exist_ok=True)

    # Compile
    print(f"latency: compiling {len(rtl)} RTL files from {args.rtl_root} with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scrx_latency_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", args.build, "-o", "scrx_latency"]
    compile_run = subprocess.run(command + macro_models + rtl + bench, capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(compile_run.stderr[-4000:])
        fail("verilator stopped")

    # Simulate
    print(f"latency: simulating case {args.case}")
    summary = None
    with subprocess.Popen([os.path.join(args.build, "scrx_latency"), f"+case={args.case}"], cwd=ROOT,
                          stdout=subprocess.PIPE, text=True) as simulation:
        for line in simulation.stdout:
            print(line, end="", flush=True)
            if line.startswith("LATENCY "):
                summary = line
    if simulation.returncode != 0:
        fail(f"simulation exited with {simulation.returncode}")
    if summary is None or not summary.startswith("LATENCY updates="):
        fail("no summary from the testbench")
    counts = {key: int(value) for key, value in re.findall(r"(\w+)=(-?\d+)", summary)}
    expected_keys = ["updates", "max", "stray_writes", "stray_errors", "split_writes", "wrong_address",
                     "oldest_pending"]
    if any(key not in counts for key in expected_keys):
        fail(f"summary not understood: {summary.strip()}")

    # An error still waiting at the end counts with its age so far
    worst = max(counts["max"], counts["oldest_pending"])
    print(f"FIGURE lms_error_to_write_cycles {worst}")

    # Judge
    problems = []
    if counts["updates"] < args.min_updates:
        problems.append(f"{counts['updates']} updates seen, at least {args.min_updates} needed")
    if worst > args.limit:
        problems.append(f"error to write {worst} cycles, limit {args.limit}")
    for key in ["stray_writes", "stray_errors", "split_writes", "wrong_address"]:
        if counts[key] > 0:
            problems.append(f"{counts[key]} {key.replace('_', ' ')}")
    if problems:
        fail(", ".join(problems))
    print(f"latency: PASS {counts['updates']} updates, error to write at most {worst} cycles (limit {args.limit})")


if __name__ == "__main__":
    main()
