# ============================================================================
# eco_patch.py : functional patch of a routed database from two netlists
# ============================================================================

import collections
import itertools
import json
import os
import re
import subprocess
import sys

import odb

from eco_proof import Aig, Cones, read_functions
from flowdb import Stage, fail, plain, split_tcl_list

sys.setrecursionlimit(100000)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_netlist(verilog, json_path):
    return read_netlist_module(verilog, json_path)


def read_netlist_module(verilog, json_path):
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
            for pin, bit in self.pin_bits(name):
                if directions.get(pin) == "OUTPUT":
                    self.drivers[bit] = ("cell", name, pin)

    # A bus pin of a macro connects one bit a terminal, named pin[index]
    # with the least significant bit first, as the views name them.
    def pin_bits(self, name):
        for pin, bits in self.cells[name]["connections"].items():
            if len(bits) == 1:
                yield pin, bits[0]
            else:
                for index, bit in enumerate(bits):
                    yield f"{pin}[{index}]", bit

    def inputs(self, name):
        return sorted((pin, bit) for pin, bit in self.pin_bits(name)
                      if self.directions[name].get(pin) == "INPUT")

    def output_pins(self, name):
        return sorted((pin, bit) for pin, bit in self.pin_bits(name)
                      if self.directions[name].get(pin) == "OUTPUT")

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
# The patch, planned on the two netlists
# ----------------------------------------------------------------------------
# Every next state of a register, every macro input and every output port
# of the base netlist is compared with the revised netlist's by proof (see
# eco_proof.py), registers and macro outputs being free variables of both.
# Those that differ are the changed endpoints. The patch is then looked for
# where the endpoints share their cause: a base net b that, driven instead
# by a net r of the revised netlist, makes every endpoint equal. Candidates
# pair a changed revised net r with a base net b equal to r when the new
# registers hold their reset-neutral value (the value for which revision B
# behaves as the base); patterns from counterexamples make the rare
# conditions of the change visible to the simulation that finds them, and
# each candidate is judged by proof over all endpoints. The endpoints that
# no such substitution mends take their revised cone whole.
SIM_WIDTH = 2048

# A new flop drives its successor's scan input through the flow's own hold
# buffers: without them the hop missed hold by 8.35 ps at FF (run E4).
SCAN_HOLD_BUFFERS = 2
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
CEX_PATTERNS = 48
CANDIDATES_PER_ROUND = 12
SUBSTITUTION_ROUNDS = 6


def function_of(master_name):
    match = re.match(r"^(.*?)x(p?\d)", master_name)
    return match.group(1) if match else master_name


def fanin_bits(netlist, bit, stop=None):
    """Logic-driven bits in the combinational cone of a bit."""
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen:
            continue
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port" or netlist.kinds[driver[1]] != "logic":
            continue
        seen.add(current)
        if stop is not None and current in stop:
            continue
        stack.extend(b for _, b in netlist.inputs(driver[1]))
    return seen


def fanout_bits(netlist, bits):
    """Logic-driven bits in the combinational fan-out of some bits, the bits
    included."""
    loads = {}
    for name, cell in netlist.cells.items():
        if netlist.kinds[name] != "logic":
            continue
        outputs = [b for _, b in netlist.output_pins(name)]
        for _, bit in netlist.inputs(name):
            loads.setdefault(bit, []).extend(outputs)
    seen = set()
    stack = list(bits)
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        stack.extend(loads.get(current, []))
    return seen


