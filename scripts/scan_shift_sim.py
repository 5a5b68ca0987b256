#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation through every chain
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

import gate_netlist

SHIFT_PERIOD_NS = 40
WINDOW_BITS = 64


def fail(message):
    print(f"ERROR {message}")
    print("SCAN FAIL")
    sys.exit(1)


# ---- Inputs -----------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="module whose scan ports are driven")
parser.add_argument("--netlist", required=True, action="append", help="Verilog netlist, repeated for each level")
parser.add_argument("--chains", required=True, help="chain report of the top module")
parser.add_argument("--work", required=True, help="folder for the bench and its outputs")
arguments = parser.parse_args()

models = gate_netlist.kit_models(fail)
for path in models + arguments.netlist + [arguments.chains]:
    if not os.path.isfile(path):
        fail(f"{path} not found")

chains = []
with open(arguments.chains) as report:
    for line in report:
        match = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
        if match:
            chains.append((int(match.group(1)), match.group(2), int(match.group(3))))
if not chains:
    fail(f"no chain in {arguments.chains}")

# ---- Netlists ---------------------------------------------------------------

os.makedirs(arguments.work, exist_ok=True)
sources = []
ports = None
for index, path in enumerate(arguments.netlist):
    with open(path) as netlist:
        text = netlist.read()

    if text.count("endmodule") > 1 and gate_netlist.FLOP_OUTPUT.search(text):
        fail(f"{path} holds more than one module")
    text, _ = gate_netlist.delay_flop_outputs(text, f"scan_q_{index}")

    source = os.path.join(arguments.work, f"netlist_{index}.v")
    with open(source, "w") as netlist:
        netlist.write("`timescale 1ns/10ps\n" + text)
    sources.append(source)

    header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if header:
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
            for name in names.split(","):
                high = int(width[1:].split(":")[0]) if width else 0
                ports[name.strip()] = (direction, high + 1)

if ports is None:
    fail(f"module {arguments.top} not found in the netlists")

for name in ("scan_en", "scan_in", "scan_out"):
    if name not in ports:
        fail(f"{arguments.top} has no port {name}")
width = ports["scan_in"][1]
for chain, clock, length in chains:
    if chain >= width or chain >= ports["scan_out"][1]:
        fail(f"chain {chain} has no scan_in or scan_out bit in {arguments.top}")
    if ports.get(clock, ("", 0))[0] != "input":
        fail(f"chain {chain} clock {clock} is not an input of {arguments.top}")

# ---- Stimulus ---------------------------------------------------------------

# Each chain gets its own pseudo-random stream (PRBS-15, seeded by the chain
# number). It does not repeat within any chain, so a chain of another length,
# a broken link or two swapped ports all show as mismatches.
cycles = max(length for _, _, length in chains) + WINDOW_BITS
streams = {}
for chain, _, _ in chains:
    state = (0x1234 + 977 * chain) % 0x7FFF + 1
    bits = []
    for _ in range(cycles):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    streams[chain] = bits

with open(os.path.join(arguments.work, "scan_in.mem"), "w") as memory:
    for cycle in range(cycles):
        word = ["0"] * width
        for chain in streams:
            word[width - 1 - chain] = str(streams[chain][cycle])
        memory.write("".join(word) + "\n")

# ---- Bench ------------------------------------------------------------------

# Every clock rises at 20 ns into its 40 ns period. scan_in changes 15 ns
# before the rising edge, and scan_out is sampled 5 ns before it.
clocks = sorted({clock for _, clock, _ in chains})
held = sorted(name for name, (direction, _) in ports.items()
              if direction == "input" and name not in clocks and name not in ("scan_en", "scan_in"))
outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output")

bench = ["`timescale 1ns/10ps", "", "module scan_shift_bench;", ""]
for name in clocks:
    bench.append(f"  reg {name} = 1'b0;")
bench.append("  reg scan_en = 1'b1;")
bench.append(f"  reg [{width - 1}:0] scan_in = {width}'d0;")
for name in held:
    bench.append(f"  wire [{ports[name][1] - 1}:0] {name} = {ports[name][1]}'d0;")
for name in outputs:
    bench.append(f"  wire [{ports[name][1] - 1}:0] {name};")
bench.append(f"  reg [{width - 1}:0] stream [0:{cycles - 1}];")
bench.append("  integer cycle;")
bench.append("  integer trace;")
bench.append("")
bench.append(f"  {arguments.top} u_dut (")
bench.append(",\n".join(f"    .{name} ({name})" for name in sorted(ports)))
bench.append("  );")
bench.append("")
for name in clocks:
    bench.append(f"  always #{SHIFT_PERIOD_NS // 2} {name} = ~{name};")
bench.append("")
bench.append("  initial begin")
bench.append('    $readmemb("scan_in.mem", stream);')
bench.append('    trace = $fopen("scan_out.txt", "w");')
bench.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
bench.append("      #5 scan_in = stream[cycle];")
bench.append("      #10 $fdisplay(trace, \"%b\", scan_out);")
bench.append(f"      #{SHIFT_PERIOD_NS - 15};")
bench.append("    end")
bench.append("    $fclose(trace);")
bench.append("    $finish;")
bench.append("  end")
bench.append("")
bench.append("endmodule")

bench_path = os.path.join(arguments.work, "scan_shift_bench.v")
with open(bench_path, "w") as source:
    source.write("\n".join(bench) + "\n")

# ---- Run --------------------------------------------------------------------

binary = os.path.join(arguments.work, "scan_shift_bench.vvp")
compile_command = ["iverilog", "-DFUNCTIONAL", "-s", "scan_shift_bench", "-o", binary,
                   bench_path, *sources, *models]
started = time.time()
compiled = subprocess.run(compile_command, capture_output=True, text=True)
if compiled.returncode != 0:
    print(compiled.stdout + compiled.stderr)
    fail("iverilog failed")
compile_seconds = time.time() - started

started = time.time()
simulated = subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=arguments.work,
                           capture_output=True, text=True)
if simulated.returncode != 0:
    print(simulated.stdout + simulated.stderr)
    fail("vvp failed")
shift_seconds = time.time() - started

with open(os.path.join(arguments.work, "scan_out.txt")) as trace:
    samples = [line.strip() for line in trace if line.strip()]
if len(samples) != cycles:
    fail(f"{len(samples)} scan_out samples for {cycles} cycles")

# ---- Check ------------------------------------------------------------------

# The bit shifted in at cycle c is sampled on scan_out at cycle c + length.
failures = 0
for chain, clock, length in chains:
    received = [sample[width - 1 - chain] for sample in samples]
    sent = [str(bit) for bit in streams[chain]]
    window = cycles - length
    errors = sum(received[cycle + length] != sent[cycle] for cycle in range(window))
    if errors == 0:
        print(f"chain {chain:2d}  {clock:<10} length {length:5d}  PASS  {window} bits")
        continue
    failures += 1
    found = [delay for delay in range(cycles - WINDOW_BITS + 1)
             if all(received[cycle + delay] == sent[cycle] for cycle in range(cycles - delay))]
    seen = f"bits appear after {found[0]} cycles" if found else "no shift delay matches"
    print(f"chain {chain:2d}  {clock:<10} length {length:5d}  FAIL  {errors} of {window} bits differ, {seen}")

print(f"{len(chains)} chains, {cycles} shift cycles at {1000 // SHIFT_PERIOD_NS} MHz, "
      f"compiled in {compile_seconds:.1f} s, simulated in {shift_seconds:.1f} s")
if failures:
    print("SCAN FAIL")
    sys.exit(1)
print("SCAN PASS")
