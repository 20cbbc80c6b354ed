# ============================================================================
# top_ir.py : static drop of the top's own share of the supply grid
# ============================================================================
#
# Usage: openroad -python -exit flow/checks/top_ir.py TOP.odb BANK.odb FRONTEND.odb
#          --bank-mw P --frontend-mw P --top-mw P [--volts V] [--limit PCT]
#
# The specification shares the static IR-drop limit between the levels: the
# top's 1.5% runs from its supply pins (the M7 straps) down to the V5 vias
# where its M6 straps cross a partition's M5 straps, and each partition's
# share starts at those vias. This check solves that share. The M7 straps
# are the sources, as in the sign-off command. Each M6 strap is a chain of
# resistors between its crossings: V6 via arrays to the M7 straps, V5 via
# arrays to a partition's M5 straps, which draw the partition's current in
# equal parts, and V5 via arrays to the top's own M5 straps, which draw the
# top's own current in equal parts. Resistances are the technology LEF's.
# The check fails on a drop over the limit, and on any missing strap, via or
# figure.

import re
import sys

import odb


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
args = sys.argv[1:]
paths = [a for a in args if not a.startswith("--") and not re.match(r"^[0-9.]+$", a)]
options = {}
for i, a in enumerate(args):
    if a.startswith("--"):
        if i + 1 >= len(args):
            fail(f"{a} needs a value")
        options[a[2:]] = args[i + 1]
if len(paths) != 3:
    fail("expected the top's, a bank's and the front end's databases")
try:
    power_mw = {"msix_bank": float(options["bank-mw"]), "msix_frontend": float(options["frontend-mw"])}
    top_mw = float(options["top-mw"])
    volts = float(options.get("volts", "0.7"))
    limit = float(options.get("limit", "1.5"))
