#!/usr/bin/env python3
"""Four-state reset check of the RTL in Icarus."""

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the design.json sources")
    parser.add_argument("--case", default="reset_idle")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "xcheck"))
    args = parser.parse_args()

    # Collect the sources
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.rtl_root, name) for name in design["files"]]
    macro_models = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_models = glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_*.v"))
    if len(kit_models) != 1:
        fail(f"expected one sequential cell model in {flow_home}, found {len(kit_models)}")
    gate_model = os.path.join(HERE, "icg_model.v")
    bench = os.path.join(HERE, "scrx_xcheck_tb.sv")
    missing = [name for name in rtl + macro_models + kit_models + [gate_model, bench] if not os.path.isfile(name)]
    if missing or not macro_models:
        fail(f"missing sources: {' '.join(missing) or 'macro models'}")
    os.makedirs(args.build, exist_ok=True)

    # Elaborate the RTL with Yosys, because Icarus cannot take a part select of a packed array element
    # chosen by a variable. The macros and the clock gate stay instances. Muxes in the elaborated
    # Verilog pass an unknown select on as X, so this is stricter than the RTL's if statements.
    elaborated = os.path.join(args.build, "scrx_elaborated.v")
    script = (f"read_verilog -lib {' '.join(macro_models)} {gate_model}; "
              f"read_slang --top scrx --ignore-assertions {' '.join(rtl)}; "
              f"hierarchy -top scrx; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    print(f"xcheck: elaborating {len(rtl)} RTL files with Yosys")
    if subprocess.run(["yosys", "-q", "-l", os.path.join(args.build, "yosys.log"), "-p", script]).returncode != 0:
        fail("yosys stopped")

    # Compile
    sources = [elaborated] + macro_models + kit_models + [gate_model, bench]
    image = os.path.join(args.build, "scrx_xcheck.vvp")
    print(f"xcheck: compiling with Icarus")
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scrx_xcheck_tb", "-o", image] + sources,
                                 capture_output=True, text=True)
    # The kit model's timing arcs give warnings that change no function
    for line in compile_run.stderr.splitlines():
        if "sorry: ifnone with an edge-sensitive path" not in line:
            print(line)
    if compile_run.returncode != 0:
        fail("iverilog stopped")

    # Simulate
    print(f"xcheck: simulating case {args.case}")
    verdict = None
    with subprocess.Popen(["vvp", "-n", image, f"+case={args.case}"], cwd=ROOT, stdout=subprocess.PIPE,
                          text=True) as simulation:
        for line in simulation.stdout:
            print(line, end="", flush=True)
            if line.startswith("XCHECK "):
                verdict = line.split()[1].rstrip(":")
    if simulation.returncode != 0:
        fail(f"vvp exited with {simulation.returncode}")
    if verdict != "PASS":
        fail("see the testbench verdict above" if verdict else "no verdict from the testbench")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
