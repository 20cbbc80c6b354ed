# ============================================================================
# chains.py : scan chains traced in the netlists and checked
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("msix_bank", "msix_frontend", "msix_top")
PARTITIONS = {"u_bank0": 0, "u_bank1": 4, "u_bank2": 8, "u_bank3": 12, "u_frontend": 16}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Written by OpenROAD: one cell per statement, named connections, escaped
# names ending at white space, concatenations only on multi-bit ports.
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.assigns = {}


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path):
    modules = {}
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", Path(path).read_text()))
    i = 0
    module = None
    while i < len(tokens):
        word = tokens[i]
        if word == "module":
            module = Module(tokens[i + 1])
            modules[module.name] = module
            i = tokens.index(";", i) + 1
        elif word == "endmodule":
            module = None
            i += 1
        elif word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", i)
            body = tokens[i + 1:end]
            names = []
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                names = [n for part in body[5:] if part != "," for n in expand(part, msb, lsb)]
            else:
                names = [part for part in body if part != ","]
            if word == "input":
                module.inputs.update(names)
            elif word == "output":
                module.outputs.update(names)
            i = end + 1
        elif word == "assign":
            end = tokens.index(";", i)
            module.assigns[tokens[i + 1]] = tokens[i + 3]
            i = end + 1
        else:
            master, name = word, tokens[i + 1]
            end = tokens.index(";", i)
            body = tokens[i + 3:end - 1]
            pins = {}
            j = 0
            while j < len(body):
                if body[j] == ".":
                    pin = body[j + 1]
                    close = j + 3
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(body[close], 0)
                        close += 1
                    value = [t for t in body[j + 3:close - 1] if t not in "{},"]
                    if len(value) == 1:
                        pins[pin] = value[0]
                    else:
                        for k, net in enumerate(value):
                            pins[f"{pin}[{len(value) - 1 - k}]"] = net
                    j = close
                else:
                    j += 1
            module.cells[name] = (master, pins)
            i = end + 1
    return modules


