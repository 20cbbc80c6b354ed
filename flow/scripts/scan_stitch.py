# ============================================================================
# scan_stitch.py : scan chains by clock domain and location
# ============================================================================

import re
import sys

import odb

from flowdb import Stage, fail, plain, split_tcl_list

stage = Stage(sys.argv[1])
block = stage.block
design = stage.design

scan_prefix = stage.get("scan_flop_to")
chain_max = int(stage.get("scan_chain_max"))
first_stage = re.compile("^" + ".*".join(map(re.escape, stage.get("sync_first_stage").split("*"))) + "$")


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    return bterm


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_location(bterm):
    for bpin in bterm.getBPins():
        return center(bpin.getBBox())
    fail(f"port {bterm.getName()} has no pin")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------
# A flop belongs to the port that its clock comes from, through buffers,
# inverters and clock gates. A gated flop is in its gate's domain.
def clock_source(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return plain(driver.getName())
        inst = driver.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif design.isBuffer(master) or design.isInverter(master):
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_prefix)]
by_domain = {}
for flop in flops:
    by_domain.setdefault(clock_source(flop), []).append(flop)

domains = [split_tcl_list(d) for d in stage.get_list("scan_domains")]
known = {clock for clock, _ in domains}
stray = {clock: len(members) for clock, members in by_domain.items() if clock not in known}
if stray:
    fail(f"flops on clocks without chains: {stray}")


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
def nearest_neighbour(members, start):
    remaining = {id(m): m for m in members}
    points = {id(m): center(m.getBBox()) for m in members}
    order = []
    x, y = start
    while remaining:
        key = min(remaining, key=lambda k: abs(points[k][0] - x) + abs(points[k][1] - y))
        order.append(remaining.pop(key))
        x, y = points[key]
    return order


# A chain that ends on a synchronizer's first stage would put a metastable
# value on scan_out, so the last flop that is not a first stage is moved to
# the end. Several first stages can close a chain.
def keep_sync_off_end(order):
    for i in range(len(order) - 1, -1, -1):
        if not first_stage.match(plain(order[i].getName())):
            return order[:i] + order[i + 1:] + [order[i]]
    fail("every flop of a chain is a synchronizer first stage")


def connect_input(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def qn_net(flop):
    iterm = flop.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, plain(flop.getName()) + "_scan_qn")
        iterm.connect(net)
    return iterm.getNet()


# The RTL ties scan_out low; the tie is cut, and a tie cell left driving
# nothing is removed with its net.
def drive_port(bterm, net):
    old = bterm.getNet()
    bterm.disconnect()
    bterm.connect(net)
    if old is None or old == net or old.getBTerms():
        return
    loads = [i for i in old.getITerms() if i.isInputSignal()]
    if not loads:
        for iterm in list(old.getITerms()):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("TIE") and all(
                    t.getNet() in (None, old) for t in inst.getITerms() if t.isOutputSignal()):
                odb.dbInst_destroy(inst)
        odb.dbNet_destroy(old)


def net_of_port(bterm):
    if bterm.getNet() is None:
        net = odb.dbNet_create(block, plain(bterm.getName()))
        bterm.connect(net)
    return bterm.getNet()


report = []
for clock, indices in domains:
    indices = [int(i) for i in split_tcl_list(indices)]
    members = by_domain.get(clock, [])
    if not members:
        fail(f"no flops on {clock} for chains {indices}")
    count = len(indices)
    length = -(-len(members) // count)
    if length > chain_max:
        fail(f"{len(members)} flops on {clock} need chains of {length}, above {chain_max}")
    # Chains take vertical slices of the flops, so that each stays compact.
    members.sort(key=lambda m: center(m.getBBox()))
    for n, index in enumerate(indices):
        part = members[n * len(members) // count:(n + 1) * len(members) // count]
        scan_in = port(f"scan_in[{index}]")
        scan_out = port(f"scan_out[{index}]")
        order = keep_sync_off_end(nearest_neighbour(part, port_location(scan_in)))
        previous = net_of_port(scan_in)
        for flop in order:
            connect_input(flop.findITerm("SI"), previous)
            previous = qn_net(flop)
        drive_port(scan_out, previous)
        report.append((index, clock, len(order), plain(order[0].getName()), plain(order[-1].getName())))

# ----------------------------------------------------------------------------
# Partition chains at the top
# ----------------------------------------------------------------------------
# Each partition's four chains pass through from the top's own scan ports.
if stage.level == "msix_top":
    parts = split_tcl_list(stage.get("scan_partitions"))
    for name, base in zip(parts[0::2], parts[1::2]):
        inst = block.findInst(name)
        if inst is None:
            fail(f"no partition {name}")
        for i in range(4):
            scan_in = port(f"scan_in[{int(base) + i}]")
            connect_input(inst.findITerm(f"scan_in[{i}]"), net_of_port(scan_in))
            iterm = inst.findITerm(f"scan_out[{i}]")
            if iterm.getNet() is None:
                iterm.connect(odb.dbNet_create(block, f"{name}_scan_out_{i}"))
            drive_port(port(f"scan_out[{int(base) + i}]"), iterm.getNet())
            report.append((int(base) + i, name, None, "", ""))

for index, clock, length, first, last in sorted(report):
    if length is None:
        print(f"chain {index:2d}  through {clock}")
    else:
        print(f"chain {index:2d}  {clock:9s} {length:5d} flops  {first} ... {last}")

stage.write(sys.argv[2])
