import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import yield_report
from yield_report import box, signal_pins


def add_segment(net, layer, x1, y1, x2, y2):
    encoder = odb.dbWireEncoder()
    wire = net.getWire()
    if wire is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x1, y1)
    encoder.addPoint(x2, y2)
    encoder.end()


# RESERVED TRACK
# A 10 um met4 segment on a signal net, on the reserved track nearest the middle of the die
# that has room outside the macros
def plant_track(block, macros, dbu):
    tracks = yield_report.ReservedTracks(block, macros)
    layer = block.getTech().findLayer(yield_report.RESERVED_LAYER)
    length = 10 * dbu
    middle = block.getDieArea().xCenter()
    for x, spans in sorted(zip(tracks.positions, tracks.free), key=lambda track: abs(track[0] - middle)):
        for low, top in spans:
            if top - low > 2 * length:
                break
        else:
            continue
        break
    else:
        raise SystemExit("no reserved track with room")
    clocks = yield_report.clock_nets(block)
    for net in block.getNets():
        if net.getSigType() == "SIGNAL" and net.getId() not in clocks and net.getWire() is not None:
            y = (low + top) // 2
            add_segment(net, layer, x, y, x, y + length)
            print("reserved track: met4 on %s at x %.3f, y %.3f to %.3f" % (net.getName(), x / dbu, y / dbu, (y + length) / dbu))
            return
    raise SystemExit("no routed signal net")


# CLOCK TRUNK
# A 4 um met2 segment on a trunk, at the middle of its longest met3 or met4 segment
def plant_trunk(block, dbu):
    clocks = yield_report.clock_nets(block)
    reach = round(yield_report.PIN_REACH_UM * dbu)
    layer = block.getTech().findLayer("met2")
    half = 2 * dbu
    for net in block.getNets():
        if clocks.get(net.getId()) != "trunk" or net.getWire() is None:
            continue
        shapes = [s for s in yield_report.wire_shapes(net.getWire()) if s[0] in yield_report.TRUNK_LAYERS and not s[2]]
        if not shapes:
            continue
        x1, y1, x2, y2 = max(shapes, key=lambda s: (s[1][2] - s[1][0]) + (s[1][3] - s[1][1]))[1]
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        segment = (x - 70, y - half, x + 70, y + half)
        if yield_report.inside(segment, yield_report.pin_windows(net, reach)):
            continue
        add_segment(net, layer, x, y - half, x, y + half)
        print("clock trunk: met2 on %s at x %.3f, y %.3f to %.3f" % (net.getName(), x / dbu, (y - half) / dbu, (y + half) / dbu))
        return
    raise SystemExit("no routed clock trunk")


# CELL PADDING
# The second of two padded cells that are neighbours in a row is moved against the first.
# Fill, taps and decaps under its new place are removed.
def plant_padding(block, site_width):
    rows = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for y in sorted(rows):
        cells = sorted(rows[y], key=lambda i: i.getBBox().xMin())
        logic = [i for i in cells if signal_pins(i.getMaster())]
        for left, right in zip(logic, logic[1:]):
            if not (yield_report.padded(left.getMaster()) and yield_report.padded(right.getMaster())):
                continue
            gap = right.getBBox().xMin() - left.getBBox().xMax()
            if gap < site_width or right.isFixed():
                continue
            x = left.getBBox().xMax()
            right.setLocation(x, y)
            moved = box(right.getBBox())
            for other in cells:
                if other is right or signal_pins(other.getMaster()):
                    continue
                ox1, _, ox2, _ = box(other.getBBox())
                if ox1 < moved[2] and ox2 > moved[0]:
                    odb.dbInst_destroy(other)
            print("cell padding: %s moved against %s, gap %d sites to 0" % (right.getName(), left.getName(), gap // site_width))
            return
    raise SystemExit("no pair of padded neighbours")


# DELAYED PORT REGISTER
# The clock pin of a port register (named, or the nearest register behind an input port)
# moves to a net behind a chain of delay cells, placed on the register.
def register_behind(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit("no port %s" % port)
    register = None
    queue = [bterm.getNet()]
    seen = set()
    while queue and register is None:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            if any(m.getSigType() == "CLOCK" for m in inst.getMaster().getMTerms()):
                register = inst
                break
            queue += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
    if register is None:
        raise SystemExit("no register behind %s" % port)
    return register


def plant_clock_delay(block, register, stages, delay_master):
    master = block.getDb().findMaster(delay_master)
    if master is None:
        raise SystemExit("no master %s" % delay_master)
    clock_pin = [t for t in register.getITerms() if t.getMTerm().getSigType() == "CLOCK"][0]
    net = clock_pin.getNet()
    supplies = {n.getSigType(): n for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")}
    x, y = register.getLocation()
    clock_pin.disconnect()
    for stage in range(stages):
        inst = odb.dbInst_create(block, master, "planted_delay_%d" % stage)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
            elif iterm.isInputSignal():
                iterm.connect(net)
        net = odb.dbNet_create(block, "planted_delay_net_%d" % stage)
        [t for t in inst.getITerms() if t.isOutputSignal()][0].connect(net)
    clock_pin.connect(net)
    print("port register: %s clocked through %d x %s" % (clock_pin.getName(), stages, delay_master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-delay", metavar="PORT", help="delay the clock of the register behind PORT instead")
    parser.add_argument("--clock-delay-register", metavar="INSTANCE", help="delay the clock of this register instead")
    parser.add_argument("--stages", type=int, default=4)
    parser.add_argument("--delay-master", default="sky130_fd_sc_hd__clkdlybuf4s50_1")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if args.clock_delay or args.clock_delay_register:
        if args.clock_delay_register:
            register = block.findInst(args.clock_delay_register)
            if register is None:
                raise SystemExit("no instance %s" % args.clock_delay_register)
        else:
            register = register_behind(block, args.clock_delay)
        plant_clock_delay(block, register, args.stages, args.delay_master)
    else:
        macros = [box(i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
        plant_track(block, macros, dbu)
        plant_trunk(block, dbu)
        plant_padding(block, block.getRows()[0].getSite().getWidth())
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
