"""Where the reserved met4 tracks run, as flow/yield_rules.tcl blocks them.

One track in four of the reserved layer is kept empty outside the macro footprints. A track
that runs into a macro ends at its edge, unless one of the macro's pins on that layer stands
on that edge within the layer's spacing of the track. A wire on the track could not reach
that edge, since it would break spacing with the pin or short to it, so the track ends one
pin clearance before the edge, and the block reaches the pin there with a via to met3 beside
the track. The clearance holds the router's pin-access stub, which runs down from the pin to a
via3 whose met4 landing ends up to 0.9 um beyond the edge (run 47), and the layer's spacing
(0.30 um) to the track's end, with a met3 pitch (0.68 um) to spare: 2 um. At 1 um the stubs
came within spacing of the track's end (51 router faults in run 47).
"""

CLEARANCE_UM = 2.0


def box(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def placed_shape(inst, rect):
    """A master shape in the block's coordinates, for the orientations a macro takes."""
    ox, oy = inst.getOrigin()
    x1, y1, x2, y2 = box(rect)
    orient = inst.getOrient()
    if orient == "R0":
        return ox + x1, oy + y1, ox + x2, oy + y2
    if orient == "MX":
        return ox + x1, oy - y2, ox + x2, oy - y1
    if orient == "MY":
        return ox - x2, oy + y1, ox - x1, oy + y2
    if orient == "R180":
        return ox - x2, oy - y2, ox - x1, oy - y1
    raise ValueError("macro %s has orientation %s" % (inst.getName(), orient))


def edge_pins(block, layer_name):
    """{macro box: [(x1, x2, edge y), ...]}: signal pin shapes on the layer that touch the
    macro's lower or upper edge."""
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        outline = box(inst.getBBox())
        pins = []
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() != layer_name:
                        continue
                    x1, y1, x2, y2 = placed_shape(inst, shape)
                    if y1 == outline[1]:
                        pins.append((x1, x2, outline[1]))
                    if y2 == outline[3]:
                        pins.append((x1, x2, outline[3]))
        found[outline] = pins
    return found


def near_pin(pins, edge, x, half, spacing):
    return any(y == edge and x1 < x + half + spacing and x2 > x - half - spacing for x1, x2, y in pins)


def reserved_spans(block, layer, positions, clearance):
    """[(x, [(low, high), ...]), ...]: the reserved stretches of each track position."""
    half = layer.getWidth() // 2
    spacing = layer.getSpacing()
    die = box(block.getDieArea())
    pins = edge_pins(block, layer.getName())
    result = []
    for x in positions:
        spans = []
        low, below = die[1], None
        for outline in sorted((m for m in pins if m[0] < x + half and m[2] > x - half), key=lambda m: m[1]):
            if outline[1] > low:
                start = low + clearance if below and near_pin(pins[below], below[3], x, half, spacing) else low
                end = outline[1] - clearance if near_pin(pins[outline], outline[1], x, half, spacing) else outline[1]
                if end > start:
                    spans.append((start, end))
            if outline[3] >= low:
                low, below = outline[3], outline
        if low < die[3]:
            start = low + clearance if below and near_pin(pins[below], below[3], x, half, spacing) else low
            spans.append((start, die[3]))
        result.append((x, spans))
    return result
