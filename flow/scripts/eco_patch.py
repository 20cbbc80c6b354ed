# ============================================================================
# eco_patch.py : functional patch of a routed database from two netlists
# ============================================================================

import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

import odb

from flowdb import Stage, fail, plain, split_tcl_list

sys.setrecursionlimit(100000)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_netlist(verilog, json_path):
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {verilog}; write_json {json_path}"], check=True)
    with open(json_path) as channel:
        modules = json.load(channel)["modules"]
    tops = [m for m in modules.values() if m["cells"]]
    if len(tops) != 1:
        fail(f"{verilog}: expected one module with cells, found {len(tops)}")
    return tops[0]


def master_kind(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    if name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
        return "register"
    return "logic"


class Netlist:
    def __init__(self, module, db):
        self.cells = module["cells"]
        self.ports = {}
        self.drivers = {}
        self.kinds = {}
        self.directions = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
                self.ports.setdefault(port["direction"], []).append((label, bit))
        for name, cell in self.cells.items():
            master = db.findMaster(cell["type"])
            if master is None:
                fail(f"no master {cell['type']} in the database views")
            self.kinds[name] = master_kind(master)
            directions = {m.getName(): m.getIoType() for m in master.getMTerms()}
            self.directions[name] = directions
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "OUTPUT":
                    for bit in bits:
                        self.drivers[bit] = ("cell", name, pin)
        self.memo = {}

    def inputs(self, name):
        cell = self.cells[name]
        return sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                      if self.directions[name].get(pin) == "INPUT")

    def output_pins(self, name):
        cell = self.cells[name]
        return sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                      if self.directions[name].get(pin) == "OUTPUT")

    # A bit's signature names its combinational cone by the cell types and
    # pins on the way and by the sources at its leaves: registers and macros
    # by instance and pin, ports by name.
    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        if isinstance(bit, str):
            text = "const:" + bit
        else:
            driver = self.drivers.get(bit)
            if driver is None:
                text = f"undriven:{bit}"
            elif driver[0] == "port":
                text = "port:" + driver[1]
            elif self.kinds[driver[1]] != "logic":
                text = f"source:{driver[1]}/{driver[2]}"
            else:
                name = driver[1]
                parts = [self.cells[name]["type"], driver[2]]
                parts += [f"{pin}={self.signature(b)}" for pin, b in self.inputs(name)]
                text = "gate:" + hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[bit] = text
        return text

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            if self.kinds[name] == "logic":
                continue
            for pin, bit in self.inputs(name):
                points[(name, pin)] = bit
        for label, bit in self.ports.get("output", []):
            points[("", label)] = bit
        return points


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Cones are matched by function, since synthesis of the revised RTL
# restructures logic far from the change. Every source (port, register or
# macro pin) takes the same random words in both netlists, by name.
PATTERNS = 8192


def read_functions(liberty_files, types):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            if name not in types or name in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():]
                nxt = re.search(r"\n\s*pin\s*\(", following)
                block_text = following[:nxt.start() if nxt else len(following)]
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block_text)
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.values = {}
        self.mask = (1 << PATTERNS) - 1

    def source(self, label):
        generator = random.Random(hashlib.sha1(label.encode()).hexdigest())
        return generator.getrandbits(PATTERNS)

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        netlist = self.netlist
        if isinstance(bit, str):
            result = self.mask if bit == "1" else 0
        else:
            driver = netlist.drivers.get(bit)
            if driver is None:
                result = self.source(f"undriven:{bit}")
            elif driver[0] == "port":
                result = self.source("port:" + driver[1])
            elif netlist.kinds[driver[1]] != "logic":
                result = self.source(f"source:{driver[1]}/{driver[2]}")
            else:
                name = driver[1]
                kind = netlist.cells[name]["type"]
                text = self.functions.get(kind, {}).get(driver[2])
                if text is None:
                    fail(f"no function for {kind} pin {driver[2]}")
                if text not in self.compiled:
                    self.compiled[text] = compile_function(text)
                inputs = {pin: self.value(b) for pin, b in netlist.inputs(name)}
                result = eval(self.compiled[text], {}, inputs) & self.mask
        self.values[bit] = result
        return result


def function_of(master_name):
    match = re.match(r"^(.*?)x(p?\d)", master_name)
    return match.group(1) if match else master_name


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return function_of(inst.getMaster().getName()) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def inst_center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def signal_iterms(inst, output):
    return [t for t in inst.getITerms()
            if t.getSigType() not in ("POWER", "GROUND") and t.isOutputSignal() == output
            and (output or t.isInputSignal())]