except (KeyError, ValueError) as error:
    fail(f"missing or unreadable figure: {error}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        fail(f"no design in {path}")
    return db


top_db = load(paths[0])
top = top_db.getChip().getBlock()
parts = {"msix_bank": load(paths[1]).getChip().getBlock(),
         "msix_frontend": load(paths[2]).getChip().getBlock()}
tech = top_db.getTech()
dbu = top.getDbUnitsPerMicron()


def ohms_per_square(name):
    value = tech.findLayer(name).getResistance()
    if not value or value <= 0:
        fail(f"layer {name} has no resistance in the technology LEF")
    return value


R_M6 = ohms_per_square("M6")
R_V5 = ohms_per_square("V5")
R_V6 = ohms_per_square("V6")


# ----------------------------------------------------------------------------
# Straps and vias
# ----------------------------------------------------------------------------
def straps(block, net_name, layer_name):
    vertical, horizontal = [], []
    net = block.findNet(net_name)
    if net is None:
        return vertical, horizontal
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer_name:
                continue
            if shape.getDY() > shape.getDX():
                vertical.append(((shape.xMin() + shape.xMax()) // 2, shape.yMin(), shape.yMax()))
            else:
                horizontal.append(((shape.yMin() + shape.yMax()) // 2, shape.xMin(), shape.xMax(),
                                   shape.getDY()))
    return sorted(vertical), sorted(horizontal)


def via_cuts(net_name, cut_layer):
    """Via arrays of one cut layer: (box, number of cuts)"""
    found = []
    for swire in top.findNet(net_name).getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            cuts = [b for b in via.getBoxes()
                    if b.getTechLayer() is not None and b.getTechLayer().getName() == cut_layer]
            if cuts:
                found.append(((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), len(cuts)))
    return found


def cuts_at(vias, x, y):
    for (x1, y1, x2, y2), count in vias:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return count
    return 0


# ----------------------------------------------------------------------------
# One net
# ----------------------------------------------------------------------------
def solve(net_name):
    m7 = straps(top, net_name, "M7")[0]
    m6 = straps(top, net_name, "M6")[1]
    top_m5 = straps(top, net_name, "M5")[0]
    if not m7 or not m6:
        fail(f"{net_name}: no M7 or M6 straps in the top")
    v5 = via_cuts(net_name, "V5")
    v6 = via_cuts(net_name, "V6")

    # Partition crossings and their currents
    partitions = []
    for inst in top.getInsts():
        master = inst.getMaster().getName()
        if master not in parts:
            continue
        ox, oy = inst.getLocation()
        box = inst.getBBox()
        columns = [x + ox for x, _, _ in straps(parts[master], net_name, "M5")[0]]
        if not columns:
            fail(f"{net_name}: {master} has no M5 straps")
        points = [(x, y) for y, x1, x2, _ in m6 if box.yMin() <= y <= box.yMax()
                  for x in columns if x1 <= x <= x2 and box.xMin() <= x <= box.xMax()]
        if not points:
            fail(f"{net_name}: no M6 strap crosses {inst.getName()}")
        partitions.append((inst, box, points, power_mw[master] / 1000.0 / volts / len(points)))

    def inside_partition(x, y):
        return any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for _, b, _, _ in partitions)

    own = [(x, y) for y, x1, x2, _ in m6 for x, ya, yb in top_m5
           if x1 <= x <= x2 and ya <= y <= yb and not inside_partition(x, y)]
    own_current = top_mw / 1000.0 / volts / len(own) if own else 0.0

    worst = (0.0, None)
    missing = 0
    for y, x1, x2, width in m6:
        # nodes: x -> [conductance to the source, current drawn, via resistance of the load]
        nodes = {}
        for x, ya, yb in m7:
            if x1 <= x <= x2 and ya <= y <= yb:
                cuts = cuts_at(v6, x, y)
                if cuts == 0:
                    missing += 1
                    continue
                nodes.setdefault(x, [0.0, []])[0] += cuts / R_V6
        for _, _, points, current in partitions:
            for x, py in points:
                if py == y:
                    cuts = cuts_at(v5, x, y)
                    if cuts == 0:
                        missing += 1
                        continue
                    nodes.setdefault(x, [0.0, []])[1].append((current, R_V5 / cuts))
        for x, py in own:
            if py == y:
                cuts = cuts_at(v5, x, y)
                if cuts:
                    nodes.setdefault(x, [0.0, []])[1].append((own_current, R_V5 / cuts))
        xs = sorted(nodes)
        if not any(nodes[x][0] > 0 for x in xs):
            if any(nodes[x][1] for x in xs):
                fail(f"{net_name}: the M6 strap at y = {y / dbu:.3f} um draws current and reaches no M7 strap")
            continue
        # Tridiagonal system G v = i for the drops v below the supply
        n = len(xs)
        lower, diag, upper, rhs = [0.0] * n, [0.0] * n, [0.0] * n, [0.0] * n
        for k, x in enumerate(xs):
            diag[k] += nodes[x][0]
            rhs[k] += sum(current for current, _ in nodes[x][1])
            if k + 1 < n:
                g = 1.0 / (R_M6 * (xs[k + 1] - x) / width)
                diag[k] += g
                diag[k + 1] += g
                upper[k] -= g
                lower[k + 1] -= g
        for k in range(1, n):
            factor = lower[k] / diag[k - 1]
            diag[k] -= factor * upper[k - 1]
            rhs[k] -= factor * rhs[k - 1]
        drop = [0.0] * n
        drop[-1] = rhs[-1] / diag[-1]
        for k in range(n - 2, -1, -1):
            drop[k] = (rhs[k] - upper[k] * drop[k + 1]) / diag[k]
        for k, x in enumerate(xs):
            for current, resistance in nodes[x][1]:
                total = drop[k] + current * resistance
                if total > worst[0]:
                    worst = (total, (x / dbu, y / dbu))
    if missing:
        fail(f"{net_name}: {missing} strap crossings without a via")
    return worst, len(own), sum(len(p) for _, _, p, _ in partitions)


status = 0
print(f"Top share of the static IR drop (limit {limit}% of {volts} V); "
      f"partitions {power_mw} mW, top's own cells {top_mw} mW")
for net_name in ("VDD", "VSS"):
    (drop, where), own_points, part_points = solve(net_name)
    percent = 100.0 * drop / volts
    verdict = "PASS" if percent <= limit else "FAIL"
    if verdict == "FAIL":
        status = 1
    location = f"at ({where[0]:.3f}, {where[1]:.3f}) um" if where else ""
    print(f"{verdict}  {net_name}: {percent:.3f}% ({1000 * drop:.2f} mV) {location}; "
          f"{part_points} partition feed points, {own_points} of the top's own")
sys.exit(status)
