import argparse
import bisect
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reserved_tracks  # noqa: E402

RESERVED_LAYER = "met4"
RESERVED_PERIOD = 4
TRUNK_LAYERS = ("met3", "met4")
SIGNAL_LAYERS = ("li1", "met1", "met2", "met3", "met4")
PADDED_PIN_COUNT = 5
PADDED_NAME = re.compile(r"__(sdf|sedf|sdlclkp|dlclkp)")
CLOCK_GATE = re.compile(r"__s?dlclkp")

# A trunk's wiring below met3 is taken as the via stack of a pin when it lies within
# this distance of the pin. The detailed router reaches an off-pin via with a met1
# jog of up to about 1 um.
PIN_REACH_UM = 1.5


class ReadError(Exception):
    pass


def box(item):
    return item.xMin(), item.yMin(), item.xMax(), item.yMax()


def signal_pins(master):
    return [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK")]


def is_buffer_or_inverter(master):
    terms = signal_pins(master)
    inputs = [m for m in terms if m.getIoType() == "INPUT"]
    outputs = [m for m in terms if m.getIoType() == "OUTPUT"]
    return not master.isBlock() and len(inputs) == 1 and len(outputs) == 1


def via_shapes(via, x, y):
    shapes = []
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer.getType() == "ROUTING":
            shapes.append((layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()), True))
    return shapes


def wire_shapes(wire):
    """(layer name, box, is a via) of every segment and every via's metal in a routed wire."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                shapes += via_shapes(shape.getTechVia() or shape.getVia(), *shape.getViaXY())
            else:
                shapes.append((shape.getTechLayer().getName(), box(shape), False))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                shapes += via_shapes(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY())
            else:
                shapes.append((sbox.getTechLayer().getName(), box(sbox), False))
    return shapes


# RESERVED TRACKS
class ReservedTracks:
    def __init__(self, block, macros):
        tech = block.getTech()
        layer = tech.findLayer(RESERVED_LAYER)
        grid = block.findTrackGrid(layer)
        if grid is None:
            raise ReadError("no %s track grid" % RESERVED_LAYER)
        tracks = list(grid.getGridX())
        self.positions = tracks[RESERVED_PERIOD - 1::RESERVED_PERIOD]
        if not self.positions:
            raise ReadError("no %s tracks" % RESERVED_LAYER)
        self.half = layer.getWidth() // 2
        clearance = round(reserved_tracks.CLEARANCE_UM * block.getDbUnitsPerMicron())
        self.free = [spans for _, spans in reserved_tracks.reserved_spans(block, layer, self.positions, clearance)]
        self.used = [[] for _ in self.positions]
        self.hits = {}

    def length(self):
        return sum(top - low for spans in self.free for low, top in spans)

    def add(self, shape, kind):
        """Record the stretches of reserved track outside the macros that a met4 shape covers."""
        x1, y1, x2, y2 = shape
        first = bisect.bisect_left(self.positions, x1 - self.half + 1)
        hit = False
        for index in range(first, len(self.positions)):
            x = self.positions[index]
            if x - self.half >= x2:
                break
            for low, top in self.free[index]:
                low, top = max(low, y1), min(top, y2)
                if low < top:
                    self.used[index].append((low, top))
                    hit = True
        if hit:
            self.hits[kind] = self.hits.get(kind, 0) + 1
        return hit

    def occupied(self):
        total = 0
        for spans in self.used:
            end = None
            for low, top in sorted(spans):
                if end is None or low > end:
                    total += top - low
                    end = top
                elif top > end:
                    total += top - end
                    end = top
        return total


# CLOCK NETS
def clock_nets(block):
    """{net id: 'trunk' or 'leaf'} for the nets reached from a clock port through buffers,
    inverters and clock gates. A port is a clock port when that cone reaches a register
    clock pin."""
    def step(net):
        following = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_buffer_or_inverter(master):
                following += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
            elif CLOCK_GATE.search(master.getName()) and iterm.getMTerm().getSigType() == "CLOCK":
                following += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
        return following

    def is_tree_load(iterm):
        master = iterm.getInst().getMaster()
        if is_buffer_or_inverter(master):
            return True
        return CLOCK_GATE.search(master.getName()) is not None and iterm.getMTerm().getSigType() == "CLOCK"

    found = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getNet() is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        cone = []
        seen = set()
        queue = [bterm.getNet()]
        while queue and len(cone) < 100000:
            net = queue.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            cone.append(net)
            queue += step(net)
        reaches_register = any(
            iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK" and not is_tree_load(iterm)
            for net in cone for iterm in net.getITerms())
        if not reaches_register:
            continue
        for net in cone:
            loads = [t for t in net.getITerms() if t.isInputSignal()]
            found[net.getId()] = "trunk" if loads and all(is_tree_load(t) for t in loads) else "leaf"
    return found


def pin_windows(net, reach):
    windows = []
    for iterm in net.getITerms():
        x1, y1, x2, y2 = box(iterm.getBBox())
        windows.append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                x1, y1, x2, y2 = box(pin_box)
                windows.append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    return windows


def inside(shape, windows):
    return any(w[0] <= shape[0] and w[1] <= shape[1] and shape[2] <= w[2] and shape[3] <= w[3] for w in windows)


def trunk_faults(net, shapes, reach):
    """Trunk shapes off met3 and met4, other than the via stacks at the net's pins."""
    windows = pin_windows(net, reach)
    faults = []
    for layer, shape, _ in shapes:
        if layer in TRUNK_LAYERS:
            continue
        if layer in SIGNAL_LAYERS and inside(shape, windows):
            continue
        faults.append((layer, shape))
    return faults


