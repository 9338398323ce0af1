# ============================================================================
# alter.py  Databases altered to break each manufacturability rule
# ============================================================================
# Executed by scripts/check_yield_rules.py through CHECK_CASE, with its
# levels already read.
import odb

for level in levels:
    block = level["block"]
    tech = block.getDb().getTech()

    # Trunk: a 20 um M2 run on the first clock port's net, away from its pins
    net = block.findBTerm(level["clocks"][0]).getNet()
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    middle_x = (block.getDieArea().xMin() + block.getDieArea().xMax()) // 2
    middle_y = (block.getDieArea().yMin() + block.getDieArea().yMax()) // 2
    encoder.addPoint(middle_x, middle_y)
    encoder.addPoint(middle_x + 20000, middle_y)
    encoder.end()

    # Padding: the right neighbour of the first padded cell moved to abut it
    masters = padded_masters(block)
    row = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and not is_fill(inst.getMaster()):
            row.setdefault(inst.getBBox().yMin(), []).append(inst)
    done = False
    for cells in row.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for index in range(len(cells) - 1):
            if cells[index].getMaster().getName() in masters:
                neighbour = cells[index + 1]
                neighbour.setPlacementStatus("PLACED")
                neighbour.setLocation(cells[index].getBBox().xMax(), neighbour.getLocation()[1])
                done = True
                break
        if done:
            break

    # Reserved track: a VDD strap on the fifth M7 track
    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    x = grid.getGridX()[4] if grid is not None else middle_x
    swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
    half = layer.getWidth() // 2
    odb.dbSBox.create(swire, layer, x - half, middle_y, x + half, middle_y + 10000, "STRIPE")
