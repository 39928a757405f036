#!/usr/bin/env python3
"""Scan shift simulation of a placed or final netlist in Icarus."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16

# A scan flop's clock-to-output, so that a flop clocked a delta later through a
# clock gate or tree buffer still takes its neighbour's old value.
SCAN_FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= #0.05 ~(SE ? SI : D);
endmodule
"""


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3:
                fail(f"short line in {path}: {line.strip()}")
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report written by flow/scan_stitch.tcl")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_shift"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # Check the chain report against the balance rule
    chains = read_chains(args.chains)
    lengths = [chains[i][0] for i in range(CHAINS)]
    print(f"scan: {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)} in {args.chains}")
    if max(lengths) - min(lengths) > 1:
        fail("chain lengths differ by more than one flop")

    # Give every cell but the scan flops the kit's RVT model, whose function is the same at every Vt
    with open(args.netlist) as handle:
        netlist = handle.read()
    scan_masters = sorted(set(re.findall(r"^\s*(SDFH\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE)))
    scan_flops = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", netlist, re.MULTILINE))
    print(f"scan: {scan_flops} scan flops in {args.netlist}")
    if scan_flops != sum(lengths):
        fail(f"the netlist has {scan_flops} scan flops, but the chains hold {sum(lengths)}")
    netlist = re.sub(r"^(\s*)(?!SDFH)(\w+_ASAP7_75t)_(L|SL|SRAM)(\s)", r"\1\2_R\4", netlist, flags=re.MULTILINE)
    cells = os.path.join(args.build, "netlist_rvt.v")
    with open(cells, "w") as handle:
        handle.write(netlist)
    flop_models = os.path.join(args.build, "scan_flops.v")
    with open(flop_models, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        for name in scan_masters:
            handle.write(SCAN_FLOP_MODEL.format(name=name))

    # Write the chain table, with bit 31 set where a chain inverts
    table = os.path.join(args.build, "chains.hex")
    with open(table, "w") as handle:
        for i in range(CHAINS):
            length, inversions = chains[i]
            handle.write(f"{(inversions % 2) << 31 | length:08x}\n")

    # Compile
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    kit_models = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    macro_models = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    if len(kit_models) != 6 or not all(os.path.isfile(name) for name in kit_models) or not macro_models:
        fail(f"cell or macro models missing in {kit} or rtl/models")
    image = os.path.join(args.build, "scan_shift.vvp")
    sources = [os.path.join(HERE, "scan_shift_tb.sv"), flop_models, cells] + kit_models + macro_models
    print(f"scan: compiling {len(scan_masters)} scan flop models and the netlist with Icarus")
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                                 capture_output=True, text=True)
    # The kit models' timing arcs give warnings that change no function
    for line in compile_run.stderr.splitlines():
        if "sorry: ifnone with an edge-sensitive path" not in line and "timescale" not in line:
            print(line)
    if compile_run.returncode != 0:
        fail("iverilog stopped")

    # Simulate
    print("scan: simulating the shift")
    verdict = None
    with subprocess.Popen(["vvp", "-n", image, f"+chains={table}"], stdout=subprocess.PIPE, text=True) as simulation:
        for line in simulation.stdout:
            print(line, end="", flush=True)
            if line.startswith("SCAN "):
                verdict = line.split()[1].rstrip(":")
    if simulation.returncode != 0:
        fail(f"vvp exited with {simulation.returncode}")
    if verdict != "PASS":
        fail("see the testbench verdict above" if verdict else "no verdict from the testbench")
    print("scan: PASS")


if __name__ == "__main__":
    main()
