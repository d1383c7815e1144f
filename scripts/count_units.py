"""Synthesized cells, flops, buffers and ties, and area by unit: openroad -python scripts/count_units.py ODB"""
import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

cells = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
buffers = collections.Counter()
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    name = inst.getName()
    unit = name.split("/")[0] if "/" in name else "top"
    cells[unit] += 1
    area[unit] += master.getWidth() * master.getHeight() / dbu / dbu
    kind = master.getName().split("__")[-1]
    if kind.startswith(("df", "sdf", "edf", "sedf")):
        flops[unit] += 1
    if kind.startswith(("buf_", "conb", "clkbuf")):
        buffers[unit] += 1

print("%-14s %8s %8s %8s %10s" % ("unit", "cells", "flops", "buf/tie", "area_um2"))
for unit in sorted(cells, key=lambda name: -area[name]):
    print("%-14s %8d %8d %8d %10.0f" % (unit, cells[unit], flops[unit], buffers[unit], area[unit]))
print("%-14s %8d %8d %8d %10.0f" % ("total", sum(cells.values()), sum(flops.values()), sum(buffers.values()),
                                      sum(area.values())))
print("macros %d" % macros)