class Plan:
    def __init__(self, base, revised, functions, work, available, note):
        self.base = base
        self.revised = revised
        self.functions = functions
        self.work = work
        self.note = note
        aig = self.aig = Aig()
        self.base_cones = Cones(aig, base, functions, "base")
        self.revised_cones = Cones(aig, revised, functions, "revised")
        self.base_points = base.endpoints()
        self.revised_points = revised.endpoints()
        self.keys = sorted(k for k in self.revised_points if k in self.base_points)
        self.revised_lits = {k: self.revised_cones.lit(self.revised_points[k]) for k in self.keys}

        self.new_cells = [n for n in sorted(revised.cells) if n not in base.cells and revised.kinds[n] != "logic"]
        lost = [n for n in sorted(base.cells) if n not in revised.cells and base.kinds[n] != "logic"]
        if lost:
            fail(f"registers or macros missing from the revised netlist: {lost}")
        for name in self.new_cells:
            if not revised.cells[name]["type"].startswith("DFF"):
                fail(f"new cell {name} of type {revised.cells[name]['type']}: only flops can be added")

        self.changed = self.differing({})
        note(f"endpoints compared {len(self.keys)}, different by proof {len(self.changed)} "
             f"(ABC: {self.aig.last_counts}), new registers {len(self.new_cells)}")
        for name, pin in self.changed:
            if not name or revised.kinds[name] != "register":
                fail(f"changed cone at {name or 'port'} {pin}: only register inputs are patched")

        self.patterns = self.counterexamples()
        self.neutral = self.neutral_values()
        self.overrides = {}
        self.remaining = list(self.changed)
        self.substitute(available)
        final = self.differing(self.overrides, self.remaining)
        if final:
            fail(f"the planned patch leaves {len(final)} endpoints unproven, first {final[:5]}")
        note(f"planned patch proven equal on all {len(self.keys)} endpoints: "
             f"{len(self.overrides)} substituted nets, {len(self.remaining)} endpoint cones")

    def override_lits(self, overrides):
        return {b: self.revised_cones.lit(r) for b, r in overrides.items()}

    def differing(self, overrides, endpoint_cones=()):
        cones = Cones(self.aig, self.base, self.functions, "base", self.override_lits(overrides))
        whole = set(endpoint_cones)
        pairs = []
        for key in self.keys:
            lit = self.revised_lits[key] if key in whole else cones.lit(self.base_points[key])
            pairs.append((lit, self.revised_lits[key]))
        proved = self.aig.prove_equal(pairs, work=self.work)
        return [k for k, p in zip(self.keys, proved) if not p]

    def counterexamples(self):
        patterns = []
        asked = set()
        for key in self.changed:
            miter = self.aig.XOR(self.base_cones.lit(self.base_points[key]), self.revised_lits[key])
            if miter in asked:
                continue
            asked.add(miter)
            pattern = self.aig.counterexample(miter, work=self.work)
            if pattern is not None:
                patterns.append(pattern)
            if len(patterns) >= CEX_PATTERNS:
                break
        self.note(f"counterexample patterns {len(patterns)}")
        return patterns

    # The new registers' outputs at which every changed endpoint of the
    # revised netlist equals the base's, by simulation with the patterns.
    def neutral_values(self):
        labels = [f"source:{n}/{p}" for n in self.new_cells for p, _ in self.revised.output_pins(n)]
        best = None
        for combo in itertools.product((0, 1), repeat=len(labels)):
            values = dict(zip(labels, combo))
            memo = {}
            lits = [self.aig.compose(self.revised_lits[k], values, memo) for k in self.changed]
            value = self.aig.simulate(SIM_WIDTH, self.patterns)
            same = sum(value(lit) == value(self.base_cones.lit(self.base_points[k]))
                       for k, lit in zip(self.changed, lits))
            if best is None or same > best[0]:
                best = (same, values)
        self.note(f"neutral values of the new registers' outputs {best[1]}: "
                  f"{best[0]} of {len(self.changed)} changed endpoints equal the base")
        return best[1]

    def substitute(self, available):
        base, revised, aig = self.base, self.revised, self.aig
        base_bits = [(name, pin, bit) for name in base.cells if base.kinds[name] == "logic"
                     for pin, bit in base.output_pins(name) if available(name, pin, base.cells[name]["type"])]
        base_lits = {bit: self.base_cones.lit(bit) for _, _, bit in base_bits}
        for _ in range(SUBSTITUTION_ROUNDS):
            if not self.remaining:
                return
            counts = {}
            for key in self.remaining:
                for bit in fanin_bits(revised, self.revised_points[key]):
                    counts[bit] = counts.get(bit, 0) + 1
            memo = {}
            lits = {bit: self.revised_cones.lit(bit) for bit in counts}
            cofactors = {bit: aig.compose(lits[bit], self.neutral, memo) for bit in counts}
            value = aig.simulate(SIM_WIDTH + len(self.patterns), self.patterns)
            mask = (1 << (SIM_WIDTH + len(self.patterns))) - 1
            by_value = {}
            for name, pin, bit in base_bits:
                word = value(base_lits[bit])
                if word not in (0, mask) and bit not in self.overrides:
                    by_value.setdefault(word, []).append(bit)
            candidates = []
            for bit in sorted(counts, key=lambda b: (-counts[b], str(b))):
                if value(lits[bit]) == value(cofactors[bit]):
                    continue
                for base_bit in by_value.get(value(cofactors[bit]), []):
                    candidates.append((counts[bit], bit, base_bit))
            best = None
            for count, bit, base_bit in candidates[:CANDIDATES_PER_ROUND]:
                trial = dict(self.overrides)
                trial[base_bit] = bit
                left = self.differing(trial)
                if set(left) - set(self.remaining):
                    continue
                gain = len(self.remaining) - len(left)
                if gain > 0 and (best is None or gain > best[0]):
                    best = (gain, base_bit, bit, left)
                if not left:
                    break
            if best is None:
                break
            gain, base_bit, bit, left = best
            self.overrides[base_bit] = bit
            self.remaining = left
            self.note(f"substitution: base net of {base.drivers[base_bit][1]}/{base.drivers[base_bit][2]} "
                      f"driven by revised {revised.drivers[bit][1]}/{revised.drivers[bit][2]} "
                      f"({revised.cells[revised.drivers[bit][1]]['type']}): mends {gain}, {len(left)} left")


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
        print(text, flush=True)
        log.append(text)

    base = Netlist(read_netlist(base_verilog, os.path.join(reports, "eco_base.json")), db)
    revised = Netlist(read_netlist(eco_verilog, os.path.join(reports, "eco_revised.json")), db)
    types = {c["type"] for c in list(base.cells.values()) + list(revised.cells.values())}
    functions = read_functions(split_tcl_list(stage.tcl("set liberty(SS)")), types)

    # Names in the database keep the netlist's escapes before brackets.
    by_name = {plain(inst.getName()): inst for inst in block.getInsts()}

    def find_inst(name):
        return by_name.get(plain(name))

    # A base gate is found in the database by its instance name and serves
    # only if its function survived repair (resizing and Vt swaps keep it).
    def database_node(name, pin, master_name):
        inst = find_inst(name)
        if inst is None or function_of(inst.getMaster().getName()) != function_of(master_name):
            return None
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm is not None else None

    work = os.path.join(reports, "eco_proof")
    plan = Plan(base, revised, functions, work, lambda *node: database_node(*node) is not None, note)
    aig = plan.aig
    changed = plan.changed
    new_cells = plan.new_cells
    revised_points = plan.revised_points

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

    def tie_net(value):
        if value not in tie_nets:
            master = db.findMaster("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L")
            tie = odb.dbInst_create(block, master, new_name("tie"))
            net = create_net(tie.getName() + "_out")
            signal_iterms(tie, True)[0].connect(net)
            added.append(tie)
            tie_nets[value] = net
        return tie_nets[value]

    def source_net(bit):
        driver = revised.drivers.get(bit)
        if isinstance(bit, str):
            return tie_net(1 if bit == "1" else 0)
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
    # Base nets that the patch may read, by their function after the patch
    # ------------------------------------------------------------------------
    # A substituted net's loads read the revised function; its old driver
    # keeps its function on a net of its own. A cone built for a substitution
    # reads no net in the substituted net's fan-out, so that no loop forms;
    # the new flops' inputs and whole endpoint cones may.
    overrides = plan.overrides
    patched = Cones(aig, base, functions, "base", plan.override_lits(overrides))
    downstream = fanout_bits(base, list(overrides))
    base_nodes = {}
    for name in base.cells:
        if base.kinds[name] != "logic":
            continue
        for pin, bit in base.output_pins(name):
            node = (name, pin, base.cells[name]["type"])
            if database_node(*node) is None or bit in overrides:
                continue
            base_nodes.setdefault(patched.lit(bit), []).append((bit in downstream, node))
    original = {}
    for bit in overrides:
        original[plan.base_cones.lit(bit)] = bit

    needed = set()
    for bit in list(overrides.values()) + [revised_points[(n, "D")] for n in new_cells] + \
            [revised_points[k] for k in plan.remaining]:
        needed |= fanin_bits(revised, bit)
    revised_lits = {bit: plan.revised_cones.lit(bit) for bit in needed}
    value = aig.simulate(SIM_WIDTH + len(plan.patterns), plan.patterns)
    by_value = {}
    for lit, nodes in base_nodes.items():
        by_value.setdefault(value(lit), []).append(lit)

    copied = {}
    reused = set()
    original_nets = {}
    proofs = [0, 0]

    def reusable(lit, avoid_downstream):
        if lit in original:
            return original_nets.get(original[lit])
        for candidate in [lit] + [c for c in by_value.get(value(lit), []) if c != lit]:
            nodes = [node for down, node in base_nodes.get(candidate, []) if not (avoid_downstream and down)]
            if not nodes:
                continue
            if candidate != lit:
                proofs[0] += 1
                if not aig.prove_equal([(candidate, lit)], work=work)[0]:
                    continue
                proofs[1] += 1
            reused.add(nodes[0][0])
            return database_node(*nodes[0])
        return None

    def net_for(bit, avoid_downstream):
        driver = revised.drivers.get(bit)
        if isinstance(bit, str) or driver is None or driver[0] == "port" or revised.kinds[driver[1]] != "logic":
            return source_net(bit)
        lit = revised_lits[bit] if bit in revised_lits else plan.revised_cones.lit(bit)
        if lit in (0, 1):
            return tie_net(lit)
        net = reusable(lit, avoid_downstream)
        if net is not None:
            return net
        # A buffer of the revised netlist is not copied: its input net serves.
        name = driver[1]
        if revised.cells[name]["type"].startswith("BUF") and len(revised.inputs(name)) == 1:
            return net_for(revised.inputs(name)[0][1], avoid_downstream)
        key = (name, avoid_downstream)
        if key not in copied:
            master = db.findMaster(revised.cells[name]["type"])
            inst = odb.dbInst_create(block, master, new_name("cell"))
            copied[key] = inst
            added.append(inst)
            for pin, out_bit in revised.output_pins(name):
                inst.findITerm(pin).connect(create_net(inst.getName() + "_" + pin.lower()))
            for pin, in_bit in revised.inputs(name):
                inst.findITerm(pin).connect(net_for(in_bit, avoid_downstream))
        return copied[key].findITerm(driver[2]).getNet()

    # ------------------------------------------------------------------------
    # Substitutions
    # ------------------------------------------------------------------------
    old_nets = []
    substituted = []
    for base_bit, revised_bit in sorted(overrides.items(), key=lambda item: str(item[0])):
        _, name, pin = base.drivers[base_bit]
        inst = find_inst(name)
        iterm = inst.findITerm(pin)
        root = iterm.getNet()
        keep = create_net(f"eco_{plain(name)}_{pin}_base".replace(".", "_").replace("$", "_"))
        iterm.disconnect()
        iterm.connect(keep)
        original_nets[base_bit] = keep
        old_nets.append(keep)
        net = net_for(revised_bit, True)
        driver = driver_iterm(net)
        if driver is not None and driver.getInst().getName() in {i.getName() for i in added} and not net_loads(net) and not net.getBTerms():
            driver.disconnect()
            odb.dbNet_destroy(net)
            driver.connect(root)
        else:
            buffer = odb.dbInst_create(block, db.findMaster("BUFx4_ASAP7_75t_R"), new_name("buf"))
            added.append(buffer)
            signal_iterms(buffer, False)[0].connect(net)
            signal_iterms(buffer, True)[0].connect(root)
        substituted.append((root.getName(), name, pin))
        note(f"substituted net {root.getName()}: driven by the revised function, "
             f"its base driver {name}/{pin} kept on {keep.getName()}")

    # ------------------------------------------------------------------------
    # New flops' inputs and whole endpoint cones
    # ------------------------------------------------------------------------
    targets = [(n, "D") for n in new_cells] + list(plan.remaining)
    for name, pin in targets:
        net = net_for(revised_points[(name, pin)], False)
        iterm = find_inst(name).findITerm(pin)
        if iterm.getNet() is not None:
            old_nets.append(iterm.getNet())
            iterm.disconnect()
        iterm.connect(net)
    note(f"cells copied {len(copied)}, base gates reused {len(reused)} "
         f"({proofs[1]} of {proofs[0]} matches by simulation proven)")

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
            hop = flop.findITerm("QN").getNet()
            for _ in range(SCAN_HOLD_BUFFERS):
                buffer = odb.dbInst_create(block, db.findMaster(HOLD_BUFFER), new_name("hold"))
                signal_iterms(buffer, False)[0].connect(hop)
                hop = create_net(buffer.getName() + "_y")
                signal_iterms(buffer, True)[0].connect(hop)
                buffer.setLocation(*successor.getLocation())
                buffer.setPlacementStatus("PLACED")
                if group is not None:
                    group.addInst(buffer)
                added.append(buffer)
            successor_si.connect(hop)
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
    verify(stage, eco_verilog, reports, note)
    with open(os.path.join(reports, "eco_patch.rpt"), "a") as channel:
        channel.write(log[-1] + "\n")
    stage.write(out_odb)


