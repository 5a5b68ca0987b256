#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# offset_table.py
# Scheduled clock offset table from flat timing
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
CORNERS    = {"slow": "1.08 V, 125 C", "fast": "1.32 V, -40 C"}

# ---- Plan -------------------------------------------------------------------

SPREAD_LIMIT     = 0.800
INSERTION_LIMIT  = 5.100
HOLD_SHARE_LIMIT = 10.0

BANK_GROUP = {
    "pins":      "A_CLK and B_CLK of the partition's four banks",
    "pin_count": 8,
    "reason":    "read side of the bank pipeline and the macros' input hold",
    "plan":      -1.000,
    "tolerance": 0.200,
}
GROUPS = {f"{partition} banks": BANK_GROUP for partition in PARTITIONS}
GROUPS["top line buffers"] = {
    "pins":      "A_CLK and B_CLK of LB0 and LB1",
    "pin_count": 4,
    "reason":    "the line buffers' input hold at both corners and their read side, spec section 8",
    "plan":      -2.000,
    "tolerance": 0.200,
}


def fail(message):
    print(f"ERROR {message}")
    print("OFFSET TABLE FAIL")
    sys.exit(1)


def shown(path):
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return path


# ---- Flat timing report -----------------------------------------------------

NUMBER = r"(-?\d+\.\d+)"
ROWS = [
    ("header", re.compile(r"item\s+planned\s+value\s+within")),
    ("registers", re.compile(r"registers\s+-\s+(\d+)\s+-")),
    ("mean", re.compile(rf"mean register arrival\s+-\s+{NUMBER}\s+-")),
    ("level_none", re.compile(r"mean at (\S+)\s+-\s+none\s+no")),
    ("level", re.compile(rf"mean at (\S+)\s+-\s+{NUMBER}\s+(\d+) registers")),
    ("spread", re.compile(rf"register spread\s+<= {NUMBER}\s+{NUMBER}\s+(yes|no)")),
    ("earliest", re.compile(rf"earliest register\s+-\s+{NUMBER}\s+(\S+)")),
    ("latest", re.compile(rf"latest register\s+-\s+{NUMBER}\s+(\S+)")),
    ("insertion", re.compile(rf"insertion delay\s+<= {NUMBER}\s+{NUMBER}\s+(yes|no)")),
    ("unclocked", re.compile(r"unclocked registers\s+0\s+(\d+)\s+(yes|no)")),
    ("offset", re.compile(rf"offset, (.+?)\s+{NUMBER}\s+{NUMBER}\s+(yes|no|-), earliest {NUMBER}, (\d+) pins")),
    ("failure", re.compile(r"FAIL: .*")),
    ("reference", re.compile(r"Port budget reference \S+, -?\d+\.\d+ ns from the mean")),
]
HOLD = re.compile(r"Hold buffers( at top| in the partition)?: (\d+), (\d+) of (\d+) um2 of standard cells, "
                  rf"{NUMBER}% \(limit {NUMBER}%\)(?:, (\S+) for each of (\d+) instances)?")
HOLD_LEVELS = {None: "total", " at top": "top", " in the partition": "partition"}


