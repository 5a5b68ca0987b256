#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_sim.py
# Four-state reset simulation of the top netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

import gate_netlist

BENCH_TOP = "cabrera_hist_reset_tb"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", f"{BENCH_TOP}.sv")


def fail(message):
    print(f"ERROR {message}")
    print("RESET FAIL")
    sys.exit(1)


# ---- Inputs -----------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, action="append", help="Verilog netlist, repeated for each level")
parser.add_argument("--work", required=True, help="folder for the compiled bench and its log")
parser.add_argument("--chains", help="chain report of the top, to name the flop behind each scan_out bit")
parser.add_argument("--timeout", type=float, default=600.0, help="seconds for compile and for simulation")
arguments = parser.parse_args()

models = gate_netlist.kit_models(fail)
inputs = models + arguments.netlist + [BENCH]
if arguments.chains:
    inputs.append(arguments.chains)
for path in inputs:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# ---- Netlists ---------------------------------------------------------------

os.makedirs(arguments.work, exist_ok=True)
sources = []
for index, path in enumerate(arguments.netlist):
    with open(path) as netlist:
        text = netlist.read()
    if text.count("endmodule") != 1:
        fail(f"{path} does not hold exactly one module")

    text, count = gate_netlist.delay_flop_outputs(text, f"reset_q_{index}")

    source = os.path.join(arguments.work, f"netlist_{index}.v")
    with open(source, "w") as netlist:
        netlist.write("`timescale 1ns/10ps\n" + text)
    sources.append(source)
    print(f"{path}: {count} flops")

# ---- Run --------------------------------------------------------------------

binary = os.path.abspath(os.path.join(arguments.work, f"{BENCH_TOP}.vvp"))
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", binary,
                   BENCH, *sources, *models]
started = time.time()
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"iverilog ran past {arguments.timeout:.0f} s")

# Icarus names each edge-sensitive ifnone path of the cell models it skips
for line in (compiled.stdout + compiled.stderr).splitlines():
    if "ifnone with an edge-sensitive path" not in line:
        print(line)
if compiled.returncode != 0:
    fail("iverilog failed")
compile_seconds = time.time() - started

started = time.time()
try:
    simulated = subprocess.run(["vvp", "-n", binary], cwd=arguments.work, capture_output=True, text=True,
                               timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"vvp ran past {arguments.timeout:.0f} s")
simulate_seconds = time.time() - started
log = simulated.stdout + simulated.stderr
with open(os.path.join(arguments.work, "reset_sim.log"), "w") as record:
    record.write(log)
print("\n".join(line for line in log.splitlines() if not line.startswith("RESET ")))
if simulated.returncode != 0:
    fail(f"vvp exited with {simulated.returncode}")

# ---- Scan outputs -----------------------------------------------------------

# In func mode a scan_out bit shows the last flop of its chain
match = re.search(r"^scan_out at end ([01xz]+)$", log, re.M)
if match and arguments.chains:
    last = {}
    chain = None
    with open(arguments.chains) as report:
        for line in report:
            heading = re.match(r"chain\s+(\d+)\s+clock\s+\S+\s+length\s+\d+", line)
            if heading:
                chain = int(heading.group(1))
            elif chain is not None and re.match(r"\s*\d+\s+\S+\s*$", line):
                last[chain] = line.split()[1]
    bits = match.group(1)[::-1]
    for bit, value in enumerate(bits):
        if value not in "01":
            print(f"scan_out[{bit}] {value}, last flop {last.get(bit, 'not in the chain report')}")

print(f"compiled in {compile_seconds:.1f} s, simulated in {simulate_seconds:.1f} s")
verdicts = re.findall(r"^RESET (PASS|FAIL.*)$", log, re.M)
if verdicts != ["PASS"]:
    print(f"RESET {verdicts[-1] if verdicts else 'FAIL, the bench gave no verdict'}")
    sys.exit(1)
print("RESET PASS")