# ----------------------------------------------------------------------------
# The patched database against the revised netlist
# ----------------------------------------------------------------------------
# The database's own netlist (clock tree, buffers and scan included) is
# compared with the revised netlist on every endpoint that both have, by
# proof as the plan was. The scan chains are the layout's own: flop inputs
# SI and SE are not compared, nor the scan_out ports, which the chains
# drive and the synthesized netlist ties low; the chain report lists the
# chains. A difference or an undecided pair fails the step.
def verify(stage, revised_verilog, reports, note=print):
    os.makedirs(reports, exist_ok=True)
    path = os.path.join(reports, "eco_patched.v")
    stage.tcl(f"write_verilog {path}")
    module = read_netlist_module(path, os.path.join(reports, "eco_patched.json"))
    module["cells"] = {plain(name): cell for name, cell in module["cells"].items()}
    patched = Netlist(module, stage.db)
    revised = Netlist(read_netlist(revised_verilog, os.path.join(reports, "eco_revised.json")), stage.db)
    types = {c["type"] for c in list(patched.cells.values()) + list(revised.cells.values())}
    functions = read_functions(split_tcl_list(stage.tcl("set liberty(SS)")), types)
    aig = Aig()
    patched_cones = Cones(aig, patched, functions, "patched")
    revised_cones = Cones(aig, revised, functions, "revised")
    patched_points = patched.endpoints()
    revised_points = revised.endpoints()
    keys = sorted(k for k in revised_points if k in patched_points and k[1] not in ("SI", "SE")
                  and not (k[0] == "" and k[1].startswith("scan_out")))
    missing = sorted(k for k in revised_points if k not in patched_points)
    if missing:
        fail(f"endpoints of the revised netlist missing from the database: {len(missing)}, first {missing[:5]}")
    proved = aig.prove_equal([(patched_cones.lit(patched_points[k]), revised_cones.lit(revised_points[k]))
                              for k in keys], work=os.path.join(reports, "eco_proof"))
    differ = [k for k, p in zip(keys, proved) if not p]
    note(f"database against the revised netlist: {len(keys)} endpoints, {len(differ)} not proven equal "
         f"(ABC: {aig.last_counts})")
    if differ:
        fail(f"the patched database differs from the revised netlist at {len(differ)} endpoints, first {differ[:5]}")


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
SUPPLY_SHOWN_PER_LAYER = 3
SUPPLY_SHOWN_TOTAL     = 24


