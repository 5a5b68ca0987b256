#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Placed partition against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import glob
import re
import sys

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_BAND = 4.0
CORNER_SLACK_UM = 10.0
KEEPOUT_UM = 6.0
SOUTH_PORTS = ("evt_",)
SUPPLY_LAYER = "TopMetal1"
SIGNAL_LAYERS = ("Metal2", "Metal5")
TOP_LAYER_AT_TOP = "TopMetal2"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

failures = []


def verdict(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
    if not passed:
        failures.append(name)


def level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else -1


# ---- Inputs -----------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--top-flow", default="flow/cabrera_hist")
arguments = parser.parse_args()

database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# ---- Utilization ------------------------------------------------------------

# The outline is set for 52% once the clock tree and repair have added their
# cells, so a placed database before them may sit a few points lower.
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * used / (core.dx() * core.dy())
verdict("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND,
        f"{utilization:.1f}% of the core (target {UTILIZATION_PCT:g} +- {UTILIZATION_BAND:g})")

# ---- Macro corners and orientation ------------------------------------------

middle_x = (core.xMin() + core.xMax()) / 2
middle_y = (core.yMin() + core.yMax()) / 2
corner_slack = CORNER_SLACK_UM * micron
placement_faults = []
corners_taken = set()
for inst in macros:
    box = inst.getBBox()
    south = (box.yMin() + box.yMax()) / 2 < middle_y
    west = (box.xMin() + box.xMax()) / 2 < middle_x
    wanted = "MX" if south else "R0"
    if inst.getOrient() != wanted:
        placement_faults.append(f"{inst.getName()} is {inst.getOrient()}, not {wanted}")
    gap_x = box.xMin() - core.xMin() if west else core.xMax() - box.xMax()
    gap_y = box.yMin() - core.yMin() if south else core.yMax() - box.yMax()
    if max(gap_x, gap_y) > corner_slack:
        placement_faults.append(f"{inst.getName()} lies {max(gap_x, gap_y) / micron:.1f} um from its core corner")
    corners_taken.add((south, west))
if len(macros) != 4 or len(corners_taken) != 4:
    placement_faults.append(f"{len(macros)} macros in {len(corners_taken)} corners, not one in each of four")
verdict("macros", not placement_faults, "; ".join(placement_faults) or "one per core corner, south pair MX, north pair R0")

# ---- Macro keep-outs --------------------------------------------------------

# Rows are cut back around each macro to leave a channel for its pin escapes
keepout_faults = []
reach = KEEPOUT_UM * micron
for inst in macros:
    box = inst.getBBox()
    near = [other.getName() for other in block.getRows() + cells
            if other.getBBox().xMax() > box.xMin() - reach and other.getBBox().xMin() < box.xMax() + reach and
            other.getBBox().yMax() > box.yMin() - reach and other.getBBox().yMin() < box.yMax() + reach]
    if near:
        keepout_faults.append(f"{len(near)} rows or cells within {KEEPOUT_UM:g} um of {inst.getName()}, as {near[0]}")
verdict("keepouts", not keepout_faults, "; ".join(keepout_faults) or f"no row or cell within {KEEPOUT_UM:g} um of a macro")

# ---- Pin sides, mouths and layers -------------------------------------------

lowest, highest = (level(tech, name) for name in SIGNAL_LAYERS)
pin_faults = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        if {box.getTechLayer().getName() for box in boxes} != {SUPPLY_LAYER}:
            pin_faults.append(f"{name} is not on {SUPPLY_LAYER} alone")
        continue
    if not boxes:
        pin_faults.append(f"{name} is not placed")
        continue
    box = boxes[0]
    side = "south" if name.startswith(SOUTH_PORTS) else "north"
    edge_y = die.yMin() if side == "south" else die.yMax()
    if edge_y not in (box.yMin(), box.yMax()):
        pin_faults.append(f"{name} is not on the {side} edge")
    row = sorted((inst.getBBox() for inst in macros if (inst.getBBox().yMin() < middle_y) == (side == "south")), key=lambda one: one.xMin())
    if len(row) == 2 and not row[0].xMax() <= (box.xMin() + box.xMax()) / 2 <= row[1].xMin():
        pin_faults.append(f"{name} is outside the {side} mouth")
    if not lowest <= box.getTechLayer().getRoutingLevel() <= highest:
        pin_faults.append(f"{name} is on {box.getTechLayer().getName()}")
verdict("pins", not pin_faults, "; ".join(pin_faults[:6]) + (f" and {len(pin_faults) - 6} more" if len(pin_faults) > 6 else "")
        or f"evt_* in the south mouth, the rest in the north, signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

# ---- Supply pins and top layer ----------------------------------------------

ceiling = level(tech, SUPPLY_LAYER)
supply_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") and bterm.getBPins()]
above = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > ceiling:
                above.add(layer.getName())
supply_faults = [f"shapes on {', '.join(sorted(above))}"] * bool(above) + ["no placed power and ground pins"] * (len(supply_pins) < 2)
verdict("supply", not supply_faults, "; ".join(supply_faults) or f"pins {', '.join(supply_pins)}, no shape above {SUPPLY_LAYER}")

# ---- Scan flops and chains --------------------------------------------------

scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")}
plain_flops = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("sg13g2_df")]
verdict("scan_flops", not plain_flops and scan_flops,
        f"{len(plain_flops)} flops not replaced, as {plain_flops[0]}" if plain_flops else f"{len(scan_flops)} scan flops, none left plain")


def next_stage(net, seen):
    """The scan flop whose SCD this net reaches through buffers, or the scan output port it drives."""
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return bterm.getName()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName() in seen or not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SCD" and inst.getName() in scan_flops:
            return inst
        if inst.getMaster().getName().startswith(BUFFERS):
            out = next(one for one in inst.getITerms() if one.isOutputSignal())
            found = next_stage(out.getNet(), seen | {inst.getName()}) if out.getNet() else None
            if found:
                return found
    return None


chain_faults, chained = [], set()
for bterm in sorted(block.getBTerms(), key=lambda one: one.getName()):
    if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
        continue
    index, length, stage = bterm.getName()[len("scan_in"):], 0, next_stage(bterm.getNet(), set())
    while isinstance(stage, odb.dbInst):
        chained.add(stage.getName())
        length += 1
        outputs = [iterm.getNet() for iterm in stage.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        stage = next((found for net in outputs for found in [next_stage(net, chained)] if found), None)
    if stage != f"scan_out{index}":
        chain_faults.append(f"{bterm.getName()} ends at {stage or 'no scan output'} after {length} flops")
    else:
        print(f"      chain {bterm.getName()} to {stage}: {length} flops")
unchained = scan_flops - chained
if unchained:
    chain_faults.append(f"{len(unchained)} scan flops on no chain, as {sorted(unchained)[0]}")
verdict("scan_chains", not chain_faults, "; ".join(chain_faults) or f"{len(chained)} flops on chains from scan_in to scan_out")

# ---- Routing layers at both levels ------------------------------------------

layer_faults = []
names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
given = (names.get(block.getMinRoutingLayer()), names.get(block.getMaxRoutingLayer()))
if given != SIGNAL_LAYERS:
    layer_faults.append(f"the partition routes signals on {given[0]} to {given[1]}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

# The top is not placed here, so its own floorplan script is read instead
found = [match for path in sorted(glob.glob(f"{arguments.top_flow}/*.tcl"))
         for match in re.findall(r"set_routing_layers\s.*-signal\s+(\w+)-(\w+)", open(path).read())]
if not found:
    layer_faults.append(f"no set_routing_layers -signal in {arguments.top_flow}")
for lowest_top, highest_top in found:
    if lowest_top != SIGNAL_LAYERS[0] or not level(tech, SIGNAL_LAYERS[1]) <= level(tech, highest_top) <= level(tech, TOP_LAYER_AT_TOP):
        layer_faults.append(f"the top routes signals on {lowest_top} to {highest_top}, beyond {SIGNAL_LAYERS[0]} to {TOP_LAYER_AT_TOP}")
verdict("layers", not layer_faults, "; ".join(layer_faults) or "signal layers as planned at both levels")

sys.exit(1 if failures else 0)
