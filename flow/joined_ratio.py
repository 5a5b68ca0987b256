#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# joined_ratio.py
# Antenna ratios of a routed database's wires, diffusion counted where joined
# -----------------------------------------------------------------------------

"""Run as: JOINED_DB=... JOINED_OUT=... JOINED_SHARE=0.75 MACRO_LEFS=... openroad -python -exit joined_ratio.py

The kit's rule takes, at each metal level N, the metal of level N that is
joined to a gate through levels N and below, over that gate area, and sums
these partial ratios up the levels. check_antennas and the kit's own deck take
a net with a diode or a driver anywhere as guarded at every level; counted
with each diffusion only at the levels that join it, as the project's
antenna-joined check does on the merged GDS, a gate can be over the rule
while both pass. This script makes that count on the routed database for the
flow's repair:
it reads each net's routed paths, joins their points level by level, and
writes each gate pin whose summed ratio is over JOINED_SHARE of the limit, with its
ratio. It sees this level's wires only: metal inside a partition or an SRAM
counts only as far as the macro's abstract gives it (the SRAM's partial metal
area), and a partition's output pin counts as no diffusion.

This is a guide for the flow's diode passes, not a check: the merged GDS
under the kit's deck (scripts/antenna_joined.py) is what decides."""

import os
import sys

import odb

LIMIT = 200.0


class Joins:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        while parent != item:
            grand = self.parent[parent]
            self.parent[item] = grand
            item, parent = parent, grand
        return item

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other


def pin_areas(mterm):
    """Gate area, diffusion area and the abstract's own partial metal area"""
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diff = sum(area for area, _ in mterm.getDiffArea())
    return gate, diff


def touches(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def net_ratios(net, dbu, sram_metal):
    """Summed joined ratio of each gate pin of a routed net, and the gate pins
    that no wire reaches. The router writes each segment and via as a path of
    its own, so points are joined by their shapes: wires of one layer that
    touch, and a via to the wires of its two layers at its centre."""
    wire = net.getWire()
    if wire is None:
        return {}, []
    segments = []   # [level, area, box]
    vias = []       # [bottom level, top level, x, y]
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                vias.append((via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel(),
                             (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            else:
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    area = (rect[2] - rect[0]) * (rect[3] - rect[1]) / dbu / dbu
                    segments.append((layer.getRoutingLevel(), area, rect))

    # Node ids: segments 0..S-1, vias S.., pins after
    count = len(segments)
    gates = []      # (node, iterm, gate area)
    diffs = []      # node
    missing = []
    pin_node = count + len(vias)
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        gate, diff = pin_areas(mterm)
        block_pin = iterm.getInst().getMaster().isBlock()
        if not (gate > 0 and iterm.isInputSignal()) and not (diff > 0 and not block_pin):
            continue
        node = pin_node
        pin_node += 1
        reached = set()
        for layer, rect in iterm.getGeometries():
            level = layer.getRoutingLevel()
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for index, (bottom, top, x, y) in enumerate(vias):
                if bottom == level and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    reached.add(count + index)
            for index, (segment_level, area, segment) in enumerate(segments):
                if segment_level == level and touches(box, segment):
                    reached.add(index)
        if not reached:
            if gate > 0 and iterm.isInputSignal():
                missing.append(iterm)
            continue
        if gate > 0 and iterm.isInputSignal():
            gates.append((node, iterm, gate, reached))
        if diff > 0 and not block_pin:
            diffs.append((node, reached))
    if not gates:
        return {}, missing

    # Pairs of nodes joined at a level, and the level from which they are
    pairs = []
    for one in range(count):
        for other in range(one + 1, count):
            if segments[one][0] == segments[other][0] and touches(segments[one][2], segments[other][2]):
                pairs.append((segments[one][0], one, other))
    for index, (bottom, top, x, y) in enumerate(vias):
        for segment_index, (level, area, rect) in enumerate(segments):
            if level in (bottom, top) and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                pairs.append((top, count + index, segment_index))
    # Stacked vias share their enclosure on the layer between them
    for one, (bottom, top, x, y) in enumerate(vias):
        for other, (other_bottom, other_top, other_x, other_y) in enumerate(vias):
            if other_bottom == top and other_x == x and other_y == y:
                pairs.append((other_top, count + one, count + other))
    for node, iterm, gate, reached in gates:
        for other in reached:
            pairs.append((segments[other][0] if other < count else vias[other - count][1], node, other))
    for node, reached in diffs:
        for other in reached:
            pairs.append((segments[other][0] if other < count else vias[other - count][1], node, other))

    levels = sorted({level for level, _, _ in segments})
    ratios = {}
    for level in levels:
        joins = Joins()
        for from_level, one, other in pairs:
            if from_level <= level:
                joins.join(one, other)
        metal = {}
        for index, (segment_level, area, rect) in enumerate(segments):
            if segment_level == level:
                root = joins.find(index)
                metal[root] = metal.get(root, 0.0) + area
        guarded = {joins.find(node) for node, _ in diffs}
        gate_area = {}
        for node, iterm, gate, reached in gates:
            root = joins.find(node)
            gate_area[root] = gate_area.get(root, 0.0) + gate
        for node, iterm, gate, reached in gates:
            root = joins.find(node)
            if root in guarded or root not in metal:
                continue
            ratios[iterm] = ratios.get(iterm, 0.0) + metal[root] / gate_area[root]
    for node, iterm, gate, reached in gates:
        extra = sram_metal.get(iterm.getInst().getMaster().getName() + "/" + iterm.getMTerm().getName(), 0.0)
        if extra:
            ratios[iterm] = ratios.get(iterm, 0.0) + extra / gate
    return ratios, missing


def main():
    in_db = os.environ["JOINED_DB"]
    out_file = os.environ["JOINED_OUT"]
    share = float(os.environ.get("JOINED_SHARE", "0.75"))
    db = odb.dbDatabase.create()
    odb.read_db(db, in_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Partial metal areas that a macro's abstract gives at its input pins,
    # read from the LEFs in MACRO_LEFS, which OpenDB keeps without a reader
    sram_metal = {}
    for lef in os.environ.get("MACRO_LEFS", "").split():
        master = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "ANTENNAPARTIALMETALAREA" and master and pin:
                    key = master + "/" + pin
                    sram_metal[key] = sram_metal.get(key, 0.0) + float(words[1])
    print(f"Joined ratios: partial metal areas of {len(sram_metal)} macro pins read")

    nets = 0
    unreached = []
    over = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        nets += 1
        ratios, missing = net_ratios(net, dbu, sram_metal)
        unreached += [iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in missing]
        for iterm, ratio in ratios.items():
            if ratio > share * LIMIT:
                over.append((ratio, iterm.getInst().getName() + "/" + iterm.getMTerm().getName(), net.getName()))
    over.sort(reverse=True)
    with open(out_file, "w") as handle:
        for ratio, pin, net_name in over:
            handle.write(f"{pin} {ratio:.1f} {net_name}\n")
    print(f"Joined ratios: {nets} routed nets read, {len(over)} gate pins over {share * LIMIT:.0f}, "
          f"{len(unreached)} gate pins that no wire reaches")
    for pin in unreached[:10]:
        print(f"  no wire reaches {pin}")
    for ratio, pin, net_name in over[:20]:
        print(f"  {pin} {ratio:.1f} on {net_name}")


main()
