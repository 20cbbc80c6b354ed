# ============================================================================
# targets.py : utilization, channel and Vt targets of every level
# ============================================================================

import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_MAX = 0.54
CHANNEL_MAX_UM  = 10.0
SLVT_MAX        = 0.35

PARTITIONS      = ("msix_bank", "msix_frontend")
LEVELS          = ("msix_bank", "msix_frontend", "msix_top")
COPIES          = {"msix_bank": 4, "msix_frontend": 1, "msix_top": 1}

if len(sys.argv) < 2:
    print("usage: openroad -python -exit flow/checks/targets.py LEVEL.odb ...")
    sys.exit(2)

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def master_area(master):
    return master.getWidth() * master.getHeight()


# Fill, decap and taps are physical only and never count as cells.
def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller() or master.isEndCap()


def repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def center_inside(rect, box):
    x = (box[0] + box[2]) // 2
    y = (box[1] + box[3]) // 2
    return rect[0] < x < rect[2] and rect[1] < y < rect[3]


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found.group(1)] if found else None


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The level is the block's own name. The synthesized netlist lies beside the
# database, as the flow writes both into the level's build folder.
levels = {}
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        check(False, f"database {path} exists")
        continue
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    name = block.getName()
    if name not in LEVELS or name in levels:
        check(False, f"{path}: block {name} is a level of the design, given once")
        continue
    levels[name] = {"path": path, "db": db, "block": block, "dbu": block.getDbUnitsPerMicron()}
    print(f"read  {name:14s} {path}")
missing = [level for level in LEVELS if level not in levels]
if missing:
    print(f"note  not read, not checked: {' '.join(missing)}")
print()

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# At RTL freeze a partition counts the synthesized cells and its macros over
# the frozen core, as the outline was sized. The final figure also counts
# taps and every cell that the flow added, fill and decap aside. The top's
# core is mostly partitions, so it counts its own cells over its own rows.
instance_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def synthesized_area(level, data):
    netlist = os.path.join(os.path.dirname(data["path"]), "1_synth.v")
    if not os.path.isfile(netlist):
        check(False, f"{level}: synthesized netlist {netlist} exists")
        return None
    cells = macros = 0
    unknown = set()
    with open(netlist) as handle:
        for line in handle:
            found = instance_line.match(line)
            if not found or found.group(1) in keywords:
                continue
            master = data["db"].findMaster(found.group(1))
            if master is None:
                unknown.add(found.group(1))
            elif master.isBlock():
                macros += master_area(master)
            else:
                cells += master_area(master)
    check(not unknown, f"{level}: every cell of {netlist} has a LEF view"
                       + (f": {' '.join(sorted(unknown)[:6])}" if unknown else ""))
    return cells, macros


rows = []
for level, data in levels.items():
    block = data["block"]
    square = data["dbu"] ** 2
    synthesized = synthesized_area(level, data)
    if synthesized is None:
        continue
    synth_cells, synth_macros = synthesized

    final_cells = final_macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            final_macros += master_area(master)
        elif master.getType() != "CORE_SPACER" and not master.isFiller():
            final_cells += master_area(master)

    if level == "msix_top":
        area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
        freeze = synth_cells / area
        final = final_cells / area
        basis = "own cells over own rows"
    else:
        points = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()]
        if len(points) > 1 and points[0] == points[-1]:
            points = points[:-1]
        area = polygon_area(points)
        freeze = (synth_cells + synth_macros) / area
        final = (final_cells + final_macros) / area
        basis = "cells and macros over the core"
    rows.append((level, synth_cells / square, synth_macros / square, area / square, freeze, final, basis))

print("Utilization")
print(f"{'level':14s} {'synth cells':>12s} {'blocks':>12s} {'area':>12s} {'RTL freeze':>11s} {'final':>7s}  basis")
for level, cells, macros, area, freeze, final, basis in rows:
    print(f"{level:14s} {cells:9.1f} um2 {macros:8.1f} um2 {area:8.1f} um2 {100 * freeze:10.1f}% {100 * final:6.1f}%  {basis}")
print()
for level, cells, macros, area, freeze, final, basis in rows:
    if level in PARTITIONS:
        check(freeze <= UTILIZATION_MAX,
              f"{level}: utilization at RTL freeze {100 * freeze:.1f}% within {100 * UTILIZATION_MAX:.0f}%")