# CELL PADDING
def padded(master):
    if master.isBlock() or not master.isCore():
        return False
    return len(signal_pins(master)) >= PADDED_PIN_COUNT or PADDED_NAME.search(master.getName()) is not None


def padding_faults(block, site_width):
    """Padded cells with a cell that has signal pins within one site on either side."""
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not inst.isPlaced():
            raise ReadError("instance %s is not placed" % inst.getName())
        x1, y1, x2, y2 = box(inst.getBBox())
        rows.setdefault(y1, []).append((x1, x2, inst))
    faults = []
    spare = {}
    count = 0
    for y, cells in rows.items():
        cells.sort(key=lambda c: c[0])
        starts = [c[0] for c in cells]
        widest = max(c[1] - c[0] for c in cells)
        for x1, x2, inst in cells:
            if not padded(inst.getMaster()):
                continue
            count += 1
            low = bisect.bisect_left(starts, x1 - site_width - widest)
            high = bisect.bisect_right(starts, x2 + site_width)
            neighbours = []
            for nx1, nx2, other in cells[low:high]:
                if other is inst or nx2 <= x1 - site_width or nx1 >= x2 + site_width:
                    continue
                if signal_pins(other.getMaster()):
                    neighbours.append(other)
                else:
                    kind = other.getMaster().getName().split("__")[-1].rstrip("_0123456789")
                    spare[kind] = spare.get(kind, 0) + 1
            if neighbours:
                faults.append((inst, neighbours))
    return count, faults, spare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--list", type=int, default=5, help="violations listed per rule")
    parser.add_argument("--summary", help="write each rule's violation count to this file")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise ReadError("%s does not exist" % args.odb)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ReadError("%s holds no block" % args.odb)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = block.getRows()
    if not rows:
        raise ReadError("no placement rows")
    site_width = rows[0].getSite().getWidth()
    macros = [box(i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
    print("Database %s: block %s, %d instances, %d macros" % (args.odb, block.getName(), len(block.getInsts()), len(macros)))

    # WIRING
    errors = []
    tracks = ReservedTracks(block, macros)
    clocks = clock_nets(block)
    if not clocks:
        errors.append("no clock net found from any input port")
    routed = 0
    unrouted_clocks = []
    met4_faults = []
    trunk_fault_list = []
    leaf_fault_list = []
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            shapes = special_shapes(net)
            kind = "supply"
        else:
            wire = net.getWire()
            shapes = wire_shapes(wire) if wire is not None else []
            if shapes:
                routed += 1
            kind = "clock" if net.getId() in clocks else "signal"
            if kind == "clock" and not shapes and net.getITermCount() + net.getBTermCount() > 1:
                unrouted_clocks.append(net.getName())
        for layer, shape, _ in shapes:
            if layer == RESERVED_LAYER and tracks.add(shape, kind):
                met4_faults.append((kind, net.getName(), shape))
        if net.getId() in clocks and shapes:
            if clocks[net.getId()] == "trunk":
                trunk_fault_list += [(net.getName(), layer, shape) for layer, shape in trunk_faults(net, shapes, round(PIN_REACH_UM * dbu))]
            else:
                leaf_fault_list += [(net.getName(), layer, shape) for layer, shape, _ in shapes if layer not in SIGNAL_LAYERS]
    for fill in block.getFills():
        if fill.getTechLayer().getName() == RESERVED_LAYER:
            rect = odb.Rect()
            fill.getRect(rect)
            if tracks.add(box(rect), "fill"):
                met4_faults.append(("fill", "fill", box(rect)))
    if routed == 0:
        errors.append("no signal net has wiring: the database is not routed")
    if unrouted_clocks:
        errors.append("%d clock nets have no wiring, first %s" % (len(unrouted_clocks), unrouted_clocks[0]))

    def where(shape):
        return "(%.3f %.3f) (%.3f %.3f)" % tuple(v / dbu for v in shape)

    failures = 0

    # RULE A
    print()
    print("RESERVED TRACKS (%s, every %dth track outside the macros, ending %g um before a macro edge with a pin beside it)"
          % (RESERVED_LAYER, RESERVED_PERIOD, reserved_tracks.CLEARANCE_UM))
    length = tracks.length()
    occupied = tracks.occupied()
    print("  reserved tracks       %d, %.1f um outside the macros" % (len(tracks.positions), length / dbu))
    print("  occupied              %.1f um, %.3f%% of the reserved length" % (occupied / dbu, 100.0 * occupied / length if length else 0.0))
    for kind in ("signal", "clock", "supply", "fill"):
        print("  %-21s %d shapes" % (kind + " metal on them", tracks.hits.get(kind, 0)))
    for kind, name, shape in met4_faults[:args.list]:
        print("    %s %s %s" % (kind, name, where(shape)))
    print("  violations            %d" % len(met4_faults))
    failures += len(met4_faults)

    # RULE B
    trunks = [n for n, role in clocks.items() if role == "trunk"]
    print()
    print("CLOCK TRUNKS (%s only, apart from via stacks within %.1f um of a pin)" % (" and ".join(TRUNK_LAYERS), PIN_REACH_UM))
    print("  clock nets            %d (%d trunk, %d leaf)" % (len(clocks), len(trunks), len(clocks) - len(trunks)))
    print("  trunk shapes off %s  %d on %d nets" % ("/".join(TRUNK_LAYERS), len(trunk_fault_list), len({f[0] for f in trunk_fault_list})))
    for name, layer, shape in trunk_fault_list[:args.list]:
        print("    %s %s %s" % (name, layer, where(shape)))
    print("  leaf shapes above %s  %d" % (SIGNAL_LAYERS[-1], len(leaf_fault_list)))
    for name, layer, shape in leaf_fault_list[:args.list]:
        print("    %s %s %s" % (name, layer, where(shape)))
    print("  violations            %d" % (len(trunk_fault_list) + len(leaf_fault_list)))
    failures += len(trunk_fault_list) + len(leaf_fault_list)

    # RULE C
    count, faults, spare = padding_faults(block, site_width)
    print()
    print("CELL PADDING (one site, %.2f um, beside every scan flop, clock gate and cell with %d or more signal pins)"
          % (site_width / dbu, PADDED_PIN_COUNT))
    print("  padded cells          %d" % count)
    print("  allowed neighbours    %s" % (", ".join("%s %d" % item for item in sorted(spare.items())) or "nothing"))
    for inst, neighbours in faults[:args.list]:
        print("    %s (%s) beside %s" % (inst.getName(), inst.getMaster().getName(), " ".join(n.getName() for n in neighbours)))
    print("  violations            %d" % len(faults))
    failures += len(faults)

    if args.summary:
        with open(args.summary, "w") as out:
            out.write("reserved_tracks %d\nclock_trunks %d\ncell_padding %d\n"
                      % (len(met4_faults), len(trunk_fault_list) + len(leaf_fault_list), len(faults)))

    print()
    for error in errors:
        print("ERROR %s" % error)
    if errors:
        print("YIELD ERROR: %d violations, %d inputs unread" % (failures, len(errors)))
        return 2
    print("%s: %d violations" % ("YIELD FAIL" if failures else "YIELD PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except ReadError as error:
        print("YIELD ERROR: %s" % error)
        status = 2
    sys.exit(status)
