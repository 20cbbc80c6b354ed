# ============================================================================
# check_floorplan.py : placed database against floorplan and scan targets
# ============================================================================

import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts"))

from flowdb import Stage, die_edges, plain, select_ports, split_tcl_list  # noqa: E402

if len(sys.argv) != 2:
    print("usage: LEVEL=<level> BUILD_DIR=build openroad -python -exit flow/check_floorplan.py <placed.odb>")
    sys.exit(2)
if not os.path.isfile(sys.argv[1]):
    print(f"FAIL  no database {sys.argv[1]}")
    sys.exit(1)

stage = Stage(sys.argv[1])
block = stage.block
tech = block.getDb().getTech()
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return stage.to_um(value)


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# A partition counts cells, taps and macros over its core. The top's core is
# mostly partitions, so it counts its own cells over its own rows, and its
# plain channels between partitions are held to the specification's 10 um.
if stage.level == "msix_top":
    row_area = sum(r.getBBox().dx() * r.getBBox().dy() for r in block.getRows())
    own = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
              for inst in block.getInsts() if not inst.getMaster().isBlock())
    target = stage.get_float("utilization_max")
    check(own / row_area <= target,
          f"utilization {100 * own / row_area:.1f}% (own cells and taps over own rows) within {100 * target:.0f}%")
    banks = sorted((block.findInst(n) for n in stage.get_list("banks")), key=lambda i: i.getBBox().xMin())
    for left, right in zip(banks, banks[1:]):
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        check(gap <= stage.to_dbu(10.0) + 1,
              f"channel between {left.getName()} and {right.getName()} {um(gap):.2f} um, at most 10")
else:
    core_points = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()]
    if len(core_points) > 1 and core_points[0] == core_points[-1]:
        core_points = core_points[:-1]
    core_area = polygon_area(core_points)
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    target = stage.get_float("utilization_max")
    check(used / core_area <= target,
          f"utilization {100 * used / core_area:.1f}% (cells, taps and macros over the core) within {100 * target:.0f}%")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(bool(macros), f"{len(macros)} macros placed")
grid = tech.getManufacturingGrid() or 1
for inst in macros:
    box = inst.getBBox()
    name = plain(inst.getName())
    inside = die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()
    check(inst.isFixed() and inside and box.xMin() % grid == 0 and box.yMin() % grid == 0,
          f"{name} fixed inside the die on the manufacturing grid")
