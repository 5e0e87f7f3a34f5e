# Nets whose wires touch a pin inside a detailed-routing worker that holds
# none of the pin's access points
#
#   openroad -python -exit flow/pin_crossings.py IN.odb OUT.txt [OFFSET]
#
# When the detailed router starts on a database whose nets already have
# wires, its first pass sets up every worker box of 7 x 7 routing cells,
# and in each box it gathers, for each wired net, the pins that the net's
# wire ends or vias touch there. A pin so gathered whose access points all
# lie outside the box stops the router with DRT-1231. That happens where a
# pin's shape crosses a box edge and the router's earlier pass landed a wire
# on the part of the pin beyond its access point: at three flop pins of run
# 22's first pass (a D or SI pin whose Metal1 or Metal2 shape runs 3 to 34
# nm past a box edge). A net so found loses its wires before the route goes
# on, and is routed again from its guides.
#
# The stored access points that this reads are each pin's preferred one; a
# pin may have others in the same box, so the list is a superset of the
# nets that would stop the router (every such net is in it).
#
# Writes one net name a line to OUT.txt, and a summary line to stdout.
import sys
import odb

WORKER_CELLS = 7


def worker_spans(coord, grid, offset):
    """Worker indices whose closed span along one axis holds coord."""
    size = grid * WORKER_CELLS
    base = offset * grid
    k = (coord - base) // size
    spans = {k}
    if (coord - base) % size == 0:
        spans.add(k - 1)
    return spans


def inside(coord, k, grid, offset):
    size = grid * WORKER_CELLS
    base = offset * grid
    return base + k * size <= coord <= base + (k + 1) * size


def pin_boxes(inst, iterm):
    transform = inst.getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            low = odb.Point(shape.xMin(), shape.yMin())
            high = odb.Point(shape.xMax(), shape.yMax())
            transform.apply(low)
            transform.apply(high)
            boxes.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                          max(low.x(), high.x()), max(low.y(), high.y())))
    return boxes


def wire_points(wire):
    """Ends of the wire's segments and its vias, with their layer names."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = set()
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return points
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.add((layer, x, y))
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            points.add((via.getBottomLayer().getName(), x, y))
            layer = via.getTopLayer().getName()
            points.add((layer, x, y))
        elif op == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            points.add((via.getBottomLayer().getName(), x, y))
            layer = via.getTopLayer().getName()
            points.add((layer, x, y))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: openroad -python -exit flow/pin_crossings.py IN.odb OUT.txt [OFFSET]")
    # The worker boxes of the first pass start OFFSET routing cells from the
    # grid's origin (0 unless given; the router's own first pass has 0)
    offsets = [int(sys.argv[3]) if len(sys.argv) == 4 else 0]
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    grid_x = block.getGCellGrid().getGridX()
    grid_y = block.getGCellGrid().getGridY()
    if len(grid_x) < 2 or len(grid_y) < 2:
        sys.exit("pin_crossings: the database has no routing-cell grid")
    gx = grid_x[1] - grid_x[0]
    gy = grid_y[1] - grid_y[0]
    if grid_x[0] != 0 or grid_y[0] != 0:
        sys.exit("pin_crossings: the routing-cell grid does not start at 0")

    wired = 0
    pins = set()
    nets = set()
    unread = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        points = wire_points(wire)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            preferred = iterm.getPrefAccessPoints()
            if not preferred:
                unread += 1
                continue
            transform = inst.getTransform()
            access = []
            for point in preferred:
                x, y = point.getPoint()[:2]
                at = odb.Point(x, y)
                transform.apply(at)
                access.append((at.x(), at.y()))
            boxes = pin_boxes(inst, iterm)
            for layer, x, y in points:
                if not any(b[0] == layer and b[1] <= x <= b[3] and b[2] <= y <= b[4] for b in boxes):
                    continue
                hit = False
                for offset in offsets:
                    for kx in worker_spans(x, gx, offset):
                        for ky in worker_spans(y, gy, offset):
                            if not any(inside(ax, kx, gx, offset) and inside(ay, ky, gy, offset)
                                       for ax, ay in access):
                                hit = True
                if hit:
                    pins.add(inst.getName() + "/" + iterm.getMTerm().getName())
                    nets.add(net.getName())
                    break
    if wired == 0:
        sys.exit("pin_crossings: no net of the database has wires")
    with open(sys.argv[2], "w") as out:
        for name in sorted(nets):
            out.write(name + "\n")
    print("pin_crossings: worker boxes at offset %d; %d wired nets, %d pins touched by a wire in a worker box without "
          "their preferred access point, %d nets to unwire; %d pins without a stored access point"
          % (offsets[0], wired, len(pins), len(nets), unread))


main()
