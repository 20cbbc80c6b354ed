# ============================================================================
# flowdb.py : stage database and settings access for scripts
# ============================================================================

import os
import re
import sys

import openroad


def split_tcl_list(text):
    items = []
    i = 0
    n = len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        if text[i] == "{":
            depth = 1
            j = i + 1
            while j < n and depth:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < n and not text[j].isspace():
                j += 1
            items.append(text[i:j])
            i = j
    return items


class Stage:
    def __init__(self, odb_path=None):
        self.level = os.environ["LEVEL"]
        self.root_build = os.environ["BUILD_DIR"]
        self.build = os.path.join(self.root_build, self.level)
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.tcl("source flow/settings/common.tcl")
        self.tcl(f"source flow/settings/{self.level}.tcl")
        openroad.set_thread_count(int(self.get("thread_count")))
        if odb_path:
            self.design.readDb(odb_path)
        self.block = self.design.getBlock() if odb_path else None
        self.db = self.block.getDb() if odb_path else None
        self.dbu = self.block.getDbUnitsPerMicron() if odb_path else 1000

    def tcl(self, command):
        return self.design.evalTclString(command)

    def get(self, name):
        return self.tcl(f"set {name}")

    def get_float(self, name):
        return float(self.get(name))

    def get_list(self, name):
        return split_tcl_list(self.get(name))

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_um(self, dbu):
        return dbu / self.dbu

    def write(self, path):
        self.design.writeDb(path)


def fail(message):
    print(f"[ERROR] {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", plain(name))]


# ----------------------------------------------------------------------------
# Edges of the die outline
# ----------------------------------------------------------------------------
# An outer edge is named by the way it faces. The inner edges of an L are
# named as sides of the notch: notch_west is its vertical edge, notch_south
# its horizontal one.
NOTCH_SIDE = {"east": "notch_west", "west": "notch_east", "north": "notch_south", "south": "notch_north"}


def die_edges(block):
    die = block.getDieArea()
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    edges = {}
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            facing = "south" if x2 > x1 else "north"
            outer = y1 == (die.yMin() if facing == "south" else die.yMax())
            edge = ("horizontal", y1, min(x1, x2), max(x1, x2), -1 if facing == "south" else 1)
        else:
            facing = "east" if y2 > y1 else "west"
            outer = x1 == (die.xMax() if facing == "east" else die.xMin())
            edge = ("vertical", x1, min(y1, y2), max(y1, y2), 1 if facing == "east" else -1)
        edges[facing if outer else NOTCH_SIDE[facing]] = edge
    return edges


# ----------------------------------------------------------------------------
# Port patterns
# ----------------------------------------------------------------------------
# A pattern is a glob on the port name without its bit index, or a bit range
# such as scan_in[0:7]. Ports come out in pattern order, buses by bit.
def select_ports(bterms, patterns):
    names = []
    for pattern in split_tcl_list(patterns):
        bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if bits:
            base, first, last = bits.group(1), int(bits.group(2)), int(bits.group(3))
            found = [f"{base}[{i}]" for i in range(first, last + 1)]
        else:
            expression = re.compile("^" + ".*".join(map(re.escape, pattern.split("*"))) + r"(\[\d+\])?$")
            found = sorted((n for n in bterms if expression.match(n)), key=natural_key)
        names.extend(n for n in found if n in bterms and n not in names)
    return names
