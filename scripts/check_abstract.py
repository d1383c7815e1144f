import argparse
import bisect
import os
import re
import sys

import odb

from handoff_lef import LefError, overlaps, read_abstract, uncovered
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reserved_tracks  # noqa: E402


class ReadError(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3)
    return settings


def box(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True, help="the database that the abstract was written from")
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--list", type=int, default=5, help="faults listed per rule")
    args = parser.parse_args()

    # SETTINGS AND DATABASE
    for path in (args.lef, args.odb, args.config, args.platform + "/config.mk"):
        if not os.path.isfile(path):
            raise ReadError("%s does not exist" % path)
    settings = read_settings([args.config, args.platform + "/config.mk"])
    try:
        reserved_name = settings["RESERVED_TRACK_LAYER"]
        period = int(settings["RESERVED_TRACK_PERIOD"])
        lowest, highest = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    except (KeyError, ValueError) as error:
        raise ReadError("setting %s missing from the flow or platform configuration" % error)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ReadError("%s holds no block" % args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    macros = [box(i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
    levels = [tech.findLayer(lowest).getRoutingLevel(), tech.findLayer(highest).getRoutingLevel()]
    layers = {l.getName(): l for l in tech.getLayers()
              if l.getType() == "ROUTING" and levels[0] <= l.getRoutingLevel() <= levels[1]}
    reserved = tech.findLayer(reserved_name)
    if reserved is None or reserved_name not in layers:
        raise ReadError("reserved layer %s is not a routing layer of the block" % reserved_name)
    grid = block.findTrackGrid(reserved)
    if grid is None:
        raise ReadError("no %s track grid" % reserved_name)
    positions = list(grid.getGridX())[period - 1::period]
    if not positions:
        raise ReadError("no reserved %s tracks" % reserved_name)

    # ABSTRACT
    abstract = read_abstract(args.lef)
    if abstract.units != dbu:
        raise ReadError("LEF units %d against %d in the database" % (abstract.units, dbu))
    print("Abstract %s: macro %s, %.3f x %.3f um, %d pins" % (args.lef, abstract.name, abstract.size[0] / dbu,
                                                             abstract.size[1] / dbu, len(abstract.pins)))
    print("Database %s: die %.3f x %.3f um, %d macros" % (args.odb, (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu, len(macros)))
    failures = []
    if abstract.name != block.getName():
        failures.append("macro %s, block %s" % (abstract.name, block.getName()))
    if abstract.size != (die[2] - die[0], die[3] - die[1]) or die[:2] != (0, 0):
        failures.append("abstract size differs from the die")

    def where(rect):
        return "(%.3f %.3f) (%.3f %.3f)" % tuple(v / dbu for v in rect)

    # RESERVED TRACKS
    # A track is open when no obstruction comes within minimum spacing of a minimum-width wire on it
    half = reserved.getWidth() // 2
    band = half + reserved.getSpacing()
    obstructions = sorted(abstract.obstructions.get(reserved_name, []))
    starts = [r[0] for r in obstructions]
    widest = max((r[2] - r[0] for r in obstructions), default=0)
    bands = []
    blocked = []
    length = 0
    clearance = round(reserved_tracks.CLEARANCE_UM * dbu)
    for x, spans in reserved_tracks.reserved_spans(block, reserved, positions, clearance):
        for low, high in spans:
            opening = (x - band, low, x + band, high)
            bands.append(opening)
            length += high - low
            first = bisect.bisect_left(starts, opening[0] - widest)
            for rect in obstructions[first:bisect.bisect_left(starts, opening[2])]:
                if overlaps(rect, opening):
                    blocked.append((x, rect))
                    break
    blocked_tracks = len({x for x, _ in blocked})
    print()
    print("RESERVED TRACKS (%s, every %dth track outside the macros, open %.2f um either side)"
          % (reserved_name, period, band / dbu))
    print("  reserved tracks       %d, %d spans, %.1f um" % (len(positions), len(bands), length / dbu))
    print("  obstructed            %d spans on %d tracks" % (len(blocked), blocked_tracks))
    for x, rect in blocked[:args.list]:
        print("    track x %.3f under %s" % (x / dbu, where(rect)))
    if blocked:
        failures.append("%d reserved spans obstructed" % len(blocked))

    # COVER
    # Everything else on the routing layers must be obstructed, apart from each pin and its
    # minimum spacing.
    print()
    print("OBSTRUCTION COVER (%s to %s, die less pins and reserved tracks)" % (lowest, highest))
    pin_shapes = {}
    for name, pin in abstract.pins.items():
        for layer, rect in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append((name, rect))
    for name in sorted(layers, key=lambda n: layers[n].getRoutingLevel()):
        space = layers[name].getSpacing()
        rects = abstract.obstructions.get(name, [])
        openings = [(r[0] - space, r[1] - space, r[2] + space, r[3] + space) for _, r in pin_shapes.get(name, [])]
        if name == reserved_name:
            openings += bands
        holes = uncovered(die, rects + openings)
        area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes)
        covered_pins = [pin for pin, r in pin_shapes.get(name, []) if any(overlaps(r, o) for o in rects)]
        print("  %-6s %5d obstructions, %4d pin shapes, %4d under an obstruction, %.4f um2 open beyond them"
              % (name, len(rects), len(pin_shapes.get(name, [])), len(covered_pins), area / dbu / dbu))
        for hole in sorted(holes, key=lambda h: (h[2] - h[0]) * (h[3] - h[1]), reverse=True)[:args.list]:
            print("    open %s" % where(hole))
        for pin in covered_pins[:args.list]:
            print("    pin %s under an obstruction" % pin)
        if area:
            failures.append("%s open outside pins and reserved tracks" % name)
        if covered_pins:
            failures.append("%d %s pin shapes under an obstruction" % (len(covered_pins), name))

    print()
    for failure in failures:
        print("FAIL %s" % failure)
    print("%s: %d faults" % ("ABSTRACT FAIL" if failures else "ABSTRACT PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except (ReadError, LefError, OSError) as error:
        print("ABSTRACT ERROR: %s" % error)
        status = 2
    sys.exit(status)
