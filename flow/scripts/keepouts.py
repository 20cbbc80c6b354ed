# ============================================================================
# keepouts.py : macro halos, channel blockages and the ECO fence
# ============================================================================

import math
import sys

import odb

from flowdb import Stage, fail, plain

stage = Stage(sys.argv[1])
block = stage.block
core = block.getCoreArea()


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def master_pin_side(master):
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                edges["west"] += box.xMin() == 0
                edges["east"] += box.xMax() == master.getWidth()
                edges["south"] += box.yMin() == 0
                edges["north"] += box.yMax() == master.getHeight()
    return max(edges, key=edges.get)


# ----------------------------------------------------------------------------
# Macro halos
# ----------------------------------------------------------------------------
# The halo is set after the rows are cut, so the rows under it remain for the
# hold buffers that the SRAM inputs will need; placement keeps out of it until
# then. An instance halo is a normalized box, so it covers both sides of the
# pin axis. The far side of the bank's SRAMs lies on the core edge.
def add_macro_halos():
    halo = stage.to_dbu(stage.get_float("macro_halo"))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        if master_pin_side(inst.getMaster()) in ("west", "east"):
            odb.dbBox_create(inst, halo, 0, halo, 0)
        else:
            odb.dbBox_create(inst, 0, halo, 0, halo)
        print(f"Halo {stage.to_um(halo):.2f} um on the pin axis of {plain(inst.getName())}")


# ----------------------------------------------------------------------------
# ECO fence for the decide logic
# ----------------------------------------------------------------------------
# The decide unit is fenced at low density in the centre channel at mid-height,
# beside the read-data register that gathers from both SRAM columns, so that
# the next stepping's forwarding change fits without moving other cells.
# Global placement mishandles a fence when any placement blockage exists, so
# the bank has none; its keep-outs are the halos.
def add_eco_fence():
    name = "eco_decide"
    prefix = stage.get("eco_prefix")
    members = [inst for inst in block.getInsts()
               if plain(inst.getName()).startswith((prefix + ".", prefix + "/"))]
    if not members:
        fail(f"no cell name starts with {prefix}")
    member_area = sum(area(inst) for inst in members)
    region_area = member_area / stage.get_float("eco_utilization")
    aspect = stage.get_float("eco_aspect")

    site = stage.to_dbu(stage.get_float("site_width"))
    row = stage.to_dbu(stage.get_float("row_height"))
    halo = stage.to_dbu(stage.get_float("macro_halo"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    west = max(m.getBBox().xMax() for m in macros if m.getBBox().xMin() < core.xCenter()) + halo
    east = min(m.getBBox().xMin() for m in macros if m.getBBox().xMin() >= core.xCenter()) - halo

    width = int(math.ceil(math.sqrt(region_area / aspect) / site)) * site
    height = int(math.ceil(region_area / width / row)) * row
    if width > east - west:
        fail(f"the fence needs {stage.to_um(width):.2f} um, the channel has {stage.to_um(east - west):.2f} um")
    x1 = core.xMin() + ((west + east) // 2 - width // 2 - core.xMin()) // site * site
    y1 = core.yMin() + (core.yCenter() - height // 2 - core.yMin()) // row * row

    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, x1, y1, x1 + width, y1 + height)
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)
    print(f"Fence {name}: {len(members)} cells, {member_area / stage.dbu ** 2:.1f} um2 in "
          f"{stage.to_um(width):.2f} x {stage.to_um(height):.2f} um at "
          f"({stage.to_um(x1):.2f}, {stage.to_um(y1):.2f}), {100 * member_area / (width * height):.1f}% full")


# ----------------------------------------------------------------------------
# Top channels
# ----------------------------------------------------------------------------
# The channels between banks carry buses and take repeaters only, so global
# placement is kept out of them by soft blockages.
def block_top_channels():
    banks = sorted((block.findInst(name) for name in stage.get_list("banks")),
                   key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(banks, banks[1:]):
        if left.getName() == stage.get("ring_column_after"):
            continue
        a, b = left.getBBox(), right.getBBox()
        odb.dbBlockage_create(block, a.xMax(), a.yMin(), b.xMin(), a.yMax()).setSoft()
        print(f"Soft blockage between {left.getName()} and {right.getName()}")


# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# The outline is set from the synthesized netlist after the scan swap: cells,
# taps and macros over the core at utilization_max. The top reports its own
# cells over its own rows.
def report_sizing():
    dbu2 = stage.dbu ** 2
    macros = sum(area(i) for i in block.getInsts() if i.getMaster().isBlock()) / dbu2
    cells = sum(area(i) for i in block.getInsts() if not i.getMaster().isBlock()) / dbu2
    target = stage.get_float("utilization_max")
    if stage.level == "msix_top":
        rows = sum(r.getBBox().dx() * r.getBBox().dy() for r in block.getRows()) / dbu2
        print(f"Sizing: own cells and taps {cells:.1f} um2 over rows {rows:.1f} um2 ({100 * cells / rows:.1f}%)")
        return
    needed = (cells + macros) / target
    height = stage.to_um(core.dy())
    print(f"Sizing: cells and taps {cells:.1f} um2, macros {macros:.1f} um2, core {stage.to_um(core.dx()):.3f} x "
          f"{height:.3f} um ({100 * (cells + macros) / (core.dx() * core.dy() / dbu2):.1f}%); "
          f"{100 * target:.0f}% needs {needed:.0f} um2, {needed / height:.2f} um wide at this height")


report_sizing()
if stage.level == "msix_top":
    block_top_channels()
else:
    add_macro_halos()
if stage.level == "msix_bank":
    add_eco_fence()

stage.write(sys.argv[2])
