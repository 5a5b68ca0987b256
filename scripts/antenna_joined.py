#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_joined.py
# Antenna ratios of the merged top GDS, diodes joined below
# -----------------------------------------------------------------------------

"""The kit's antenna deck protects a gate whose net holds a diode anywhere,
even one that only a higher metal joins, and sign-off reads a partition or
an SRAM as its abstract, which carries no gate area. This check runs the
kit's deck on the merged GDS with a diode counted only at the layers that
join it, and fails on any gate over the rule."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a net with more than 0.16 um2 of diffusion as
# protected at every layer. The derived deck drops that flag and sets a
# layer's ratio to 0 only where the diffusion is joined at that layer.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def derive_deck(kit_deck, output):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise SystemExit(f"ERROR: the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    script_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{script_dir}'", text, flags=re.M)
    if count != 1:
        raise SystemExit("ERROR: no single script_dir line in the kit's antenna deck")
    with open(output, "w") as handle:
        handle.write(text)


def read_report(path):
    """Gates over the rule, one entry a place within 5 um: [x, y, ratio, rules]"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"ERROR: report {path} not read: {error}")
    items = root.find("items")
    if items is None:
        raise SystemExit(f"ERROR: report {path} has no items section")
    gates = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        corners = re.findall(r"(-?[\d.]+),(-?[\d.]+)", values[0]) if values else []
        if not category or not corners:
            raise SystemExit(f"ERROR: item without category or shape in {path}: {values[:1]}")
        ratios = [float(match) for value in values[1:] for match in re.findall(r"float: (\S+)", value)]
        x = min(float(corner[0]) for corner in corners)
        y = min(float(corner[1]) for corner in corners)
        gate = gates.setdefault((round(x / 5), round(y / 5)), [x, y, 0.0, set()])
        gate[2] = max(gate[2], max(ratios, default=0.0))
        gate[3].add(category)
    return gates, len(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", default="cabrera_hist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="judge this report instead of running the deck")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    report = arguments.report
    if report is None:
        if not arguments.gds or not os.path.isfile(arguments.gds):
            raise SystemExit(f"ERROR: no GDS at {arguments.gds}")
        kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        deck = os.path.join(arguments.work, "antenna_joined.drc")
        derive_deck(kit_deck, deck)
        report = os.path.join(arguments.work, "antenna_joined.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"threads={arguments.threads}",
                   "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}", "-rd", f"report={report}"]
        with open(os.path.join(arguments.work, "klayout.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise SystemExit(f"ERROR: klayout stopped with {result.returncode}, see {arguments.work}/klayout.log")

    gates, count = read_report(report)
    for x, y, ratio, rules in sorted(gates.values(), key=lambda gate: -gate[2]):
        print(f"OVER  gate at {x:9.1f} {y:8.1f} um  ratio {ratio:8.1f}  {', '.join(sorted(rules))}")
    if gates:
        print(f"ANTENNA JOINED FAIL: {len(gates)} gates over the rule in {count} items")
        sys.exit(1)
    print("ANTENNA JOINED PASS: no gate over the rule")


if __name__ == "__main__":
    main()
