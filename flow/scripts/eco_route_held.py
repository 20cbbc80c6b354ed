# ============================================================================
# eco_route_held.py : route an ECO's changed nets, every other net held
# ============================================================================
# openroad -python -exit flow/scripts/eco_route_held.py scratch DEF NETS ROUTED_DEF REPORTS ROUNDS [KEEPOUTS]
# openroad -python -exit flow/scripts/eco_route_held.py splice IN_ODB NETS ROUTED_DEF OUT_ODB
#
# On a routed database read back from disk the router finds markers on nets
# that nothing changed, and its later rounds reroute them. So the changed
# nets are routed in a scratch design read from the patched DEF, where every
# other net is held: its wire is copied into special wires, which the
# router takes as fixed. The scratch design comes from the DEF because the
# router crashes on writing its access points into a design read from an
# .odb with nets made special. The routed nets' wires are then read from the
# scratch design's DEF and rebuilt in the patched database.

import os
import sys
import time

import odb

from flowdb import Stage, fail, split_tcl_list


# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The held copy is drawn from the net's DEF statement, not from the wire's
# path shapes, which leave out the router's patches (RECT). A segment is
# the layer's width (the net's rule's, but for a TAPER piece) and extends by
# half of it past each point, or by the point's own extension.
def copy_to_special(net, statement, scale):
    block = net.getBlock()
    tech = block.getTech()
    rule = net.getNonDefaultRule()
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for piece in route_pieces(net, statement):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tech.findLayer(tokens[0])
        index = 1
        taper = False
        if tokens[index] == "TAPER":
            taper = True
            index += 1

        def width_of(layer):
            if rule is not None and not taper:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is not None:
                    return layer_rule.getWidth()
            return layer.getWidth()
        x = y = None
        extension = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                new_x = x if values[0] == "*" else int(values[0]) * scale
                new_y = y if values[1] == "*" else int(values[1]) * scale
                half = width_of(layer) // 2
                new_extension = int(values[2]) * scale if len(values) > 2 else half
                if x is not None:
                    if new_y == y:
                        left, right = sorted([(x, extension), (new_x, new_extension)])
                        odb.dbSBox_create(swire, layer, left[0] - left[1], y - half,
                                          right[0] + right[1], y + half, "NONE")
                    elif new_x == x:
                        low, high = sorted([(y, extension), (new_y, new_extension)])
                        odb.dbSBox_create(swire, layer, x - half, low[0] - low[1],
                                          x + half, high[0] + high[1], "NONE")
                    else:
                        fail(f"net {net.getName()}: diagonal segment in its DEF statement")
                    count += 1
                x, y, extension = new_x, new_y, new_extension
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = [int(v) * scale for v in tokens[index + 2:end]]
                odb.dbSBox_create(swire, layer, x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
                count += 1
                index = end + 1
            else:
                via = tech.findVia(token)
                if via is None:
                    fail(f"net {net.getName()}: unknown via or keyword {token} in its DEF statement")
                odb.dbSBox_create(swire, via, x, y, "NONE")
                count += 1
                layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() \
                    else via.getBottomLayer()
                extension = width_of(layer) // 2
                index += 1
    return count


def route_pieces(net, statement):
    if "+ ROUTED" not in statement:
        fail(f"net {net.getName()}: no ROUTED wiring in its DEF statement")
    body = statement.split("+ ROUTED", 1)[1]
    body = body.split(" + ", 1)[0].rstrip(" ;")
    return body.split(" NEW ")


# ----------------------------------------------------------------------------
# Wires from the scratch DEF
# ----------------------------------------------------------------------------
# The routed nets' ROUTED statements are read from the DEF that the scratch
# design writes and encoded again: a path for each NEW, its points, vias and
# patches (RECT). An ASAP7 DEF from the router has nothing else in them.
def routed_statements(def_file, names):
    statements = {}
    current = None
    text = []
    in_nets = False
    with open(def_file) as channel:
        for line in channel:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    statements["__units__"] = int(line.split()[3])
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if names is None or name in names else None
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    statements[current] = " ".join(text)
                    current = None
    return statements


def encode(net, statement, scale):
    block = net.getBlock()
    tech = block.getTech()
    pieces = route_pieces(net, statement)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    rule = net.getNonDefaultRule()
    for piece in pieces:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tech.findLayer(tokens[0])
        if layer is None:
            fail(f"net {net.getName()}: unknown layer {tokens[0]}")
        index = 1
        layer_rule = rule.getLayerRule(layer) if rule is not None else None
        if tokens[index] == "TAPER":
            layer_rule = None
            index += 1
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = x if values[0] == "*" else int(values[0]) * scale
                y = y if values[1] == "*" else int(values[1]) * scale
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]) * scale)
                else:
                    encoder.addPoint(x, y)
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                encoder.addRect(*[int(v) * scale for v in tokens[index + 2:end]])
                index = end + 1
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(token)
                    if block_via is None:
                        fail(f"net {net.getName()}: unknown via or keyword {token}")
                    encoder.addVia(block_via)
                index += 1
    encoder.end()