def via_entry(via, rect, shape_type, definitions):
    name = via.getName()
    if name not in definitions:
        definitions[name] = tuple(sorted((box.getTechLayer().getName(), box.getTechLayer().getType(),
                                          box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                         for box in via.getBoxes()))
    cuts = "+".join(sorted({box[0] for box in definitions[name] if box[1] == "CUT"}))
    return (cuts, "via", name, shape_type) + rect


def supply_shapes(net, definitions):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(via_entry(via, rect, box.getWireShapeType(), definitions))
            else:
                shapes.append((box.getTechLayer().getName(), "wire", "", box.getWireShapeType()) + rect)

    # Router wire on a supply net
    if net.getWire() is not None:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    shapes.append(via_entry(shape.getTechVia() or shape.getVia(), rect, "ROUTE", definitions))
                else:
                    shapes.append((shape.getTechLayer().getName(), "wire", "", "ROUTE") + rect)
    return sorted(shapes)


def frozen_state(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    state = {"cells": {}, "clock": {}, "macros": {}, "pins": {}, "supply": {}, "supply_vias": {}}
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
            state["supply"][net.getName()] = supply_shapes(net, state["supply_vias"])
    return state


def shape_text(shape):
    return " ".join(str(field) for field in shape[1:] if field != "")


def supply_changes(before, after):
    lines = []
    places = []
    listed = 0
    hidden = 0
    for name in sorted(set(before["supply_vias"]) & set(after["supply_vias"])):
        if before["supply_vias"][name] != after["supply_vias"][name]:
            lines.append(f"  supply via {name}: definition changed")
            places.append(f"via {name}")
    for net in sorted(set(before["supply"]) ^ set(after["supply"])):
        lines.append(f"  supply {net}: {'net only in new' if net in after['supply'] else 'net only in base'}")
        places.append(net)
    for net in sorted(set(before["supply"]) | set(after["supply"])):
        old = collections.Counter(before["supply"].get(net, []))
        new = collections.Counter(after["supply"].get(net, []))
        base_only = sorted((old - new).elements())
        new_only  = sorted((new - old).elements())
        for layer in sorted({shape[0] for shape in base_only + new_only}):
            sides = [("base", [s for s in base_only if s[0] == layer]), ("new", [s for s in new_only if s[0] == layer])]
            count_old = sum(n for shape, n in old.items() if shape[0] == layer)
            count_new = sum(n for shape, n in new.items() if shape[0] == layer)
            lines.append(f"  supply {net} {layer}: {count_old} -> {count_new} shapes, "
                         f"{len(sides[0][1])} only in base, {len(sides[1][1])} only in new")
            places.append(f"{net} {layer}")
            for side, shapes in sides:
                for index, shape in enumerate(shapes):
                    if index < SUPPLY_SHOWN_PER_LAYER and listed < SUPPLY_SHOWN_TOTAL:
                        lines.append(f"  supply {net} {layer} {side:<4} {shape_text(shape)}")
                        listed += 1
                    else:
                        hidden += 1
    if hidden:
        lines.append(f"  supply shapes not listed: {hidden}")
    return lines, places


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
    for key in ("clock", "macros", "pins"):
        same = before[key] == after[key]
        lines.append(f"{key + '_unchanged':<20}{'yes' if same else 'NO':>8}")
        if not same:
            failures.append(f"{key} changed")
            for name in sorted(set(before[key]) | set(after[key])):
                if before[key].get(name) != after[key].get(name):
                    lines.append(f"  {key} {name}: {before[key].get(name)} -> {after[key].get(name)}")

    # Supply grid, shape by shape
    # A base without supply shapes would make any grid compare equal, so it stops the compare.
    if not any(before["supply"].values()):
        fail(f"{base_odb}: no supply shapes to compare")
    changes, places = supply_changes(before, after)
    same = not places
    lines.append(f"{'supply_unchanged':<20}{'yes' if same else 'NO':>8}")
    lines += changes
    if not same:
        failures.append("supply changed: " + (", ".join(places[:4]) + (" and more" if len(places) > 4 else "")))

    summary = len(lines)
    lines += [f"added {n}" for n in added] + [f"removed {n}" for n in removed] + [f"moved {n}" for n in moved]
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:max(10, summary)]))
    if failures:
        fail("; ".join(failures))


if __name__ == "__main__":
    if sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif sys.argv[1] == "verify":
        verify(Stage(sys.argv[2]), sys.argv[3], sys.argv[4])
    elif sys.argv[1] == "chains":
        chains = Stage(sys.argv[2])
        with open(sys.argv[3], "w") as channel:
            channel.write(chain_report(chains.block, chains.get("scan_flop_to")))
    else:
        patch(Stage(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