for i, first in enumerate(macros):
    for second in macros[i + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            check(False, f"{plain(first.getName())} overlaps {plain(second.getName())}")


def pin_facing(inst):
    master = inst.getMaster()
    count = {"west": 0, "east": 0, "south": 0, "north": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                count["west"] += shape.xMin() == 0
                count["east"] += shape.xMax() == master.getWidth()
                count["south"] += shape.yMin() == 0
                count["north"] += shape.yMax() == master.getHeight()
    side = max(count, key=count.get)
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        side = {"west": "east", "east": "west"}.get(side, side)
    if orient in ("MX", "R180"):
        side = {"south": "north", "north": "south"}.get(side, side)
    return side


facing = split_tcl_list(stage.tcl("if {[info exists macro_facing]} {set macro_facing}"))
for master_name, side in zip(facing[0::2], facing[1::2]):
    insts = [inst for inst in macros if inst.getMaster().getName() == master_name]
    check(bool(insts), f"{master_name} present")
    for inst in insts:
        actual = pin_facing(inst)
        check(actual == side, f"{plain(inst.getName())} ({inst.getOrient()}) has its pins facing {actual}, "
                              f"required {side}")

# Halos on the pin axis of every SRAM; at the top, soft blockages over the
# channels between banks.
if stage.level == "msix_top":
    banks = sorted((block.findInst(n) for n in stage.get_list("banks")), key=lambda i: i.getBBox().xMin())
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    for left, right in zip(banks, banks[1:]):
        if left.getName() == stage.get("ring_column_after"):
            continue
        a, b = left.getBBox(), right.getBBox()
        covered = any(s.xMin() <= a.xMax() and s.xMax() >= b.xMin() for s in soft)
        check(covered, f"keep-out over the channel between {left.getName()} and {right.getName()}")
else:
    halo = stage.to_dbu(stage.get_float("macro_halo"))
    for inst in macros:
        box = inst.getHalo()
        side = pin_facing(inst)
        depth = box.xMax() if side == "east" else box.xMin() if side == "west" else \
            box.yMax() if side == "north" else box.yMin() if box else 0
        check(box is not None and depth >= halo,
              f"{plain(inst.getName())} halo {um(depth) if box else 0:.2f} um on its {side} pin edge, "
              f"at least {um(halo):.2f}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
edges = die_edges(block)
bterms = {plain(b.getName()): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
placed = set()
for group in stage.get_list("pin_groups"):
    edge_name, layers, _, patterns = split_tcl_list(group)
    layers = split_tcl_list(layers)
    edge = edges.get(edge_name)
    check(edge is not None, f"edge {edge_name} exists")
    if edge is None:
        continue
    orientation, line, start, end, _ = edge
    wrong = []
    for name in select_ports(bterms, patterns):
        if name in placed:
            continue
        placed.add(name)
        pins = list(bterms[name].getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        ok = bool(boxes)
        for box in boxes:
            layer = box.getTechLayer().getName()
            if orientation == "horizontal":
                on_edge = line in (box.yMin(), box.yMax()) and start <= box.xMin() and box.xMax() <= end
            else:
                on_edge = line in (box.xMin(), box.xMax()) and start <= box.yMin() and box.yMax() <= end
            ok = ok and on_edge and layer in layers
        if not ok:
            wrong.append(name)
    check(not wrong, f"{edge_name} pins on {'/'.join(layers)} for {patterns}"
                     + (f": off edge or layer {' '.join(wrong[:8])}" if wrong else ""))
missing = sorted(set(bterms) - placed)
check(not missing, "every signal port in a pin group" + (f": {' '.join(missing[:8])}" if missing else ""))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
limits_file = f"signoff/{stage.level}.limits.toml"
if os.path.isfile(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle).get("routing", {})
else:
    limits = {}
check("top_layer" in limits, f"routing limit top_layer in {limits_file}")
if "top_layer" in limits:
    top = tech.findLayer(limits["top_layer"]).getRoutingLevel()
    setting = tech.findLayer(stage.get("max_layer")).getRoutingLevel()
    check(setting <= top, f"max_layer {stage.get('max_layer')} within {limits['top_layer']}")
    high = [name for name, b in bterms.items()
            for pin in b.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top]
    check(not high, f"signal pins at or below {limits['top_layer']}" + (f": {' '.join(high[:8])}" if high else ""))
if "top_supply_layer" in limits:
    top = tech.findLayer(limits["top_supply_layer"]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > top:
                        high.add(layer.getName())
    check(not high, f"supply wires at or below {limits['top_supply_layer']}" + (f": {sorted(high)}" if high else ""))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_prefix = stage.get("scan_flop_to")
chain_max = int(stage.get("scan_chain_max"))
sync_pattern = re.compile("^" + ".*".join(map(re.escape, stage.get("sync_first_stage").split("*"))) + "$")
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_prefix)}


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return plain(ports[0].getName())
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        inputs = [i for i in cell.getITerms() if i.isInputSignal() and i.getNet() is not None]
        clock_inputs = [i for i in inputs if i.getMTerm().getName() == "CLK"]
        net = (clock_inputs or inputs)[0].getNet() if inputs else None
    return None


# Repair may put buffers and inverters on a chain's long nets, so a chain is
# followed through them to the loads that they reach.
def repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def reach(net, depth=0):
    loads, ports = [], []
    if net is None or depth > 32:
        return loads, ports
    ports.extend(b for b in net.getBTerms() if b.getIoType() == "OUTPUT")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if repeater(inst):
            output = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
            more_loads, more_ports = reach(output.getNet() if output else None, depth + 1)
            loads.extend(more_loads)
            ports.extend(more_ports)
        else:
            loads.append(iterm)
    return loads, ports


def next_flop(net):
    loads = [i for i in reach(net)[0] if i.getMTerm().getName() == "SI" and i.getInst().getName() in flops]
    return loads[0].getInst() if len(loads) == 1 else None


chained = set()
expected = 0
for domain in stage.get_list("scan_domains"):
    clock, indices = split_tcl_list(domain)
    for index in split_tcl_list(indices):
        expected += 1
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            check(False, f"chain {index}: scan_in[{index}] and scan_out[{index}] exist and connect")
            continue
        order = []
        net = scan_in.getNet()
        flop = next_flop(net)
        while flop is not None and flop.getName() not in chained and len(order) <= len(flops):
            chained.add(flop.getName())
            order.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None or scan_out in reach(net)[1]:
                break
            flop = next_flop(net)
        ends = bool(order) and scan_out in reach(order[-1].findITerm("QN").getNet())[1]
        clocks = {clock_port(f) for f in order}
        check(ends, f"chain {index}: {len(order)} flops from scan_in[{index}] to scan_out[{index}]")
        check(len(order) <= chain_max, f"chain {index}: {len(order)} flops within {chain_max}")
        check(clocks == {clock}, f"chain {index}: clocked by {clock} only (found {sorted(map(str, clocks))})")
        check(not order or not sync_pattern.match(plain(order[-1].getName())),
              f"chain {index}: does not end on a synchronizer first stage")
check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops in the {expected} chains")

if stage.level == "msix_top":
    parts = split_tcl_list(stage.get("scan_partitions"))
    for name, base in zip(parts[0::2], parts[1::2]):
        inst = block.findInst(name)
        for i in range(4):
            top_in = block.findBTerm(f"scan_in[{int(base) + i}]")
            top_out = block.findBTerm(f"scan_out[{int(base) + i}]")
            pin_in = inst.findITerm(f"scan_in[{i}]") if inst else None
            pin_out = inst.findITerm(f"scan_out[{i}]") if inst else None
            ok = (pin_in is not None and pin_out is not None and top_in is not None and top_out is not None
                  and pin_in in reach(top_in.getNet())[0] and top_out in reach(pin_out.getNet())[1])
            check(ok, f"chain {int(base) + i}: passes through {name} scan port {i}")

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
open_pins = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                open_pins.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
check(not open_pins, "every supply pin on a supply net" + (f": {' '.join(open_pins[:6])}" if open_pins else ""))
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    check(net is not None and net.getSWires() and net.getBTerms(), f"{net_name} has a grid and supply pins")
    # evalTclString does not raise on a Tcl error, so the outcome is caught in Tcl
    outcome = stage.tcl(f"if {{[catch {{check_power_grid -net {net_name}}} message]}} {{set message}} {{set ok ok}}")
    check(outcome == "ok", f"{net_name} grid connected (check_power_grid)" + ("" if outcome == "ok" else f": {outcome}"))

print()
if failures:
    print(f"check_floorplan {stage.level}: {len(failures)} FAILED")
    sys.exit(1)
print(f"check_floorplan {stage.level}: all passed")