def read_report(path, corner):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as report:
        lines = report.read().splitlines()
    name = shown(path)

    title = f"Flat timing of cabrera_hist, func mode, {corner} corner"
    if title not in lines:
        fail(f"{name}: no line '{title}'")
    partitions = [line.split()[1:] for line in lines if line.startswith("Partitions: ")]
    if partitions != [PARTITIONS]:
        fail(f"{name}: no line 'Partitions: {' '.join(PARTITIONS)}'")
    if not any(line in ("FLAT PASS", "FLAT FAIL") or line.startswith("FLAT PASS (") for line in lines):
        fail(f"{name}: no FLAT verdict, so the session did not finish")

    # Clock table, up to its first blank line
    heading = "Clock clk_core at the clock pins, ns"
    if heading not in lines:
        fail(f"{name}: no clock table ('{heading}')")
    start = lines.index(heading) + 1
    values = {"levels": {}, "offsets": {}}
    for number, line in enumerate(lines[start:], start + 1):
        if not line.strip():
            break
        for key, pattern in ROWS:
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            fail(f"{name}:{number}: clock table line not understood: {line}")
        fields = match.groups()
        if key == "level_none":
            fail(f"{name}:{number}: clk_core reaches no register in {fields[0]}")
        elif key == "level":
            values["levels"][fields[0]] = float(fields[1])
        elif key == "offset":
            group, planned, latest, _, earliest, pins = fields
            values["offsets"][group] = (float(planned), float(earliest), float(latest), int(pins))
        elif key == "registers":
            values[key] = int(fields[0])
        elif key == "mean":
            values[key] = float(fields[0])
        elif key in ("spread", "insertion"):
            values[key] = (float(fields[0]), float(fields[1]))
    for key in ("registers", "mean", "spread", "insertion"):
        if key not in values:
            fail(f"{name}: the clock table has no {key} line")
    for level in ["top"] + PARTITIONS:
        if level not in values["levels"]:
            fail(f"{name}: the clock table has no mean at {level}")

    # Hold buffer share, total and by level
    values["hold"] = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("Hold buffers"):
            continue
        match = HOLD.fullmatch(line)
        if not match:
            fail(f"{name}:{number}: hold buffer line not understood: {line}")
        label, count, hold_area, cell_area, share, limit, instance, instances = match.groups()
        level = HOLD_LEVELS[label]
        if level == "partition" and (instance != PARTITIONS[0] or int(instances) != len(PARTITIONS)):
            fail(f"{name}:{number}: the partition figure is not that of {PARTITIONS[0]} for {len(PARTITIONS)} instances")
        if float(limit) != HOLD_SHARE_LIMIT:
            fail(f"{name}:{number}: hold buffer limit {limit}% where the specification gives {HOLD_SHARE_LIMIT:.1f}%")
        values["hold"][level] = (int(count), int(hold_area), int(cell_area), float(share))
    for level in HOLD_LEVELS.values():
        if level not in values["hold"]:
            fail(f"{name}: no hold buffer line for the {level}")

    spread_limit, _ = values["spread"]
    insertion_limit, _ = values["insertion"]
    if spread_limit != SPREAD_LIMIT or insertion_limit != INSERTION_LIMIT:
        fail(f"{name}: spread and insertion limits {spread_limit:.3f} and {insertion_limit:.3f} ns where the "
             f"specification gives {SPREAD_LIMIT:.3f} and {INSERTION_LIMIT:.3f} ns")
    return values


# ---- Inputs -----------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True, help="flat timing report, func mode, slow corner")
parser.add_argument("--fast", required=True, help="flat timing report, func mode, fast corner")
parser.add_argument("--run", required=True, help="name of the run that the reports come from")
parser.add_argument("--output", required=True, help="reStructuredText table to write")
arguments = parser.parse_args()
if not arguments.run.strip():
    fail("--run is empty")

reports = {corner: read_report(getattr(arguments, corner), corner) for corner in CORNERS}
slow = reports["slow"]
fast = reports["fast"]

# Both sessions must have timed the same netlists
if slow["registers"] != fast["registers"] or slow["hold"] != fast["hold"]:
    fail("the slow and fast reports differ in register count or hold buffers, so they come from different netlists")

# ---- Judgement --------------------------------------------------------------

misses = []


def judge(passed, message):
    if not passed:
        misses.append(message)
    return "yes" if passed else "no"


def span(earliest, latest):
    if earliest == latest:
        return f"{latest:.3f}"
    return f"{earliest:.3f} to {latest:.3f}"


offset_rows = []
for group, plan in GROUPS.items():
    low    = plan["plan"] - plan["tolerance"]
    high   = plan["plan"] + plan["tolerance"]
    window = f"{low:.3f} to {high:.3f}"
    row = [group, plan["pins"], plan["reason"], f"{plan['plan']:.3f}", window]
    if group not in slow["offsets"] or group not in fast["offsets"]:
        row += ["missing", "missing", judge(False, f"{group}: no offset line in the slow or the fast report")]
        offset_rows.append(row)
        continue
    for corner, values in reports.items():
        planned, _, _, pins = values["offsets"][group]
        if planned != plan["plan"]:
            fail(f"{corner} report plans {group} at {planned:.3f} ns, the table at {plan['plan']:.3f} ns")
        if pins != plan["pin_count"]:
            fail(f"{corner} report times {pins} clock pins of {group}, where {plan['pin_count']} are expected")
    _, earliest, latest, _ = slow["offsets"][group]
    _, fast_earliest, fast_latest, _ = fast["offsets"][group]

    # The printed values carry three decimals, so the window is judged on them
    inside = all(round(abs(value - plan["plan"]), 3) <= plan["tolerance"] for value in (earliest, latest))
    row += [span(earliest, latest), span(fast_earliest, fast_latest),
            judge(inside, f"{group}: offset {span(earliest, latest)} ns at the slow corner, window {window} ns")]
    offset_rows.append(row)
for corner, values in reports.items():
    for group in values["offsets"]:
        if group not in GROUPS:
            fail(f"{corner} report holds offset group '{group}', which the plan does not know")