# ----------------------------------------------------------------------------
# Route in the scratch design
# ----------------------------------------------------------------------------
def scratch(def_file, nets_file, wires_def, reports, rounds, keepouts_file=None):
    stage = Stage()
    stage.tech.readLef(stage.get("tech_lef"))
    for lef in stage.get_list("cell_lefs") + stage.get_list("macro_lefs"):
        stage.tech.readLef(lef)
    stage.design.readDef(def_file)
    block = stage.design.getBlock()
    names = {line.strip() for line in open(nets_file) if line.strip()}
    routed = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            continue
        if net.isSpecial():
            fail(f"{name} is a supply net")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        routed.append(net)

    start = time.time()
    statements = routed_statements(def_file, None)
    units = statements.pop("__units__", None)
    dbu = block.getDbUnitsPerMicron()
    if units is None or dbu % units:
        fail(f"{def_file}: DEF units {units} do not divide the design's {dbu}")
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names or net.getWire() is None:
            continue
        shapes += copy_to_special(net, statements[net.getName()], dbu // units)
        odb.dbWire_destroy(net.getWire())
        net.clearGuides()
        net.setSpecial()
        held += 1
    # Keepouts: boxes added to a held net where a routed net came too close
    # to its corner in an earlier pass (the router does not check corner
    # spacing against special wires)
    keepouts = 0
    if keepouts_file:
        for line in open(keepouts_file):
            fields = line.split()
            if not fields:
                continue
            net = block.findNet(fields[0])
            if net is None or not net.isSpecial():
                fail(f"keepout on {fields[0]}, which is not a held net")
            box = [int(round(float(v) * dbu)) for v in fields[2:6]]
            odb.dbSBox_create(list(net.getSWires())[0], block.getTech().findLayer(fields[1]), *box, "NONE")
            keepouts += 1
    print(f"ECO: {held} nets held as {shapes} special shapes and {keepouts} keepouts, {len(routed)} nets to route "
          f"({time.time() - start:.0f} s)", flush=True)

    min_layer = stage.get("min_layer")
    max_layer = stage.get("max_layer")
    clock_layer = stage.get("min_clock_layer")
    stage.tcl(f"set_routing_layers -signal {min_layer}-{max_layer} -clock {clock_layer}-{max_layer}")
    stage.tcl(f"source {stage.get('platform_dir')}/fastroute.tcl")
    stage.tcl(f"global_route -congestion_report_file {reports}/6_4_eco_held_congestion.rpt")
    start = time.time()
    stage.tcl(f"detailed_route -droute_end_iter {rounds} -output_drc {reports}/6_4_eco_held_drc.rpt -verbose 1")
    markers = int(stage.tcl("drt::detailed_route_num_drvs"))
    print(f"ECO: detailed route of the changed nets took {time.time() - start:.0f} s, "
          f"router's own count {markers} markers", flush=True)

    open_nets = [n.getName() for n in routed
                 if n.getWire() is None and n.getITermCount() + n.getBTermCount() > 1]
    if open_nets:
        fail(f"changed nets left open: {open_nets[:10]}")
    stage.tcl(f"write_def {wires_def}")
    with open(f"{reports}/6_4_eco_held.rpt", "w") as channel:
        channel.write(f"held_nets {held}\nheld_shapes {shapes}\nrouted_nets {len(routed)}\n"
                      f"router_markers {markers}\n")
        channel.writelines(f"routed {n.getName()}\n" for n in routed)


def splice(in_odb, nets_file, wires_def, out_odb):
    stage = Stage(in_odb)
    names = {line.strip() for line in open(nets_file) if line.strip()}
    statements = routed_statements(wires_def, names)
    units = statements.pop("__units__", None)
    if units is None or stage.dbu % units:
        fail(f"{wires_def}: DEF units {units} do not divide the database's {stage.dbu}")
    spliced = 0
    for name in sorted(names):
        net = stage.block.findNet(name)
        if net is None:
            continue
        if name not in statements:
            if net.getITermCount() + net.getBTermCount() > 1:
                fail(f"net {name}: no wiring in {wires_def}")
            continue
        encode(net, statements[name], stage.dbu // units)
        spliced += 1
    print(f"ECO: wires of {spliced} nets spliced into the database", flush=True)
    stage.write(out_odb)


if __name__ == "__main__":
    if sys.argv[1] == "scratch":
        scratch(*sys.argv[2:8])
    elif sys.argv[1] == "splice":
        splice(*sys.argv[2:6])
    else:
        fail(f"unknown mode {sys.argv[1]}")