print()

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# A channel is the gap between two partitions that face each other with no
# third partition between them. A gap that holds top logic (any cell but
# taps, fill, ties and repeaters) is a region of the top, such as the ring
# column or the strip along the banks. Only the other gaps are plain
# channels, which the limit binds.
if "msix_top" in levels:
    block = levels["msix_top"]["block"]
    dbu = levels["msix_top"]["dbu"]
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    check(len(partitions) == sum(COPIES[level] for level in PARTITIONS),
          f"msix_top: {len(partitions)} partition instances placed")
    check(all(inst.isPlaced() for inst in partitions), "msix_top: every partition instance is placed")

    top_cells = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())
                 and not repeater(inst.getMaster()) and not inst.getMaster().getName().startswith("TIE")]

    channels = []
    for i, first in enumerate(partitions):
        for second in partitions[i + 1:]:
            a, b = corners(first.getBBox()), corners(second.getBBox())
            if min(a[2], b[2]) > max(a[0], b[0]):
                low, high = sorted((a, b), key=lambda box: box[1])
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                width = high[1] - low[3]
            elif min(a[3], b[3]) > max(a[1], b[1]):
                low, high = sorted((a, b), key=lambda box: box[0])
                gap = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                width = high[0] - low[2]
            else:
                continue
            if width < 0:
                check(False, f"msix_top: {first.getName()} overlaps {second.getName()}")
                continue
            if any(overlaps(corners(inst.getBBox()), gap) for inst in partitions if inst not in (first, second)):
                continue
            logic = sum(1 for inst in top_cells if center_inside(gap, corners(inst.getBBox())))
            channels.append((first.getName(), second.getName(), width / dbu, logic))

    print("Channels between partitions")
    print(f"{'from':12s} {'to':12s} {'width':>9s} {'top logic':>10s}  kind")
    for first, second, width, logic in channels:
        kind = "top region" if logic else "plain channel"
        print(f"{first:12s} {second:12s} {width:6.3f} um {logic:10d}  {kind}")
    print()
    check(bool(channels), "msix_top: partitions face each other across at least one channel")
    for first, second, width, logic in channels:
        if not logic:
            check(width <= CHANNEL_MAX_UM,
                  f"msix_top: plain channel {first} to {second} {width:.3f} um, at most {CHANNEL_MAX_UM:.0f}")
    print()

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
# Standard cells only: macros, partitions, fill, decap and taps are left out.
totals = {"cells": 0, "RVT": 0, "LVT": 0, "SLVT": 0}
mix = {}
for level, data in levels.items():
    count = {"cells": 0, "RVT": 0, "LVT": 0, "SLVT": 0}
    unknown = set()
    for inst in data["block"].getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        vt = vt_of(master)
        if vt is None:
            unknown.add(master.getName())
            continue
        count["cells"] += 1
        count[vt] += 1
    check(not unknown, f"{level}: every standard cell has a known Vt"
                       + (f": {' '.join(sorted(unknown)[:6])}" if unknown else ""))
    mix[level] = count
    for key in totals:
        totals[key] += COPIES[level] * count[key]


def share(count):
    return count["SLVT"] / count["cells"] if count["cells"] else 0.0


print()
print("Threshold voltage mix (standard cells)")
print(f"{'level':14s} {'cells':>8s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>8s} {'SLVT share':>11s}")
for level, count in mix.items():
    print(f"{level:14s} {count['cells']:8d} {count['RVT']:8d} {count['LVT']:8d} {count['SLVT']:8d} "
          f"{100 * share(count):10.1f}%")
if missing:
    print(f"{'whole block':14s} not counted, since not every level was read")
else:
    print(f"{'whole block':14s} {totals['cells']:8d} {totals['RVT']:8d} {totals['LVT']:8d} {totals['SLVT']:8d} "
          f"{100 * share(totals):10.1f}%  (banks counted four times)")
print()
for level, count in mix.items():
    check(count["cells"] > 0 and share(count) <= SLVT_MAX,
          f"{level}: SLVT {100 * share(count):.1f}% of {count['cells']} cells, at most {100 * SLVT_MAX:.0f}%")
if not missing:
    check(share(totals) <= SLVT_MAX,
          f"whole block: SLVT {100 * share(totals):.1f}% of {totals['cells']} cells, at most {100 * SLVT_MAX:.0f}%")

print()
if failures:
    print(f"TARGETS FAIL ({len(failures)})")
    sys.exit(1)
print("TARGETS PASS")