def net_loads(net):
    return [t for t in net.getITerms() if t.isInputSignal()]


def patch(stage, base_verilog, eco_verilog, out_odb, reports):
    block = stage.block
    db = stage.db
    os.makedirs(reports, exist_ok=True)
    log = []

    def note(text):
        print(text)
        log.append(text)

    base = Netlist(read_netlist(base_verilog, os.path.join(reports, "eco_base.json")), db)
    revised = Netlist(read_netlist(eco_verilog, os.path.join(reports, "eco_revised.json")), db)

    # ------------------------------------------------------------------------
    # Changed and new registers
    # ------------------------------------------------------------------------
    types = {c["type"] for c in list(base.cells.values()) + list(revised.cells.values())}
    functions = read_functions(split_tcl_list(stage.tcl("set liberty(SS)")), types)
    base_sim = Simulator(base, functions)
    revised_sim = Simulator(revised, functions)
    base_points = base.endpoints()
    revised_points = revised.endpoints()
    changed = []
    for key, bit in sorted(revised_points.items()):
        if key not in base_points:
            continue
        if revised.signature(bit) == base.signature(base_points[key]):
            continue
        if revised_sim.value(bit) != base_sim.value(base_points[key]):
            changed.append(key)
    new_cells = [n for n in sorted(revised.cells) if n not in base.cells and revised.kinds[n] != "logic"]
    lost = [n for n in sorted(base.cells) if n not in revised.cells and base.kinds[n] != "logic"]
    if lost:
        fail(f"registers or macros missing from the revised netlist: {lost}")
    for name, pin in changed:
        if not name or revised.kinds[name] != "register" or pin != "D" or not revised.cells[name]["type"].startswith("DFF"):
            fail(f"changed cone at {name or 'port'} {pin}: only flop D cones are patched")
    for name in new_cells:
        if not revised.cells[name]["type"].startswith("DFF"):
            fail(f"new cell {name} of type {revised.cells[name]['type']}: only flops can be added")
    note(f"changed registers {len(changed)}, new registers {len(new_cells)}")

    # Names in the database keep the netlist's escapes before brackets.
    by_name = {plain(inst.getName()): inst for inst in block.getInsts()}

    def find_inst(name):
        return by_name.get(plain(name))

    # ------------------------------------------------------------------------
    # Nets of the base revision in the database
    # ------------------------------------------------------------------------
    # A base gate is found in the database by its instance name and kept only
    # if its function survived repair (resizing and Vt swaps keep it).
    base_nodes = {}
    base_values = {}
    for name in base.cells:
        if base.kinds[name] != "logic":
            continue
        for pin, bit in base.output_pins(name):
            base_nodes.setdefault(base.signature(bit), (name, pin, base.cells[name]["type"]))
            word = base_sim.value(bit)
            if word not in (0, base_sim.mask):
                base_values.setdefault(word, []).append((name, pin, base.cells[name]["type"]))

    def database_node(name, pin, master_name):
        inst = find_inst(name)
        if inst is None or function_of(inst.getMaster().getName()) != function_of(master_name):
            return None
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm is not None else None

    def port_net(label):
        bterm = block.findBTerm(label)
        if bterm is None or bterm.getNet() is None:
            fail(f"no net on port {label}")
        net = bterm.getNet()
        loads = net_loads(net)
        if len(loads) == 1 and is_buffer(loads[0].getInst()):
            return signal_iterms(loads[0].getInst(), True)[0].getNet()
        return net

    added = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"eco_{kind}_{counter[0]}"

    def create_net(name):
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"cannot create net {name}")
        return net

    # ------------------------------------------------------------------------
    # New flops
    # ------------------------------------------------------------------------
    # Each is a scan flop of the revised netlist's name and Vt, so that the
    # registers of the database match the revised RTL by name.
    scan_prefix = stage.get("scan_flop_to")
    regions = list(block.getRegions())
    if len(regions) != 1:
        fail(f"expected the one fence of {stage.get('eco_prefix')}, found {len(regions)} regions")
    region = regions[0]
    group = region.getGroups()[0] if region.getGroups() else None
    new_flops = {}
    for name in new_cells:
        vt = revised.cells[name]["type"].rsplit("_", 1)[1]
        master = db.findMaster(f"{scan_prefix}_{vt}")
        flop = odb.dbInst_create(block, master, name)
        net = create_net(f"eco_{plain(name)}_qn".replace(".", "_").replace("$", "_"))
        flop.findITerm("QN").connect(net)
        new_flops[name] = flop
        by_name[name] = flop
        added.append(flop)

    tie_nets = {}

    def source_net(bit):
        driver = revised.drivers.get(bit)
        if isinstance(bit, str):
            if bit not in tie_nets:
                master = db.findMaster("TIEHIx1_ASAP7_75t_L" if bit == "1" else "TIELOx1_ASAP7_75t_L")
                tie = odb.dbInst_create(block, master, new_name("tie"))
                net = create_net(tie.getName() + "_out")
                signal_iterms(tie, True)[0].connect(net)
                added.append(tie)
                tie_nets[bit] = net
            return tie_nets[bit]
        if driver[0] == "port":
            return port_net(driver[1])
        inst = find_inst(driver[1])
        if inst is None:
            fail(f"no instance {driver[1]} in the database")
        iterm = inst.findITerm(driver[2])
        if iterm.getNet() is None:
            iterm.connect(create_net(new_name("net")))
        return iterm.getNet()

    # ------------------------------------------------------------------------
    # Cone copy
    # ------------------------------------------------------------------------
    copied = {}
    reused = set()

    def net_for(bit):
        signature = revised.signature(bit)
        driver = revised.drivers.get(bit)
        if isinstance(bit, str) or driver is None or driver[0] == "port" or revised.kinds[driver[1]] != "logic":
            return source_net(bit)
        # A gate of the same structure first, else one of the same
        # simulated function; constant words never match, because a wide
        # compare reads as constant under random patterns.
        candidates = [base_nodes[signature]] if signature in base_nodes else []
        candidates += base_values.get(revised_sim.value(bit), [])
        for node in candidates:
            net = database_node(*node)
            if net is not None:
                reused.add(node[0])
                return net
        # A buffer of the revised netlist is not copied: its input net serves.
        name = driver[1]
        if revised.cells[name]["type"].startswith("BUF") and len(revised.inputs(name)) == 1:
            return net_for(revised.inputs(name)[0][1])
        if name not in copied:
            master = db.findMaster(revised.cells[name]["type"])
            inst = odb.dbInst_create(block, master, new_name("cell"))
            copied[name] = inst
            added.append(inst)
            for pin, out_bit in revised.output_pins(name):
                inst.findITerm(pin).connect(create_net(inst.getName() + "_" + pin.lower()))
            for pin, in_bit in revised.inputs(name):
                inst.findITerm(pin).connect(net_for(in_bit))
        return copied[name].findITerm(driver[2]).getNet()

    old_nets = []
    targets = [(n, "D") for n in new_cells] + changed
    for name, pin in targets:
        net = net_for(revised_points[(name, pin)])
        iterm = find_inst(name).findITerm(pin)
        if iterm.getNet() is not None:
            old_nets.append(iterm.getNet())
            iterm.disconnect()
        iterm.connect(net)
    note(f"cone cells copied {len(copied)}, base gates reused at the leaves {len(reused)}")

    # ------------------------------------------------------------------------
    # Clock and scan enable of the new flops
    # ------------------------------------------------------------------------
    eco_prefix = stage.get("eco_prefix")

    def clock_root(net):
        for _ in range(64):
            driver = driver_iterm(net)
            if driver is None:
                bterms = list(net.getBTerms())
                return "port:" + bterms[0].getName() if bterms else None
            inst = driver.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                return "gate:" + inst.getName()
            net = signal_iterms(inst, False)[0].getNet()
        return None

    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith(scan_prefix) and i.getName() not in new_flops]
    decide_flops = [i for i in flops if i.getName().startswith(eco_prefix + ".")]

    # Placement first, since the nearest leaf and chain are found from it.
    box = region.getBoundaries()[0]

    def clamp(x, y, inst):
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = min(max(x, box.xMin()), box.xMax() - width)
        y = min(max(y, box.yMin()), box.yMax() - height)
        return x, y

    def place_near_pins(inst):
        points = []
        for iterm in signal_iterms(inst, False) + signal_iterms(inst, True):
            net = iterm.getNet()
            if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getITermCount() > 24:
                continue
            for other in net.getITerms():
                peer = other.getInst()
                if peer.getName() == inst.getName() or not peer.isPlaced():
                    continue
                points.append(inst_center(peer))
        if not points:
            return False
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        x, y = clamp(x, y, inst)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        return True

    pending = list(added)
    for _ in range(8):
        pending = [inst for inst in pending if not place_near_pins(inst)]
        if not pending:
            break
    for inst in pending:
        x, y = clamp((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, inst)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    if group is not None:
        for inst in added:
            group.addInst(inst)

    for name, flop in new_flops.items():
        clock_bit = revised.cells[name]["connections"]["CLK"][0]
        root_driver = revised.drivers[clock_bit]
        wanted = "port:" + root_driver[1] if root_driver[0] == "port" else "gate:" + root_driver[1]
        if root_driver[0] != "port" and not revised.cells[root_driver[1]]["type"].startswith("ICG"):
            fail(f"{name}: clock from {root_driver[1]}, which is neither a port nor a clock gate")
        here = inst_center(flop)
        leaves = {}
        for other in decide_flops:
            net = other.findITerm("CLK").getNet()
            if net is not None and net.getName() not in leaves and clock_root(net) == wanted:
                driver = driver_iterm(net)
                leaves[net.getName()] = (net, inst_center(driver.getInst()) if driver else here)
        if not leaves:
            fail(f"{name}: no clock leaf of {eco_prefix} under {wanted}")
        leaf, where = min(leaves.values(), key=lambda v: abs(v[1][0] - here[0]) + abs(v[1][1] - here[1]))
        flop.findITerm("CLK").connect(leaf)
        note(f"clock {name}: leaf net {leaf.getName()} under {wanted} ({len(leaves)} candidates)")

    scan_enable = block.findBTerm("scan_en").getNet()

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    # A link runs from a flop's QN, through hold buffers, to the next flop's
    # SI; the last link ends on scan_out. A new flop goes into the link after
    # its nearest decide flop, where it takes the buffered net and drives the
    # successor's SI from its own QN, as the chains were stitched.
    def link_after(net, seen=0):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith(scan_prefix):
                return net, iterm
            if is_buffer(inst) and seen < 16:
                found = link_after(signal_iterms(inst, True)[0].getNet(), seen + 1)
                if found is not None:
                    return found
        return None

    inserted = []
    for name, flop in new_flops.items():
        here = inst_center(flop)
        nearest = sorted(decide_flops, key=lambda f: abs(inst_center(f)[0] - here[0]) + abs(inst_center(f)[1] - here[1]))
        for previous in nearest:
            found = link_after(previous.findITerm("QN").getNet())
            if found is None:
                continue
            link, successor_si = found
            successor = successor_si.getInst()
            flop.findITerm("SE").connect(previous.findITerm("SE").getNet() or scan_enable)
            successor_si.disconnect()
            flop.findITerm("SI").connect(link)
            successor_si.connect(flop.findITerm("QN").getNet())
            inserted.append((previous.getName(), name, successor.getName()))
            note(f"scan {name}: between {previous.getName()} and {successor.getName()}")
            break
        else:
            fail(f"{name}: no scan link near it")

    # ------------------------------------------------------------------------
    # Sweep
    # ------------------------------------------------------------------------
    # Only cells behind the disconnected D nets are candidates: a logic cell
    # goes when none of its outputs has a load or a port.
    removed = []
    work = [net.getName() for net in old_nets]
    old_names = set(work)
    while work:
        net = block.findNet(work.pop())
        if net is None or net.getBTerms() or net_loads(net):
            continue
        driver = driver_iterm(net)
        if driver is None:
            if not list(net.getITerms()):
                odb.dbNet_destroy(net)
            continue
        inst = driver.getInst()
        if master_kind(inst.getMaster()) != "logic" or net.getSigType() == "CLOCK":
            continue
        outputs = [t.getNet() for t in signal_iterms(inst, True) if t.getNet() is not None]
        if any(o.getBTerms() or net_loads(o) for o in outputs):
            continue
        inputs = [t.getNet().getName() for t in signal_iterms(inst, False)
                  if t.getNet() is not None and t.getNet().getSigType() not in ("CLOCK", "POWER", "GROUND")]
        removed.append((inst.getName(), inst.getMaster().getName(), inst.getLocation()))
        odb.dbInst_destroy(inst)
        for output in outputs:
            if not list(output.getITerms()) and not list(output.getBTerms()):
                odb.dbNet_destroy(output)
        work.extend(inputs)
    note(f"cells added {len(added)}, removed {len(removed)}")

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------
    touched = set()
    for inst in added:
        for iterm in signal_iterms(inst, False) + signal_iterms(inst, True):
            if iterm.getNet() is not None:
                touched.add(iterm.getNet().getName())
    for name in old_names:
        if block.findNet(name) is not None:
            touched.add(name)
    for previous, name, successor in inserted:
        touched.add(block.findInst(successor).findITerm("SI").getNet().getName())
    with open(os.path.join(reports, "eco_patch.rpt"), "w") as channel:
        channel.write("\n".join(log) + "\n\n")
        for name, pin in changed:
            channel.write(f"changed {name}\n")
        for name in new_cells:
            channel.write(f"new {name}\n")
        for inst in added:
            channel.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
        for name, master, location in removed:
            channel.write(f"removed {name} {master} {location[0]} {location[1]}\n")
    with open(os.path.join(reports, "eco_patch_cells.txt"), "w") as channel:
        channel.write("\n".join(inst.getName() for inst in added) + "\n")
    with open(os.path.join(reports, "eco_patch_nets.txt"), "w") as channel:
        channel.write("\n".join(sorted(touched)) + "\n")
    with open(os.path.join(reports, "eco_scan_chains.rpt"), "w") as channel:
        channel.write(chain_report(block, scan_prefix))
    stage.write(out_odb)


# Chain order from each scan_in port, through buffers, to scan_out
def follow_link(net, scan_prefix, depth=0):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith(scan_prefix):
            return inst
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst) and depth < 16:
            found = follow_link(signal_iterms(inst, True)[0].getNet(), scan_prefix, depth + 1)
            if found is not None:
                return found
    return None


