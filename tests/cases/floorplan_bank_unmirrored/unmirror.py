#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unmirror.py
# Placed partition with one south bank facing south
# -----------------------------------------------------------------------------

import sys

import odb

source, target = sys.argv[1:3]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()

# The south-west bank turns to R0, so its pins face the die edge
banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
bank = min(banks, key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
corner = (bank.getBBox().xMin(), bank.getBBox().yMin())
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
x, y = bank.getLocation()
bank.setLocation(x + corner[0] - bank.getBBox().xMin(), y + corner[1] - bank.getBBox().yMin())
print(f"{bank.getName()} turned to R0")

odb.write_db(database, target)