clock_rows = []
for level in ["top"] + PARTITIONS:
    clock_rows.append([f"mean register arrival, {level}", "-",
                       f"{slow['levels'][level]:.3f}", f"{fast['levels'][level]:.3f}", "-"])
clock_rows.append(["mean register arrival, whole hierarchy", "-", f"{slow['mean']:.3f}", f"{fast['mean']:.3f}", "-"])
for key, item, limit in (("spread", "register spread, whole hierarchy", SPREAD_LIMIT),
                         ("insertion", "insertion delay from the port", INSERTION_LIMIT)):
    figures = {corner: reports[corner][key][1] for corner in CORNERS}
    over = [f"{figures[corner]:.3f} ns at the {corner} corner" for corner in CORNERS if figures[corner] > limit]
    clock_rows.append([item, f"at most {limit:.3f}", f"{figures['slow']:.3f}", f"{figures['fast']:.3f}",
                       judge(not over, f"{item} {', '.join(over)}, limit {limit:.3f} ns")])

hold_rows = []
for level, label, where in (("top", "top, own cells", "at the top"),
                            ("partition", f"partition ({PARTITIONS[0]}, as each of {len(PARTITIONS)} instances)",
                             "in the partition"),
                            ("total", "whole hierarchy", "over the hierarchy")):
    count, hold_area, cell_area, share = slow["hold"][level]
    hold_rows.append([label, f"{count:,}", f"{hold_area:,}", f"{cell_area:,}", f"{share:.2f}",
                      judge(share < HOLD_SHARE_LIMIT, f"hold buffers take {share:.2f}% of standard-cell area "
                                                      f"{where}, limit {HOLD_SHARE_LIMIT:.1f}%")])

# ---- Document ---------------------------------------------------------------


def table(heads, rows, wrap=None):
    wrap = wrap or {}
    lines_of = []
    for row in [heads] + rows:
        cells = [textwrap.wrap(cell, wrap[index]) if index in wrap else [cell] for index, cell in enumerate(row)]
        depth = max(len(cell) for cell in cells)
        lines_of.append([[cell[line] if line < len(cell) else "" for cell in cells] for line in range(depth)])
    widths = [max(len(line[index]) for row in lines_of for line in row) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for number, row in enumerate(lines_of):
        for line in row:
            text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if number == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join(text)


inputs = f"{shown(arguments.slow)} and {shown(arguments.fast)}"
title = "Cabrera-HIST scheduled clock offsets"
document = f""".. Generated by scripts/offset_table.py from the flat timing of run {arguments.run} ({inputs}), not edited by hand.

{"=" * len(title)}
{title}
{"=" * len(title)}

The clk_core tree of cabrera_hist clocks the bank macros of each partition and
the top's line buffers LB0 and LB1 ahead of the registers of their level. The
figures below come from flat timing of both levels' final netlists in the
functional mode, with the sign-off extraction of each level, at the slow corner
({CORNERS["slow"]}) and the fast corner ({CORNERS["fast"]}).

1. Scheduled offsets
====================

An offset is the arrival at a macro clock pin minus the mean register arrival
at the macro's own level. It must lie within its window at the slow corner,
and the fast corner is given for hold. The groups are listed in the
following table, in ns, with the earliest and the latest pin of each group.

{table(["Group", "Clock pins", "Reason", "Plan", "Window", "Slow", "Fast", "Within"], offset_rows,
       {1: 24, 2: 32})}

2. Clock arrivals
=================

The {slow["registers"]:,} registers of the hierarchy are timed at their clock pins,
without the macros. The register means, the spread and the insertion delay are
listed in the following table, in ns.

{table(["Item", "Limit", "Slow", "Fast", "Within"], clock_rows)}

3. Hold buffers
===============

Hold buffers are the cells that hold repair inserts at either level. Every
partition instance is linked from one netlist, so the figure of {PARTITIONS[0]} is the
partition level's. The share of standard-cell area is listed in the following
table, against the limit of {HOLD_SHARE_LIMIT:.0f}%.

{table(["Level", "Buffers", "Buffer area (um2)", "Cell area (um2)", "Share (%)", "Within"], hold_rows)}
"""

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as output:
    output.write(document)
print(f"{shown(arguments.output)}: {len(offset_rows)} offset groups from run {arguments.run}")

# ---- Verdict ----------------------------------------------------------------

for message in misses:
    print(f"MISS {message}")
if misses:
    print("OFFSET TABLE FAIL")
    sys.exit(1)
print("OFFSET TABLE PASS")