def chain_report(block, scan_prefix):
    lines = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        order = []
        end = "nothing"
        while net is not None and len(order) < 100000:
            found = follow_link(net, scan_prefix)
            if isinstance(found, odb.dbBTerm):
                end = found.getName()
                break
            if found is None:
                break
            order.append(found.getName())
            net = found.findITerm("QN").getNet()
        lines.append(f"chain {index} length {len(order)} ends at {end}")
        lines += [f"  {position:5d} {name}" for position, name in enumerate(order)]
        index += 1
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Frozen items against the base database
# ----------------------------------------------------------------------------
def frozen_state(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    state = {"cells": {}, "clock": {}, "macros": {}, "pins": {}, "supply": {}}
    for inst in block.getInsts():
        state["cells"][inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
        if inst.getMaster().isBlock():
            state["macros"][inst.getName()] = state["cells"][inst.getName()]
        elif any(t.isOutputSignal() and t.getNet() is not None and t.getNet().getSigType() == "CLOCK"
                 for t in inst.getITerms()):
            state["clock"][inst.getName()] = state["cells"][inst.getName()]
    for bterm in block.getBTerms():
        state["pins"][bterm.getName()] = [(p.getBBox().xMin(), p.getBBox().yMin(), p.getBBox().xMax(), p.getBBox().yMax())
                                         for p in bterm.getBPins()]
    for net in block.getNets():
        if net.isSpecial():
            shapes = 0
            for swire in net.getSWires():
                shapes += len(swire.getWires())
            state["supply"][net.getName()] = shapes
    return state


def compare(base_odb, new_odb, report):
    before = frozen_state(base_odb)
    after = frozen_state(new_odb)
    added = sorted(set(after["cells"]) - set(before["cells"]))
    removed = sorted(set(before["cells"]) - set(after["cells"]))
    moved = sorted(n for n in set(before["cells"]) & set(after["cells"])
                   if before["cells"][n][1:] != after["cells"][n][1:])
    resized = sorted(n for n in set(before["cells"]) & set(after["cells"])
                     if before["cells"][n][0] != after["cells"][n][0])
    lines = [f"{'cells_added':<20}{len(added):>8}", f"{'cells_removed':<20}{len(removed):>8}",
             f"{'cells_moved':<20}{len(moved):>8}", f"{'cells_resized':<20}{len(resized):>8}",
             f"{'added_plus_moved':<20}{len(added) + len(moved):>8}"]
    failures = []
    if len(added) + len(moved) > 300:
        failures.append("more than 300 cells added and moved")
    for key in ("clock", "macros", "pins", "supply"):
        same = before[key] == after[key]
        lines.append(f"{key + '_unchanged':<20}{'yes' if same else 'NO':>8}")
        if not same:
            failures.append(f"{key} changed")
            for name in sorted(set(before[key]) | set(after[key])):
                if before[key].get(name) != after[key].get(name):
                    lines.append(f"  {key} {name}: {before[key].get(name)} -> {after[key].get(name)}")
    lines += [f"added {n}" for n in added] + [f"removed {n}" for n in removed] + [f"moved {n}" for n in moved]
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    if failures:
        fail("; ".join(failures))


if __name__ == "__main__":
    if sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif sys.argv[1] == "chains":
        chains = Stage(sys.argv[2])
        with open(sys.argv[3], "w") as channel:
            channel.write(chain_report(chains.block, chains.get("scan_flop_to")))
    else:
        patch(Stage(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
