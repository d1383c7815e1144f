"""Hold a placed database and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reserved_tracks  # noqa: E402

MACRO_GRID = {
    "ring0": ("south", 0, "MX"), "ring1": ("south", 1, "MX"), "ring2": ("south", 2, "MX"),
    "ring3": ("middle", 0, "R0"), "ring4": ("middle", 1, "R0"), "ring5": ("middle", 2, "R0"),
    "coarse0": ("north", 0, "R0"), "coarse1": ("north", 1, "R0"), "queue": ("north", 2, "R0"),
}
SIDES = {
    "west": [r"in_valid", r"in_ready", r"in_data\[\d+\]", r"in_tag\[\d+\]"],
    "east": [r"desc_valid", r"desc_ready", r"desc_data\[\d+\]"],
    "south": [r"cfg_\w+(\[\d+\])?", r"rst_core_n", r"rst_cfg_n", r"clk_core", r"clk_cfg",
              r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}
RESERVED_SPAN_UM = 3.68
SCAN_MASTER = re.compile(r"__s(e)?df")
SYNC_FIRST = re.compile(r"(^|/)meta_q($|[^A-Za-z0-9_])")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print("%s %s" % ("PASS" if ok else "FAIL", message))
        if not ok:
            self.failures += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3)
    return settings


def is_buffer(inst):
    return re.search(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$", inst.getMaster().getName()) is not None


def loads_through_buffers(net, depth=0):
    """Input pins on the net, looking through buffers."""
    found = []
    if net is None or depth > 30:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            found += loads_through_buffers(inst.findITerm("X").getNet(), depth + 1)
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net, depth=0):
    """Output ports on the net, looking through buffers."""
    found = []
    if net is None or depth > 30:
        return found
    found += [b.getName() for b in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            found += ports_through_buffers(iterm.getInst().findITerm("X").getNet(), depth + 1)
    return found


def source_through_buffers(net, depth=0):
    """The input port behind the net, looking back through buffers."""
    if net is None or depth > 30:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            return source_through_buffers(iterm.getInst().findITerm("A").getNet(), depth + 1)
    return None


def box(item):
    rect = item if isinstance(item, (odb.dbSBox, odb.dbBox)) else item.getBBox()
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--legal", action="store_true", help="the database is legalized: judge every overlap")
    args = parser.parse_args()

    settings = read_settings([args.config, args.platform + "/config.mk"])
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    checker = Checker()
    check = checker.check

    # SETTINGS
    check(settings.get("MAX_ROUTING_LAYER") == "met4", "signals end on met4 (MAX_ROUTING_LAYER)")
    check(settings.get("MIN_CLK_ROUTING_LAYER") == "met3", "clock trunks start on met3 (MIN_CLK_ROUTING_LAYER)")
    check(settings.get("CELL_PAD_IN_SITES_GLOBAL_PLACEMENT") == "1", "global placement pads by one site")
    check(settings.get("RESERVED_TRACK_LAYER") == "met4" and settings.get("RESERVED_TRACK_PERIOD") == "4",
          "one met4 track in four is reserved")

    # MACROS
    macros = {}
    for inst in block.getInsts():
        match = re.search(r"(?:^|/)(ring[0-5]|coarse[01]|queue)/macro$", inst.getName())
        if inst.getMaster().isBlock() and match:
            macros[match.group(1)] = inst
    check(sorted(macros) == sorted(MACRO_GRID), "nine SRAMs found by name: %s" % " ".join(sorted(macros)))
    columns = {}
    for name, inst in sorted(macros.items()):
        row, column, orient = MACRO_GRID[name]
        x1, y1, x2, y2 = box(inst)
        check(inst.getOrient() == orient, "%s orientation %s (plan %s)" % (name, inst.getOrient(), orient))
        if row == "south":
            check(y1 == core.yMin(), "%s flush with the south edge" % name)
        if row == "north":
            check(y2 == core.yMax(), "%s flush with the north edge" % name)
        # Macros sit within one reserved-track period of their nominal place, which keeps
        # their port-0 pins off the reserved tracks where it can
        if column == 0 and row != "middle":
            check(0 <= x1 - core.xMin() < RESERVED_SPAN_UM * dbu, "%s flush with the west edge" % name)
        if column == 0 and row == "middle":
            check(x1 - core.xMin() >= 2 * float(settings.get("COLUMN_GAP", "25.3")) * dbu,
                  "west passage %.2f um wide beside %s" % ((x1 - core.xMin()) / dbu, name))
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "%s fixed" % name)
        if row != "middle":
            columns.setdefault(column, set()).add(x1)
    check(all(max(xs) - min(xs) < RESERVED_SPAN_UM * dbu for xs in columns.values()), "north and south macro columns aligned")
    rows = {}
    for name, inst in macros.items():
        rows.setdefault(MACRO_GRID[name][0], []).append(box(inst))
    if len(rows) == 3:
        channel_a = (core.xMin(), max(b[3] for b in rows["south"]), core.xMax(), min(b[1] for b in rows["middle"]))
        channel_b = (core.xMin(), max(b[3] for b in rows["middle"]), core.xMax(), min(b[1] for b in rows["north"]))
        check(channel_a[3] - channel_a[1] >= 14 * dbu, "channel A %.2f um tall" % ((channel_a[3] - channel_a[1]) / dbu))
        check(channel_b[3] - channel_b[1] >= 14 * dbu, "channel B %.2f um tall" % ((channel_b[3] - channel_b[1]) / dbu))
        grid_east = max(b[2] for b in rows["south"] + rows["middle"])
        check(core.xMax() - grid_east >= 14 * dbu, "east column %.2f um wide" % ((core.xMax() - grid_east) / dbu))

    # KEEP-OUTS
    macro_boxes = [box(inst) for inst in macros.values()]
    intruders = []
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            cell_area += master.getWidth() * master.getHeight()
        x1, y1, x2, y2 = box(inst)
        centre = ((x1 + x2) // 2, (y1 + y2) // 2)
        if args.legal:
            inside = any(overlap(box(inst), b) for b in macro_boxes)
        else:
            inside = any(b[0] < centre[0] < b[2] and b[1] < centre[1] < b[3] for b in macro_boxes)
        if inst.isPlaced() and inside:
            intruders.append(inst.getName())
    if args.legal:
        check(not intruders, "%d standard cells over macro footprints %s" % (len(intruders), " ".join(intruders[:4])))
    else:
        print("NOTE %d cells centred over macro footprints before legalization %s" % (len(intruders), " ".join(intruders[:4])))

    # UTILIZATION
    core_area = core.dx() * core.dy()
    free = core_area - sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    utilization = cell_area / free
    target = float(settings.get("TARGET_UTILIZATION", "0.44"))
    ceiling = float(settings.get("PLAN_DENSITY", "0.62"))
    check(target * 0.95 <= utilization <= ceiling,
          "utilization %.1f%% of the free core (starting target %.0f%%, ceiling %.0f%%)"
          % (100 * utilization, 100 * target, 100 * ceiling))
    width, height = core.dx() / dbu, core.dy() / dbu
    check(abs(width / height - 1.6) < 0.01, "core %.2f x %.2f um, aspect %.3f" % (width, height, width / height))

    # DENSITY BY REGION
    # Standard-cell area (taps and fill aside) over each region's area, cells counted by their centre
    if len(rows) == 3:
        queue = box(macros["queue"])
        regions = {
            "channel A": channel_a[:2] + (grid_east, channel_a[3]),
            "channel B": channel_b[:2] + (grid_east, channel_b[3]),
            "east column": (grid_east, core.yMin(), core.xMax(), core.yMax()),
            "pocket": (queue[2], queue[1], grid_east, core.yMax()),
        }
        used = dict.fromkeys(regions, 0)
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or not inst.isPlaced():
                continue
            x1, y1, x2, y2 = box(inst)
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            for name, (rx1, ry1, rx2, ry2) in regions.items():
                if rx1 <= x < rx2 and ry1 <= y < ry2:
                    used[name] += master.getWidth() * master.getHeight()
                    break
        for name, (rx1, ry1, rx2, ry2) in regions.items():
            density = used[name] / ((rx2 - rx1) * (ry2 - ry1))
            check(density <= 0.80, "%s density %.1f%% (%.0f x %.0f um)" % (name, 100 * density, (rx2 - rx1) / dbu, (ry2 - ry1) / dbu))

    # PINS
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            check(False, "pin %s placed" % name)
            continue
        x1, y1, x2, y2 = box(pins[0])
        if x1 <= die.xMin():
            side = "west"
        elif x2 >= die.xMax():
            side = "east"
        elif y1 <= die.yMin():
            side = "south"
        else:
            side = "north"
        sides[name] = (side, (x1 + x2) // 2, (y1 + y2) // 2)
    for side, patterns in SIDES.items():
        names = [n for n in sides if any(re.fullmatch(p, n) for p in patterns)]
        wrong = [n for n in names if sides[n][0] != side]
        check(not wrong and names, "%d pins on the %s edge%s" % (len(names), side, (": wrong " + " ".join(wrong[:5])) if wrong else ""))
    if "clk_core" in sides and "ring1" in macros and "ring2" in macros:
        x = sides["clk_core"][1]
        check(box(macros["ring1"])[2] < x < box(macros["ring2"])[0], "clk_core between ring1 and ring2")
    if "channel_a" in locals():
        for name, (side, x, y) in sides.items():
            if side == "west":
                # The channel mouths and the west passage between them
                inside = channel_a[1] <= y <= channel_b[3]
                if not inside:
                    check(False, "intake pin %s at a channel mouth or the passage" % name)

    # ROUTING LAYERS AND RESERVED TRACKS
    met4 = tech.findLayer("met4")
    high = [l.getName() for l in tech.getLayers() if l.getType() == "ROUTING" and l.getRoutingLevel() > met4.getRoutingLevel()]
    supply_shapes = []
    upper = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer() if not sbox.isVia() else None
                if layer is not None and layer.getName() in high:
                    upper += 1
                if layer is not None and layer.getName() == "met4":
                    supply_shapes.append(box(sbox))
    check(upper == 0, "%d supply shapes above met4" % upper)
    obstructions = [box(o) for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "met4"]
    grid = block.findTrackGrid(met4)
    tracks = grid.getGridX()
    period = int(settings.get("RESERVED_TRACK_PERIOD", "4"))
    reserved = tracks[period - 1::period]
    half = met4.getWidth() // 2
    spacing = met4.getSpacing()
    missing = 0
    clearance_um = float(settings.get("RESERVED_TRACK_PIN_CLEARANCE", "nan"))
    check(clearance_um == reserved_tracks.CLEARANCE_UM, "reserved-track pin clearance %s um in the platform, %g um in the rule"
          % (settings.get("RESERVED_TRACK_PIN_CLEARANCE"), reserved_tracks.CLEARANCE_UM))
    clearance = round(reserved_tracks.CLEARANCE_UM * dbu)
    for x, spans in reserved_tracks.reserved_spans(block, met4, reserved, clearance):
        covered = [o for o in obstructions if o[0] <= x - half and o[2] >= x + half]
        for low, top in spans:
            if not any(o[1] <= low and o[3] >= top for o in covered):
                missing += 1
    check(missing == 0, "%d reserved met4 spans without an obstruction (%d tracks)" % (missing, len(reserved)))
    clashes = 0
    for shape in supply_shapes:
        for o in obstructions:
            if shape[0] < o[2] + spacing and o[0] < shape[2] + spacing and shape[1] < o[3] and o[1] < shape[3]:
                clashes += 1
                if clashes <= 5:
                    print("NOTE supply shape (%.3f %.3f) (%.3f %.3f) beside the reserved track at x %.3f"
                          % (shape[0] / dbu, shape[1] / dbu, shape[2] / dbu, shape[3] / dbu, (o[0] + o[2]) / 2 / dbu))
    check(clashes == 0, "%d supply shapes on or beside reserved tracks" % clashes)

    # SCAN
    scan_flops = [i for i in block.getInsts() if SCAN_MASTER.search(i.getMaster().getName())]
    first_stages = [i.getName() for i in block.getInsts() if SYNC_FIRST.search(i.getName())]
    check(not any(SYNC_FIRST.search(i.getName()) for i in scan_flops), "no synchronizer first stage is a scan flop")
    plain = [i.getName() for i in block.getInsts()
             if re.search(r"__e?df[a-z]+_\d+$", i.getMaster().getName()) and not SYNC_FIRST.search(i.getName())]
    check(not plain, "%d flops left without scan (first stages aside: %d)" % (len(plain), len(first_stages)))
    off_enable = [i.getName() for i in scan_flops if source_through_buffers(i.findITerm("SCE").getNet()) != "scan_en"]
    check(not off_enable, "every SCE on scan_en (%d not)" % len(off_enable))
    lengths = []
    seen = set()
    chains = int(settings.get("SCAN_CHAINS_CORE", "8")) + 1
    for chain in range(chains):
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        length = 0
        ended = False
        while net is not None and length <= len(scan_flops):
            loads = [t for t in loads_through_buffers(net) if t.getMTerm().getName() == "SCD"]
            if "scan_out[%d]" % chain in ports_through_buffers(net):
                ended = True
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        check(ended and length > 0, "chain %d: scan_in to scan_out through %d flops" % (chain, length))
    check(len(seen) == len(scan_flops), "%d of %d scan flops on a chain" % (len(seen), len(scan_flops)))
    core_lengths = lengths[:-1]
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 1, "clk_core chains balanced (%d to %d)" % (min(core_lengths), max(core_lengths)))

    print("%s: %d failed" % ("FLOORPLAN FAIL" if checker.failures else "FLOORPLAN PASS", checker.failures))
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