def read_model_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            body = match.group(2)
            names = set(re.findall(r"output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            outputs[match.group(1)] = names
    return outputs


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, (master, pins) in module.cells.items():
                if master in modules:
                    outputs = modules[master].outputs
                else:
                    outputs = self.cell_outputs.get(master, set())
                for pin, net in pins.items():
                    if pin in outputs or pin.split("[")[0] in outputs:
                        drivers.setdefault(net, []).append((name, pin))
            for net, source in module.assigns.items():
                drivers.setdefault(net, []).append((None, source))
            self.drivers[module.name] = drivers
        self.memo = {}

    # Walks back from an output port to the input port that feeds it, and
    # returns that port, the scan flops passed and the inversions.
    def trace(self, module_name, port):
        key = (module_name, port)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        inversions = 0
        net = port
        seen = set()
        while True:
            if net in seen:
                result = (None, flops, inversions, f"loop at {net}")
                break
            seen.add(net)
            if net in module.inputs:
                result = (net, flops, inversions, None)
                break
            source = drivers.get(net, [])
            if len(source) != 1:
                result = (None, flops, inversions, f"{net} has {len(source)} drivers")
                break
            name, pin = source[0]
            if name is None:
                net = pin
                continue
            master, pins = module.cells[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            elif master in self.modules:
                start, inner, inner_inversions, error = self.trace(master, pin)
                flops += [f"{name}/{flop}" for flop in inner]
                inversions += inner_inversions
                if error:
                    result = (None, flops, inversions, f"{name}: {error}")
                    break
                net = pins.get(start)
            else:
                result = (None, flops, inversions, f"{net} driven by {master} {name}/{pin}")
                break
            if net is None:
                result = (None, flops, inversions, f"open input on {name}")
                break
        self.memo[key] = result
        return result

    def scan_flops(self, module_name):
        return [n for n, (m, _) in self.modules[module_name].cells.items() if SCAN_FLOP.match(m)]


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def stitcher_lengths(level_dir):
    lengths = {}
    log = level_dir / "logs" / "4_2_scan.log"
    if log.exists():
        for line in log.read_text().splitlines():
            match = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    # A level patched by the ECO has no stitch log of its own: the patch
    # adds its flops to existing chains and reports their lengths.
    report = level_dir / "reports" / "eco_scan_chains.rpt"
    if not lengths and report.exists():
        for line in report.read_text().splitlines():
            match = re.match(r"chain (\d+) length (\d+) ends at", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def simulated_lengths(log):
    found = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"SCAN chain (\d+) (length (\d+)\s+(inverted|true)|no shift)", line)
        if match:
            chain = int(match.group(1))
            if match.group(3):
                found[chain] = (int(match.group(3)), match.group(4) == "inverted")
            else:
                found[chain] = None
    return found


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
# The flop in the middle of the bank's chain 1 gets its scan input tied low.
def cut_chain(design, source, target):
    _, flops, _, error = design.trace("msix_bank", "scan_out[1]")
    if error or not flops:
        print(f"bank chain 1 cannot be traced: {error}")
        return 1
    flop = flops[len(flops) // 2]
    for level in LEVELS:
        text = (source / f"{level}.v").read_text()
        if level == "msix_bank":
            start = re.search(r" " + re.escape(flop) + r"\s+\(", text).start()
            end = text.index(";", start)
            statement = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
            text = text[:start] + statement + text[end:]
        (target / f"{level}.v").write_text(text)
    print(f"cut: msix_bank {flop} (flop {len(flops) - len(flops) // 2} of {len(flops)} from scan_in[1]), SI tied low")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--logs", required=True, help="folder that holds each level's flow logs")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--longest", type=int, default=1200)
    parser.add_argument("--simulation")
    parser.add_argument("--cut", help="write a copy of the netlists with bank chain 1 cut here")
    args = parser.parse_args()

    modules = {}
    for level in LEVELS:
        modules.update(read_netlist(Path(args.netlists) / f"{level}.v"))
    design = Design(modules, read_model_outputs(args.models))
    if args.cut:
        return cut_chain(design, Path(args.netlists), Path(args.cut))
    failures = []

    # Traced chains
    traced = {}
    covered = {}
    for chain in range(args.chains):
        start, flops, inversions, error = design.trace("msix_top", f"scan_out[{chain}]")
        if error is None and start != f"scan_in[{chain}]":
            error = f"starts at {start}"
        traced[chain] = (len(flops), inversions % 2 == 1, error)
        if error:
            failures.append(f"chain {chain}: netlist trace broken after {len(flops)} flops, {error}")
        for flop in flops:
            covered[flop] = covered.get(flop, 0) + 1

    # Every scan flop on exactly one chain
    flop_total = len(design.scan_flops("msix_top"))
    for instance in PARTITIONS:
        flop_total += len(design.scan_flops(modules["msix_top"].cells[instance][0]))
    twice = [f for f, n in covered.items() if n > 1]
    if len(covered) != flop_total or twice:
        failures.append(f"{flop_total} scan flops, {len(covered)} on chains, {len(twice)} on two chains")

    # Stitcher's own counts
    logs = Path(args.logs)
    stitched = {}
    for level, base in (("msix_bank", None), ("msix_frontend", 16), ("msix_top", 20)):
        lengths = stitcher_lengths(logs / level)
        if not lengths:
            failures.append(f"no chain lengths in {level}'s stitch log")
        for chain, length in lengths.items():
            if level == "msix_bank":
                for bank in range(4):
                    stitched[4 * bank + chain] = length
            elif level == "msix_frontend":
                stitched[16 + chain] = length
            elif chain >= 20:
                stitched[chain] = length

    simulated = simulated_lengths(args.simulation) if args.simulation else {}
    if args.simulation and len(simulated) != args.chains:
        failures.append(f"simulation reported {len(simulated)} of {args.chains} chains")

    print(f"{'chain':>5}  {'section':<12} {'stitched':>8} {'netlist':>8} {'simulated':>9}  inverted  result")
    for chain in range(args.chains):
        section = next((n for n, b in PARTITIONS.items() if b <= chain < b + 4), "msix_top")
        length, inverted, error = traced[chain]
        expected = stitched.get(chain)
        problems = []
        if error:
            problems.append("trace broken")
        if expected is not None and expected != length:
            problems.append("netlist differs from stitch log")
        if length > args.longest:
            problems.append(f"longer than {args.longest}")
        shown = "-"
        if args.simulation:
            result = simulated.get(chain)
            if result is None:
                problems.append("does not shift")
            else:
                shown = str(result[0])
                if result[0] != length or (expected is not None and result[0] != expected):
                    problems.append("simulated length differs")
                if result[1] != inverted:
                    problems.append("inversion differs")
        if problems:
            failures.append(f"chain {chain}: {', '.join(problems)}")
        print(f"{chain:5d}  {section:<12} {expected if expected is not None else '-':>8} {length:8d} {shown:>9}  "
              f"{'yes' if inverted else 'no':<8}  {'; '.join(problems) or 'ok'}")
    print(f"scan flops {flop_total}, on chains {len(covered)}")

    for failure in failures:
        print("FAIL " + failure)
    print("SCAN " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
