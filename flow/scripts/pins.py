# ============================================================================
# pins.py : port placement by edge, layer and span
# ============================================================================

import math
import sys

import odb

from flowdb import Stage, die_edges, fail, natural_key, plain, select_ports, split_tcl_list

stage = Stage(sys.argv[1])
block = stage.block
tech = block.getDb().getTech()


# ----------------------------------------------------------------------------
# Tracks free of supply straps
# ----------------------------------------------------------------------------
def strap_windows():
    windows = {}
    for strap in stage.get_list("straps"):
        layer, width, spacing, pitch, offset = split_tcl_list(strap)
        width, spacing, pitch, offset = (stage.to_dbu(float(v)) for v in (width, spacing, pitch, offset))
        margin = stage.to_dbu(0.2)
        windows[layer] = (pitch, offset - margin, offset + 2 * width + spacing + margin)
    return windows


windows = strap_windows()


def free_tracks(layer_name, low, high):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no tracks on {layer_name}")
    positions = grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY()
    core = block.getCoreArea()
    origin = core.xMin() if layer.getDirection() == "VERTICAL" else core.yMin()
    result = []
    for position in positions:
        if position < low or position > high:
            continue
        if layer_name in windows:
            pitch, start, end = windows[layer_name]
            phase = (position - origin - start) % pitch
            if phase <= end - start:
                continue
        result.append(position)
    return result


# ----------------------------------------------------------------------------
# Port selection
# ----------------------------------------------------------------------------
bterms = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
taken = set()


def select(patterns):
    chosen = []
    for name in select_ports(bterms, patterns):
        if name not in taken:
            taken.add(name)
            chosen.append(bterms[name])
    return chosen


# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
used = set()


def pin_length(layer):
    area = layer.getArea() * stage.dbu * stage.dbu
    return max(stage.to_dbu(0.144), int(math.ceil(area / layer.getWidth())))


def make_pin(bterm, edge, layer_name, position):
    orientation, line, _, _, outward = edge
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    length = pin_length(layer)
    inner = line - outward * length
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    if orientation == "horizontal":
        odb.dbBox_create(bpin, layer, position - half, min(line, inner), position + half, max(line, inner))
    else:
        odb.dbBox_create(bpin, layer, min(line, inner), position - half, max(line, inner), position + half)
    bpin.setPlacementStatus("FIRM")
    used.add((layer_name, position))


def spread(bterm_list, edge, layers, low, high):
    per_layer = [bterm_list[i::len(layers)] for i in range(len(layers))]
    for layer_name, group in zip(layers, per_layer):
        tracks = [t for t in free_tracks(layer_name, low, high) if (layer_name, t) not in used]
        if len(group) > len(tracks):
            fail(f"{len(group)} pins on {layer_name} but {len(tracks)} free tracks between "
                 f"{stage.to_um(low):.3f} and {stage.to_um(high):.3f} um")
        step = len(tracks) / max(len(group), 1)
        for i, bterm in enumerate(group):
            make_pin(bterm, edge, layer_name, tracks[int((i + 0.5) * step)])


def connected_pin_center(bterm, inst_name):
    net = bterm.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        if plain(iterm.getInst().getName()) == inst_name:
            box = iterm.getBBox()
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


def align(bterm_list, edge, layers, inst_name):
    orientation = edge[0]
    for bterm in bterm_list:
        center = connected_pin_center(bterm, inst_name)
        if center is None:
            fail(f"{bterm.getName()} reaches no pin of {inst_name}")
        target = center[0] if orientation == "horizontal" else center[1]
        best = None
        for layer_name in layers:
            window = stage.to_dbu(2.0)
            for track in free_tracks(layer_name, target - window, target + window):
                if (layer_name, track) in used:
                    continue
                if best is None or abs(track - target) < abs(best[1] - target):
                    best = (layer_name, track)
            if best is not None:
                break
        if best is None:
            fail(f"no free track near {stage.to_um(target):.3f} um for {bterm.getName()}")
        make_pin(bterm, edge, best[0], best[1])


# ----------------------------------------------------------------------------
# Groups in order
# ----------------------------------------------------------------------------
edges = die_edges(block)
for group in stage.get_list("pin_groups"):
    edge_name, layers, span, patterns = split_tcl_list(group)
    if edge_name not in edges:
        fail(f"edge {edge_name} is not an edge of this outline ({sorted(edges)})")
    edge = edges[edge_name]
    layers = split_tcl_list(layers)
    chosen = select(patterns)
    if not chosen:
        fail(f"no port matches {patterns}")
    span_words = split_tcl_list(span)
    _, _, start, end, _ = edge
    if span_words[0] == "align":
        align(chosen, edge, layers, span_words[1])
    elif span_words[0] == "between":
        first = block.findInst(span_words[1]).getBBox()
        second = block.findInst(span_words[2]).getBBox()
        if edge[0] == "horizontal":
            low, high = sorted((first.xMax(), second.xMin()))
        else:
            low, high = sorted((first.yMax(), second.yMin()))
        spread(chosen, edge, layers, low, high)
    else:
        low = start + int(float(span_words[0]) * (end - start))
        high = start + int(float(span_words[1]) * (end - start))
        spread(chosen, edge, layers, low, high)
    print(f"{edge_name:12s} {' '.join(layers):6s} {len(chosen):4d} pins  {patterns}")

missing = sorted((n for n in bterms if n not in taken), key=natural_key)
if missing:
    fail(f"{len(missing)} ports have no pin group: {' '.join(missing[:20])}")

stage.write(sys.argv[2])
