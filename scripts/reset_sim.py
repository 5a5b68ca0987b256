#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_sim.py
# Four-state reset simulation of the top netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CLOCK_TO_Q_NS = 0.1
BENCH_TOP = "cabrera_hist_reset_tb"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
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

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# Icarus 12 leaves the delayed signals of the models' timing checks undriven,
# so every flop holds X. Version 13 copies the clock and data into them.
version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
match = re.search(r"version (\d+)", version)
if not match or int(match.group(1)) < 13:
    fail(f"{shutil.which('iverilog')} is older than Icarus 13")

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cell_models = [
    f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
sram_models = [
    f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{SRAM}.v",
    f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
inputs = cell_models + sram_models + arguments.netlist + [BENCH]
if arguments.chains:
    inputs.append(arguments.chains)
for path in inputs:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# ---- Netlists ---------------------------------------------------------------

# The kit's flop models switch Q in the same time step as their clock. A flop
# behind a clock buffer or gate sees its edge a few events later and would
# take the new value of a flop on an earlier branch, so every flop's Q is
# delayed by a fixed clock-to-output time.
flop_output = re.compile(r"(\bsg13g2_\w*df\w*\s+(?:\\\S+|\w+)\s*\([^;]*?\.Q\()\s*([^()]*?)\s*\)")

os.makedirs(arguments.work, exist_ok=True)
sources = []
for index, path in enumerate(arguments.netlist):
    with open(path) as netlist:
        text = netlist.read()
    if text.count("endmodule") != 1:
        fail(f"{path} does not hold exactly one module")

    delayed = []

    def rename(match):
        if not match.group(2):
            return match.group(0)
        wire = f"reset_q_{index}_{len(delayed)}"
        delayed.append((wire, match.group(2)))
        return f"{match.group(1)}{wire})"

    text = flop_output.sub(rename, text)
    header_end = text.index(");", text.index("module")) + 2
    ending = text.rindex("endmodule")
    wires = "".join(f" wire {wire};\n" for wire, _ in delayed)
    assigns = "".join(f" assign #{CLOCK_TO_Q_NS} {net} = {wire};\n" for wire, net in delayed)
    text = text[:header_end] + "\n" + wires + text[header_end:ending] + assigns + text[ending:]

    source = os.path.join(arguments.work, f"netlist_{index}.v")
    with open(source, "w") as netlist:
        netlist.write("`timescale 1ns/10ps\n" + text)
    sources.append(source)
    print(f"{path}: {len(delayed)} flops")

# ---- Run --------------------------------------------------------------------

binary = os.path.abspath(os.path.join(arguments.work, f"{BENCH_TOP}.vvp"))
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", binary,
                   BENCH, *sources, *cell_models, *sram_models]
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
