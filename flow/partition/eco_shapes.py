# Shapes of a routed wire

import odb


def wire_shapes(wire):
    """Return the wire's shapes as (layer or via, x1, y1, x2, y2, via origin), patches included."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            box = item.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append((via, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               (item.point.getX(), item.point.getY())))
            else:
                shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), None))

    # The path iterator leaves out the router's patches, so take them from the wire's operands
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = [wire.getData(index + offset) for offset in range(4)]
            shapes.append((decoder.getLayer(), x + x1, y + y1, x + x2, y + y2, None))
    return shapes
