# ============================================================================
# macros.py : macro placement by data flow
# ============================================================================

import re
import sys


from flowdb import Stage, fail

stage = Stage(sys.argv[1])
block = stage.block
core = block.getCoreArea()


def place(inst, orient, x, y):
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(x - box.xMin(), y - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():40s} {inst.getMaster().getName():18s} {orient:3s} "
          f"({stage.to_um(box.xMin()):8.3f}, {stage.to_um(box.yMin()):8.3f})")


def find_by_master(master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def pair_of(inst, pattern):
    match = re.search(pattern, inst.getName().replace("\\", ""))
    if not match:
        fail(f"{inst.getName()} has no pair index matching {pattern}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Bank: two macro columns, pair q in row q
# ----------------------------------------------------------------------------
def place_bank():
    pattern = stage.get("pair_pattern")
    pairs = int(stage.get("pair_count"))
    gap = stage.to_dbu(stage.get_float("macro_row_gap"))
    track = stage.to_dbu(0.048)
    first_row = -(-core.yMin() // track) * track
    columns = [
        (stage.get("address_master"), "MY", "east"),
        (stage.get("data_master"), "R0", "west"),
    ]
    for master_name, orient, pin_side in columns:
        insts = find_by_master(master_name)
        by_pair = {}
        for inst in insts:
            by_pair.setdefault(pair_of(inst, pattern), []).append(inst)
        if sorted(by_pair) != list(range(pairs)) or any(len(v) != 1 for v in by_pair.values()):
            fail(f"expected one {master_name} for each pair 0..{pairs - 1}, found "
                 f"{sorted((k, len(v)) for k, v in by_pair.items())}")
        for pair in range(pairs):
            inst = by_pair[pair][0]
            height = inst.getMaster().getHeight()
            width = inst.getMaster().getWidth()
            y = first_row + pair * (height + gap)
            x = core.xMin() if pin_side == "east" else core.xMax() - width
            place(inst, orient, x, y)
        top = first_row + pairs * height + (pairs - 1) * gap
        if top > core.yMax():
            fail(f"{master_name} column ends at {stage.to_um(top)} um, above the core")


# ----------------------------------------------------------------------------
# Front end: the control word file at the north edge
# ----------------------------------------------------------------------------
def place_frontend():
    master_name = stage.get("control_master")
    edge, fraction = stage.get_list("control_anchor")
    orient = stage.get("control_orient")
    insts = find_by_master(master_name)
    if len(insts) != 1:
        fail(f"expected one {master_name}, found {len(insts)}")
    inst = insts[0]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    pin_x = core.xMin() + int(float(fraction) * core.dx())
    x = pin_x if orient == "R0" else pin_x - width
    # Rows of 48 nm keep the macro's M4 pins on the M4 tracks.
    y = (core.yMax() - height) // stage.to_dbu(0.048) * stage.to_dbu(0.048)
    if edge != "north":
        fail(f"control_anchor edge {edge} is not handled")
    place(inst, orient, x, y)


# ----------------------------------------------------------------------------
# Top: the floorplan step placed the partitions
# ----------------------------------------------------------------------------
def check_top():
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and not inst.isFixed():
            fail(f"partition {inst.getName()} is not placed")


if stage.level == "msix_bank":
    place_bank()
elif stage.level == "msix_frontend":
    place_frontend()
else:
    check_top()

stage.write(sys.argv[2])
