"""List the chip grid's feed points on the block's met4 straps, as [power] sources for sign-off.

The chip's met5 runs horizontally with a VDD strap at 50 um and a VSS strap at 100 um above each multiple
of 100 um from the block origin. Each crossing with one of the block's met4 straps of the same net is a feed.
"""
import argparse

import odb

OFFSETS = {"VDD": 50.0, "VSS": 100.0}
PITCH = 100.0
EDGE = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    top = block.getDieArea().yMax() / dbu

    for name, offset in OFFSETS.items():
        lines = []
        y = offset
        while y < top:
            lines.append(y)
            y += PITCH
        points = set()
        for swire in block.findNet(name).getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer().getName() != "met4":
                    continue
                if sbox.getDX() >= sbox.getDY():
                    continue
                x = (sbox.xMin() + sbox.xMax()) / 2 / dbu
                for line in lines:
                    if sbox.yMin() / dbu + EDGE <= line <= sbox.yMax() / dbu - EDGE:
                        points.add((round(x, 3), line))
        entries = ", ".join('["met4", %.3f, %.1f]' % point for point in sorted(points))
        print("sources.%s = [%s]" % (name, entries))


if __name__ == "__main__":
    main()
