# ============================================================================
# check_yield_rules.py  Manufacturability rules on both levels' databases
# ============================================================================
# Run by openroad -python. PARTITION_DB and TRACKER_DB name the databases.
# CHECK_CASE names a Python file that alters them first, which is how the
# check is shown failing on a bad input.
import os
import sys

import odb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def verdict():
    if failures:
        print(f"YIELD RULES FAIL ({len(failures)})")
        sys.exit(1)
    print("YIELD RULES PASS")
    sys.exit(0)


def open_block(path):
    if not path or not os.path.exists(path):
        fail(f"missing database {path}")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
        return None
    return chip.getBlock()


# ============================================================================
# Levels
# ============================================================================
PADDING_SITES = 1
SIGNAL_PINS = 6

levels = [
    {"name": "xpm_partition", "env": "PARTITION_DB", "clocks": ["dsp_clk"],
     "trunk_layers": ["M5", "M6"]},
    {"name": "xpm_tracker", "env": "TRACKER_DB", "clocks": ["dsp_clk", "hclk"],
     "trunk_layers": ["M6", "M7"]},
]
# A missing level fails, and the other is still reported.
for level in levels:
    level["block"] = open_block(os.environ.get(level["env"], ""))
levels = [level for level in levels if level["block"] is not None]
if not levels:
    verdict()
for level in levels:
    print(f"yield_rules: {level['name']} {os.environ[level['env']]}")

def rule(level, label, met, counts):
    state = "MET" if met else "NOT MET"
    print(f"RULE {level} {label}: {counts} {state}")
    if not met:
        fail(f"{level}: {label} not met")


# ============================================================================
# Clock trunks
# ============================================================================
def is_tree_cell(master):
    name = master.getName()
    return name.startswith(("BUF", "INV", "ICG", "CKINV", "HB"))


