# Revision 1 routing with every other wire held

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
start = time.time()

# Reach of the held wires around the changed nets' pins, in um
HELD_MARGIN = 60

# Layers for the changed nets, with Metal1 for pin access alone
BOTTOM_LAYER = "Metal2"
TOP_LAYER = "Metal3"
CHANGED_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


def log(message):
    print(f"revision routing: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"revision routing: FAIL: {message}", flush=True)
    sys.exit(1)


def read_nets(path):
    """Return each net's name and the text of its entry in a DEF's NETS section."""
    nets = {}
    name = None
    lines = []
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("    - ") or line.startswith("END NETS"):
                if name is not None:
                    nets[name] = "".join(lines)
                if line.startswith("END NETS"):
                    break
                name = line.split()[1]
                lines = []
            lines.append(line)
    return nets


def parse_routing(entry):
    """Return the routing statements of a net's DEF entry as lists of tokens."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", entry)
    if match is None:
        return []
    body = entry[match.end():]
    body = re.split(r"\s\+ (?!ROUTED|FIXED|COVER)|;", body)[0]
    statements = re.split(r"\s(?:NEW)\s", " " + body)
    return [statement.split() for statement in statements if statement.strip()]


def statement_shapes(tokens, layer_widths, via_layers):
    """Return the boxes and vias of one routing statement, as the DEF defines them."""
    layer = tokens[0]
    boxes = []
    vias = []
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            width = layer_widths[layer]
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous is not None:
                (x1, y1, e1), (x2, y2, e2) = sorted([previous, point])
                if y1 == y2:
                    boxes.append((layer, x1 - e1, y1 - width // 2, x2 + e2, y2 + width // 2))
                elif x1 == x2:
                    (x1, y1, e1), (x2, y2, e2) = sorted([previous, point], key=lambda p: (p[1], p[0]))
                    boxes.append((layer, x1 - width // 2, y1 - e1, x2 + width // 2, y2 + e2))
                else:
                    fail(f"diagonal segment in {' '.join(tokens)}")
            previous = point
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            boxes.append((layer, previous[0] + values[0], previous[1] + values[1],
                          previous[0] + values[2], previous[1] + values[3]))
            index += 7
        elif token in via_layers:
            vias.append((token, previous[0], previous[1]))
            bottom, top = via_layers[token]
            layer = top if layer == bottom else bottom
            index += 1
        else:
            fail(f"unparsed token {token} in {' '.join(tokens)}")
    return boxes, vias


# Read the changed design from its DEF
# The router reads a database made from the DEF. A database read from the
# .odb stopped it, as the flow's notes on ECOs warn.
tech = Tech()
lefs = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"), os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")]
lefs += os.environ["ADDITIONAL_LEFS"].split()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
edit_def = os.path.join(build_dir, "revision_edit.def")
design.readDef(edit_def)
block = design.getBlock()
db_tech = block.getTech()
changed = [line.strip() for line in open(os.path.join(build_dir, "revision_nets.txt")) if line.strip()]
routed = [name for name in changed if block.findNet(name) is not None]
log(f"read the design, {len(routed)} nets to route: {' '.join(routed)}")

# List the layers of the changed nets in the start database
# Routing a net again removes its old wires, so a changed net with a shape
# above Metal3 would change a layer that the change must leave alone.
start_nets = read_nets(os.environ["START_DEF"])
for name in changed:
    if name not in start_nets:
        log(f"{name}: new net")
        continue
    layers = set()
    for tokens in parse_routing(start_nets[name]):
        layers.add(tokens[0])
        layers.update(via_layer for via_layer in tokens if via_layer.startswith("Via"))
    layers = {layer.split("_")[0] for layer in layers}
    log(f"{name}: start wires on {' '.join(sorted(layers)) or 'no layer'}")
    if not layers <= CHANGED_LAYERS:
        fail(f"{name} has wires on {' '.join(sorted(layers - CHANGED_LAYERS))}, which the change must leave alone")

# Find the area of the change
boxes = [iterm.getBBox() for name in routed for iterm in block.findNet(name).getITerms()]
dbu = block.getDbUnitsPerMicron()
margin = HELD_MARGIN * dbu
area = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
        max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
log("area of the change: " + " ".join(f"{value / dbu:.1f}" for value in area) + " um")

# Hold every wire in the area as special wiring
# The router moves the wires of nets near the ones that it routes, so each
# net with a shape in the area becomes a special net with its shapes as fixed
# special wires. Nets outside it lose their wires in this scratch database
# and are marked special so that the router leaves them alone. No net but the
# changed ones is written back.
layer_widths = {layer.getName(): layer.getWidth() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"}
via_layers = {}
for via in db_tech.getVias():
    via_layers[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName())
for via in block.getVias():
    via_layers[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName())
entries = read_nets(edit_def)
held_nets = 0
held_shapes = 0
cleared_nets = 0
for net in block.getNets():
    name = net.getName()
    if name in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = []
    vias = []
    for tokens in parse_routing(entries[name]):
        statement_boxes, statement_vias = statement_shapes(tokens, layer_widths, via_layers)
        shapes += statement_boxes
        vias += statement_vias
    near = any(box[1] < area[2] and box[3] > area[0] and box[2] < area[3] and box[4] > area[1] for box in shapes)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    if not near:
        cleared_nets += 1
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in shapes:
        odb.dbSBox_create(special, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
    for via_name, x, y in vias:
        via = db_tech.findVia(via_name)
        if via is None:
            via = block.findVia(via_name)
        odb.dbSBox_create(special, via, x, y, "NONE")
    held_nets += 1
    held_shapes += len(shapes) + len(vias)
log(f"held {held_nets} nets with {held_shapes} shapes as special wiring, cleared {cleared_nets} nets outside the area")

# Route the changed nets on the lower layers
design.evalTclString(f"set_routing_layers -signal {BOTTOM_LAYER}-{TOP_LAYER}")
design.evalTclString(f"set_global_routing_layer_adjustment {BOTTOM_LAYER}-{TOP_LAYER} 0.3")
design.evalTclString("global_route -verbose")
log("global route done")
drc_report = os.path.join(build_dir, "revision_route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 20 -verbose 1")
violations = open(drc_report).read().count("violation type:") if os.path.exists(drc_report) else -1
log(f"detailed route done, {violations} violations")
if violations != 0:
    fail(f"the router left {violations} violations, see {drc_report}")
route_def = os.path.join(build_dir, "revision_route.def")
design.evalTclString(f"write_def {route_def}")

# Check that the new wires stay in the area
# Outside it the scratch database holds no wire of other nets, so a new wire
# there could cross one unseen.
routes = read_nets(route_def)
for name in routed:
    for tokens in parse_routing(routes[name]):
        statement_boxes, statement_vias = statement_shapes(tokens, layer_widths, via_layers)
        for layer, x1, y1, x2, y2 in statement_boxes:
            if x1 < area[0] or y1 < area[1] or x2 > area[2] or y2 > area[3]:
                fail(f"{name} has a {layer} wire at ({x1 / dbu:.2f}, {y1 / dbu:.2f}) outside the area of held wires")
log("every new wire lies in the area of held wires")

# Splice the new wires into the changed database
# Each changed net's wiring is copied from the router's DEF, statement by
# statement, into the database that the netlist change wrote.
target = odb.dbDatabase.create()
odb.read_db(target, os.path.join(build_dir, "revision_edit.odb"))
target_block = target.getChip().getBlock()
target_tech = target.getTech()
for name in routed:
    net = target_block.findNet(name)
    if net is None:
        fail(f"no net {name} in the changed database")
    statements = parse_routing(routes[name])
    if not statements:
        fail(f"the router left {name} without wires")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for tokens in statements:
        layer = target_tech.findLayer(tokens[0])
        encoder.newPath(layer, "ROUTED")
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                previous = (x, y)
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                encoder.addRect(*values)
                index += 7
            else:
                via = target_tech.findVia(token)
                if via is None:
                    fail(f"{name} uses via {token}, which is not in the kit's technology")
                encoder.addTechVia(via)
                index += 1
    encoder.end()
    log(f"{name}: {len(statements)} routing statements spliced")
odb.write_db(target, os.path.join(build_dir, "revision_routed.odb"))
log("wrote revision_routed.odb")
