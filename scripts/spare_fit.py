#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_fit.py
# Sizing example mapped onto the spare pool
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile


def cluster_kinds(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"set ::spare_cluster \{(.*?)\}", text, re.S)
    if not block:
        raise SystemExit(f"ERROR: no spare cluster in {path}")
    kinds = {}
    for line in block.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"ERROR: unread cluster line '{line.strip()}' in {path}")
        kind, master, count = fields
        kinds[master] = (kind, int(count))
    return kinds


def map_example(example, top, liberty, masters, work):
    # Plain flops stand for the spare scan flops, whose scan pins stay on
    # their chain. ABC stops without a buffer in its library; any it uses
    # counts against a pool that holds none.
    flop = "sg13g2_dfrbpq_1"
    allowed = set(masters) - {"sg13g2_sdfrbpq_1"} | {flop, "sg13g2_tielo", "sg13g2_tiehi", "sg13g2_buf_1"}
    with open(liberty) as handle:
        cells = sorted(set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", handle.read(), re.M)))
    if not cells:
        raise SystemExit(f"ERROR: no cells read from {liberty}")
    dont_use = " ".join(f"-dont_use {cell}" for cell in cells if cell not in allowed)
    script = (f"read_verilog {example}; synth -top {top} -flatten; dfflegalize -cell $_DFF_P_ 01; "
              f"dfflibmap -liberty {liberty} {dont_use}; abc -liberty {liberty} {dont_use}; "
              f"opt_clean; stat")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"ERROR: yosys failed, see {log}")
    stat = result.stdout[result.stdout.rfind("Printing statistics"):]
    counts = collections.Counter()
    for count, cell in re.findall(r"^\s+(\d+)\s+(?:\S+\s+)?(sg13g2_\w+)\s*$", stat, re.M):
        counts[cell] += int(count)
    if not counts:
        raise SystemExit(f"ERROR: no mapped cells read from {log}")
    if flop in counts:
        counts["sg13g2_sdfrbpq_1"] += counts.pop(flop)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clusters", type=int, required=True, help="clusters within reach")
    parser.add_argument("--cluster-file", default="flow/spare_cells.tcl")
    parser.add_argument("--example", default="tests/cases/spare_example/spare_example.v")
    parser.add_argument("--top", default="spare_example")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    kinds = cluster_kinds(args.cluster_file)
    counts = map_example(args.example, args.top, args.liberty, kinds, args.work)

    failed = 0
    print(f"{'cell':<20} {'example':>8} {'pool':>6}")
    for master in sorted(set(counts) | set(kinds)):
        need = counts.get(master, 0)
        pool = kinds[master][1] * args.clusters if master in kinds else 0
        ties = master in ("sg13g2_tielo", "sg13g2_tiehi")
        verdict = "tie" if ties else ("ok" if need <= pool else "SHORT")
        if verdict == "SHORT":
            failed += 1
        print(f"{master:<20} {need:>8} {pool:>6}  {verdict}")
    logic = sum(count for master, count in counts.items() if not master.startswith("sg13g2_tie"))
    pool = sum(count for _, count in kinds.values()) * args.clusters
    print(f"{'total':<20} {logic:>8} {pool:>6}")
    if failed:
        print(f"SPARE FIT FAIL: {failed} kinds short in {args.clusters} clusters")
        return 1
    print(f"SPARE FIT PASS: {args.clusters} clusters hold the example, {pool / logic:.2f} times its cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