def tree_nets(block, clocks):
    """Nets reached from the clock ports through buffers, inverters and gates."""
    found = {}
    pending = []
    for clock in clocks:
        port = block.findBTerm(clock)
        if port is None or port.getNet() is None:
            fail(f"{block.getName()}: no net on clock port {clock}")
            continue
        pending.append(port.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        drives_tree = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not is_tree_cell(inst.getMaster()):
                continue
            if iterm.getMTerm().getName() in ("SE", "ENA"):
                continue
            # The tree builder's dummy loads, inverters with their output
            # open, are no stage of the tree: a net that feeds registers
            # and dummy loads alone is a leaf.
            outputs = [output.getNet() for output in inst.getITerms()
                       if output.isOutputSignal() and output.getNet() is not None]
            if not outputs:
                continue
            drives_tree = True
            pending.extend(outputs)
        found[net.getName()] = (net, drives_tree)
    return found


class WireShape:
    # The iterator reuses its shape, so each one is copied as it is read.
    # A via keeps its pads, the metal that it puts on each layer.
    def __init__(self, shape, point):
        self.via = shape.isVia()
        self.layer = shape.getTechLayer()
        self.tech_via = shape.getTechVia() if self.via else None
        self.box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        self.pads = []
        if self.via:
            via = self.tech_via or shape.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    self.pads.append((layer, box.xMin() + point.x(), box.yMin() + point.y(),
                                      box.xMax() + point.x(), box.yMax() + point.y()))

    def isVia(self):
        return self.via

    def getTechLayer(self):
        return self.layer

    def getTechVia(self):
        return self.tech_via

    def getBox(self):
        return self.box

    def getDX(self):
        return self.box.dx()

    def getDY(self):
        return self.box.dy()

    def xMin(self):
        return self.box.xMin()

    def yMin(self):
        return self.box.yMin()

    def xMax(self):
        return self.box.xMax()

    def yMax(self):
        return self.box.yMax()


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            shapes.append(WireShape(shape.shape, shape.point))
    return shapes


# A via stack into a cell pin is not trunk wire, and any planar wire on
# another layer is. The stack's metal on a layer between its vias is the
# vias' pads, each lengthened along the layer to the layer's minimum area.
# A planar shape there that these pads or a clock port's own pin shapes
# cover is part of the stack, and any other counts off the trunk layers at
# its full length.
def landing(layer, dbu, x0, y0, x1, y1):
    width = min(x1 - x0, y1 - y0)
    length = max(x1 - x0, y1 - y0)
    area = layer.getArea() * dbu * dbu
    extra = max(0, int(area / width) - length) // 2 + 1 if width > 0 else 0
    if layer.getDirection() == "HORIZONTAL":
        return (x0 - extra, y0, x1 + extra, y1)
    return (x0, y0 - extra, x1, y1 + extra)


def covered(box, pads):
    horizontal = box.dx() >= box.dy()
    low, high = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
    spans = []
    for x0, y0, x1, y1 in pads:
        if horizontal and y0 <= box.yMin() and y1 >= box.yMax() and x1 >= low and x0 <= high:
            spans.append((x0, x1))
        elif not horizontal and x0 <= box.xMin() and x1 >= box.xMax() and y1 >= low and y0 <= high:
            spans.append((y0, y1))
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def check_trunks(level):
    block = level["block"]
    dbu = block.getDbUnitsPerMicron()
    allowed = set(level["trunk_layers"])
    nets = tree_nets(block, level["clocks"])
    trunks = [net for net, drives_tree in nets.values() if drives_tree]
    on_trunk = 0
    stacks = 0
    off_trunk = 0
    unrouted = []
    for net in trunks:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        shapes = wire_shapes(wire)
        pads = {}
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pads.setdefault(box.getTechLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for shape in shapes:
            for layer, x0, y0, x1, y1 in shape.pads:
                if layer.getName() not in allowed:
                    pads.setdefault(layer.getName(), []).append(landing(layer, dbu, x0, y0, x1, y1))
        for shape in shapes:
            if shape.isVia():
                continue
            length = max(shape.getDX(), shape.getDY())
            layer = shape.getTechLayer().getName()
            if layer in allowed:
                on_trunk += length
            elif covered(shape.getBox(), pads.get(layer, [])):
                stacks += length
            else:
                off_trunk += length
                if off_trunk == length:
                    print(f"  first wire off the trunk layers: {net.getName()} on {layer} at "
                          f"({shape.xMin() / dbu:.3f}, {shape.yMin() / dbu:.3f}), {length / dbu:.3f} um")
    name = level["name"]
    print(f"FIGURE {name}_trunk_nets {len(trunks)}")
    print(f"FIGURE {name}_trunk_unrouted_nets {len(unrouted)}")
    print(f"FIGURE {name}_trunk_on_layers_um {on_trunk / dbu:.1f}")
    print(f"FIGURE {name}_trunk_via_stack_um {stacks / dbu:.1f}")
    print(f"FIGURE {name}_trunk_off_layers_um {off_trunk / dbu:.1f}")
    if unrouted:
        print(f"  unrouted trunk nets, for example {', '.join(sorted(unrouted)[:4])}")
    if trunks and not unrouted and on_trunk + stacks + off_trunk == 0:
        print("  FAIL no wire was read on the routed trunk nets")
    met = bool(trunks) and not unrouted and off_trunk == 0 and on_trunk > 0
    rule(name, f"clock trunks on {'-'.join(level['trunk_layers'])}",
         met, f"{len(trunks)} trunk nets, {len(unrouted)} unrouted, "
         f"{off_trunk / dbu:.1f} um off the layers, {stacks / dbu:.1f} um in via stacks")


# ============================================================================
# Padding
# ============================================================================
def padded_masters(block):
    masters = set()
    for library in block.getDb().getLibs():
        for master in library.getMasters():
            if master.isBlock() or master.getType() != "CORE":
                continue
            signals = [term for term in master.getMTerms()
                       if term.getSigType() not in ("POWER", "GROUND")]
            if len(signals) >= SIGNAL_PINS:
                masters.add(master.getName())
    return masters


def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER"


def check_padding(level):
    block = level["block"]
    name = level["name"]
    site = None
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    if site is None:
        fail(f"{name}: no rows")
        return
    gap = PADDING_SITES * site
    masters = padded_masters(block)

    rows = {}
    wide = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        entry = (box.xMin(), box.xMax(), inst)
        if master.isBlock():
            wide.append((box.yMin(), box.yMax(), entry))
        else:
            rows.setdefault(box.yMin(), []).append(entry)
    for cells in rows.values():
        cells.sort(key=lambda entry: entry[0])

    checked = 0
    left_short = 0
    right_short = 0
    example = None
    for y, cells in rows.items():
        blocks = [entry for y0, y1, entry in wide if y0 < y + 1 and y1 > y]
        for index, (x0, x1, inst) in enumerate(cells):
            if inst.getMaster().getName() not in masters:
                continue
            checked += 1
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            for bx0, bx1, _ in blocks:
                if bx1 <= x0 and (left is None or bx1 > left):
                    left = bx1
                if bx0 >= x1 and (right is None or bx0 < right):
                    right = bx0
            if left is not None and x0 - left < gap:
                left_short += 1
                example = example or inst.getName()
            if right is not None and right - x1 < gap:
                right_short += 1
                example = example or inst.getName()
    print(f"FIGURE {name}_padded_masters {len(masters)}")
    print(f"FIGURE {name}_padded_instances {checked}")
    print(f"FIGURE {name}_padding_short_left {left_short}")
    print(f"FIGURE {name}_padding_short_right {right_short}")
    if example:
        print(f"  first instance without its padding: {example}")
    met = bool(masters) and checked > 0 and left_short == 0 and right_short == 0
    rule(name, "one site of padding beside cells with six or more signal pins",
         met, f"{len(masters)} masters, {checked} instances, "
         f"{left_short} short on the left, {right_short} on the right")


# ============================================================================
# Reserved M7 tracks
# ============================================================================
# In a partition no shape may use M7 at all, since its routing ends on M6
# and the top's reserved tracks run over it.
def extent(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def m7_shapes(block, layer):
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via is None:
                        fail(f"via of {net.getName()} with no definition")
                    elif layer in (via.getTopLayer(), via.getBottomLayer()):
                        found.append(("signal via", net.getName(), extent(shape)))
                elif shape.getTechLayer() == layer:
                    found.append(("signal", net.getName(), extent(shape)))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    # The grid's via arrays are generated vias of the block,
                    # not vias of the technology.
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None:
                        fail(f"supply via of {net.getName()} with no definition")
                    elif layer in (via.getTopLayer(), via.getBottomLayer()):
                        found.append(("supply via", net.getName(), extent(box)))
                elif box.getTechLayer() == layer:
                    found.append(("supply", net.getName(), extent(box)))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    found.append(("pin", bterm.getName(), extent(box)))
    return found


def check_tracks(level):
    block = level["block"]
    name = level["name"]
    dbu = block.getDbUnitsPerMicron()
    layer = block.getDb().getTech().findLayer("M7")
    shapes = m7_shapes(block, layer)
    if name == "xpm_partition":
        print(f"FIGURE {name}_m7_shapes {len(shapes)}")
        for kind, owner, box in shapes[:3]:
            print(f"  {kind} of {owner} on M7 at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})")
        rule(name, "no M7 shape under the reserved tracks", not shapes, f"{len(shapes)} M7 shapes")
        return

    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"{name}: no M7 track grid")
        return
    tracks = grid.getGridX()
    reserved = tracks[::4]
    half = layer.getWidth() // 2
    hits = []
    for kind, owner, box in shapes:
        for x in reserved:
            if box[0] < x + half and box[2] > x - half:
                hits.append((kind, owner, box, x))
                break
    print(f"FIGURE {name}_m7_tracks {len(tracks)}")
    print(f"FIGURE {name}_m7_reserved_tracks {len(reserved)}")
    print(f"FIGURE {name}_m7_shapes {len(shapes)}")
    print(f"FIGURE {name}_m7_shapes_on_reserved {len(hits)}")
    for kind, owner, box, x in hits[:3]:
        print(f"  {kind} of {owner} on the reserved track at x {x / dbu:.3f}")
    met = bool(reserved) and not hits
    rule(name, "every fourth M7 track free", met,
         f"{len(reserved)} of {len(tracks)} tracks reserved, {len(shapes)} M7 shapes, "
         f"{len(hits)} on reserved tracks")


if os.environ.get("CHECK_CASE"):
    print(f"yield_rules: altered by {os.environ['CHECK_CASE']}")
    exec(open(os.environ["CHECK_CASE"]).read())

for level in levels:
    check_trunks(level)
    check_padding(level)
    check_tracks(level)
verdict()
