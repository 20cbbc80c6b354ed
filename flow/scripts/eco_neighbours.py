# ============================================================================
# eco_neighbours.py : nets whose wires cross the cells that an ECO changed
# ============================================================================
# openroad -python -exit flow/scripts/eco_neighbours.py DB CELLS OUT MARGIN_UM
#
# A new or moved cell's pins need room on M1 and access from M2, where
# other nets' wires may already run. Those nets are routed again with the
# changed ones. A net is listed when a wire or via shape of it on M1, V1 or
# M2 comes within the margin of a changed cell's box.

import sys

import odb
import openroad

LAYERS = {"M1", "V1", "M2"}


def main(db_path, cells_path, out_path, margin_um):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    margin = int(round(float(margin_um) * block.getDbUnitsPerMicron()))
    names = [line.strip() for line in open(cells_path) if line.strip()]
    boxes = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            continue
        box = inst.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin,
                      box.xMax() + margin, box.yMax() + margin))
    if not boxes:
        open(out_path, "w").close()
        print("eco_neighbours: no changed cell found")
        return
    # Boxes hashed on a coarse grid
    step = 5 * block.getDbUnitsPerMicron()
    grid = {}
    for index, (x1, y1, x2, y2) in enumerate(boxes):
        for gx in range(x1 // step, x2 // step + 1):
            for gy in range(y1 // step, y2 // step + 1):
                grid.setdefault((gx, gy), []).append(index)

    def hits(x1, y1, x2, y2):
        seen = set()
        for gx in range(x1 // step, x2 // step + 1):
            for gy in range(y1 // step, y2 // step + 1):
                for index in grid.get((gx, gy), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    bx1, by1, bx2, by2 = boxes[index]
                    if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                        return True
        return False

    found = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        crossed = False
        while not crossed and paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                layers = set()
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    if via is not None:
                        for via_box in via.getBoxes():
                            layer = via_box.getTechLayer()
                            if layer is not None:
                                layers.add(layer.getName())
                elif shape.layer is not None:
                    layers.add(shape.layer.getName())
                if layers & LAYERS and hits(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                    crossed = True
                    break
        if crossed:
            found.append(net.getName())
    with open(out_path, "w") as stream:
        for name in sorted(found):
            stream.write(name + "\n")
    print(f"eco_neighbours: {len(found)} nets cross {len(boxes)} changed cells within {margin_um} um")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: eco_neighbours.py DB CELLS OUT MARGIN_UM")
    main(*sys.argv[1:])
