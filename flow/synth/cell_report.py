#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cell counts, area and Vt mix of a netlist
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def read_liberty(paths):
    """Area and kind of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    cells[name] = {"area": 0.0, "kind": "logic"}
                    continue
                if name is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(found.group(1))
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cells[name]["kind"] = "clock gate"
                elif re.match(r"\s*ff\s*\(", line) and cells[name]["kind"] == "logic":
                    cells[name]["kind"] = "flop"
                elif re.match(r"\s*latch\s*\(", line) and cells[name]["kind"] == "logic":
                    cells[name]["kind"] = "latch"
                elif re.match(r"\s*memory\s*\(", line):
                    cells[name]["kind"] = "macro"
    return cells


def read_instances(path, top):
    """Cell type of every instance in the top module of a flat netlist."""
    instances = collections.Counter()
    in_top = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if found:
                in_top = found.group(1) == top
                continue
            if re.match(r"\s*endmodule", line):
                in_top = False
                continue
            if not in_top:
                continue
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                instances[found.group(1)] += 1
    return instances


def classify(cell, library):
    if cell not in library:
        return "block"
    kind = library[cell]["kind"]
    if kind != "logic":
        return kind
    if re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def vt_of(cell):
    for suffix, vt in VT_SUFFIX.items():
        if re.search(r"ASAP7_75t" + suffix + "$", cell):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=None,
                        help="fail when SLVT cells exceed this share of the standard cells")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_instances(args.netlist, args.top)
    if not instances:
        sys.exit(f"error: no instances of module {args.top} in {args.netlist}")

    kinds = collections.Counter()
    vts = collections.Counter()
    cell_area = 0.0
    macro_area = 0.0
    for cell, count in instances.items():
        kind = classify(cell, library)
        kinds[kind] += count
        area = library.get(cell, {"area": 0.0})["area"] * count
        if kind in ("macro", "block"):
            macro_area += area
        else:
            cell_area += area
            vts[vt_of(cell) or "other"] += count

    standard = sum(vts.values())
    logic_cells = standard - kinds["buffer"] - kinds["tie"]
    rows = [
        ("Level", args.top),
        ("Standard cells", standard),
        ("Cells without buffers and ties", logic_cells),
        ("Flops", kinds["flop"]),
        ("Latches", kinds["latch"]),
        ("Clock gates", kinds["clock gate"]),
        ("Buffers", kinds["buffer"]),
        ("Inverters", kinds["inverter"]),
        ("Tie cells", kinds["tie"]),
        ("Macros", kinds["macro"]),
        ("Hardened blocks", kinds["block"]),
        ("Cell area (um2)", f"{cell_area:.1f}"),
        ("Macro area (um2)", f"{macro_area:.1f}"),
    ]
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if vts[vt]:
            rows.append((f"{vt} cells", f"{vts[vt]} ({100.0 * vts[vt] / standard:.1f}%)"))
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")

    print()
    print(f"{'Cell':<28} {'Count':>7} {'Area (um2)':>11}")
    for cell, count in sorted(instances.items(), key=lambda item: (-item[1], item[0])):
        area = library.get(cell, {"area": 0.0})["area"] * count
        print(f"{cell:<28} {count:>7} {area:>11.2f}")

    slvt_pct = 100.0 * vts["SLVT"] / standard if standard else 0.0
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        sys.exit(f"error: SLVT is {slvt_pct:.1f}% of the standard cells, above {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
