# ============================================================================
# bad_copy.py : a database copy that misses one target
# ============================================================================

import os
import re
import sys

import odb

if len(sys.argv) != 4 or sys.argv[1] not in ("core", "slvt", "channel"):
    print("usage: openroad -python -exit bad_copy.py core|slvt|channel IN.odb OUT_DIR")
    sys.exit(2)
case, source, out_dir = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
if case == "core":
    # The core loses a quarter of its height, so the synthesized cells and
    # macros fill about a third more of it.
    core = block.getCoreArea()
    height = core.yMax() - core.yMin()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height * 3 // 4))
    print(f"core cut to {(core.xMax() - core.xMin()) / dbu:.3f} x {height * 3 // 4 / dbu:.3f} um")

elif case == "slvt":
    # Two cells in five move to their SLVT twin.
    swapped = total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        total += 1
        twin = db.findMaster(re.sub(r"_(R|L)$", "_SL", master.getName()))
        if total % 5 < 2 and twin is not None and twin != master and inst.swapMaster(twin):
            swapped += 1
    print(f"{swapped} of {total} cells moved to SLVT")

else:
    # The last bank moves 6 um east, which widens the plain channel to its
    # west beyond 10 um.
    bank = block.findInst("u_bank3")
    if bank is None:
        print("no u_bank3 in the database")
        sys.exit(1)
    x, y = bank.getLocation()
    bank.setPlacementStatus("PLACED")
    bank.setLocation(x + 6 * dbu, y)
    print(f"u_bank3 moved from {x / dbu:.3f} to {(x + 6 * dbu) / dbu:.3f} um")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
# The synthesized netlist goes along, since the targets read it beside the
# database.
os.makedirs(out_dir, exist_ok=True)
netlist = os.path.join(os.path.dirname(os.path.abspath(source)), "1_synth.v")
link = os.path.join(out_dir, "1_synth.v")
if os.path.lexists(link):
    os.remove(link)
os.symlink(netlist, link)
odb.write_db(db, os.path.join(out_dir, os.path.basename(source)))
