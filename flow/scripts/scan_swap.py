# ============================================================================
# scan_swap.py : plain flops to scan flops of the same Vt
# ============================================================================

import re
import sys

import odb

from flowdb import Stage, fail

stage = Stage(sys.argv[1])
block = stage.block
db = block.getDb()

source_prefix = stage.get("scan_flop_from")
target_prefix = stage.get("scan_flop_to")
pattern = re.compile("^" + re.escape(source_prefix) + r"_(R|L|SL)$")

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    fail("no scan_en port to drive the scan enables")
scan_enable_net = scan_enable.getNet()

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan flop has the plain flop's D, CLK and QN, so its nets move over as
# they are. SE joins scan_en now; SI is joined when the chains are stitched
# after global placement.
swapped = {}
for inst in list(block.getInsts()):
    match = pattern.match(inst.getMaster().getName())
    if not match:
        continue
    vt = match.group(1)
    target = db.findMaster(f"{target_prefix}_{vt}")
    if target is None:
        fail(f"no {target_prefix}_{vt} in the loaded views")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    region = inst.getRegion()
    module = inst.getModule()
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    if module is not None and module != block.getTopModule():
        flop = odb.dbInst_create(block, target, name, False, module)
    else:
        flop = odb.dbInst_create(block, target, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable_net)
    if region is not None:
        region.addInst(flop)
    if status != "NONE" and status != "UNPLACED":
        flop.setLocation(location[0], location[1])
        flop.setPlacementStatus(status)
    swapped[vt] = swapped.get(vt, 0) + 1

# ----------------------------------------------------------------------------
# Every register must now be a scan flop
# ----------------------------------------------------------------------------
others = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(target_prefix) or name.startswith("ICG"):
        continue
    if stage.design.isSequential(master):
        others[name] = others.get(name, 0) + 1
if others:
    fail(f"registers left without scan: {others}")

total = sum(swapped.values())
print(f"Scan swap: {total} flops ({', '.join(f'{vt}VT {n}' for vt, n in sorted(swapped.items()))})")
stage.write(sys.argv[2])
