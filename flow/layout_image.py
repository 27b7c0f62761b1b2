#!/usr/bin/env python3
# ==============================================================================
# layout_image.py  Picture of the final block by unit
# ==============================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    sys.exit(f"layout image: {text}")


if len(sys.argv) != 3:
    fail("usage: layout_image.py DEF PNG")
def_file, png_file = sys.argv[1], sys.argv[2]
if not os.path.isfile(def_file):
    fail(f"no DEF {def_file}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

# Legend label, instance path pattern, colour
units = [
    ("u_enq",        r"^u_enq/",                  0xe377c2),
    ("g_bank[0]",    r"^g_bank\[0\]\.u_bank/",    0xaec7e8),
    ("g_bank[1]",    r"^g_bank\[1\]\.u_bank/",    0xffbb78),
    ("g_bank[2]",    r"^g_bank\[2\]\.u_bank/",    0x98df8a),
    ("g_bank[3]",    r"^g_bank\[3\]\.u_bank/",    0xff9896),
    ("g_bank[4]",    r"^g_bank\[4\]\.u_bank/",    0xc5b0d5),
    ("g_bank[5]",    r"^g_bank\[5\]\.u_bank/",    0xdbdb8d),
    ("g_bank[6]",    r"^g_bank\[6\]\.u_bank/",    0xf7b6d2),
    ("g_bank[7]",    r"^g_bank\[7\]\.u_bank/",    0x9edae5),
    ("u_bitmap",     r"^u_bitmap/",               0x1f77b4),
    ("u_pick",       r"^u_pick/",                 0xff7f0e),
    ("u_replenish",  r"^u_replenish/",            0x2ca02c),
    ("u_reg_block",  r"^u_reg_block/",            0x9467bd),
    ("u_reg_bridge", r"^u_reg_bridge/",           0x8c564b),
    ("u_queue",      r"^u_queue/",                0xbcbd22),
]

clock_cell_colour = 0x000000
other_cell_colour = 0xb0b0b0
macro_colour      = 0x505050
region_colour     = 0xd62728
trunk_colour      = 0x000000
die_colour        = 0x808080

# Buffers that the repair and timing steps insert, named by the tool
repair_name   = re.compile(r"^(hold|wire|load_slew|rebuffer|split|clone|input|output|max_cap|max_length)[0-9]+$")
skipped_cells = re.compile(r"^(FILLER|DECAP|TAPCELL)")

trunk_port   = "clk_core"
clock_ports  = ["clk_core", "clk_reg"]
trunk_layers = ["M6", "M7"]

# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

tech_lef  = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.join(lef_dir, "fakeregfile_128x64.lef")]
for path in [tech_lef] + cell_lefs:
    if not os.path.isfile(path):
        fail(f"no LEF {path}")

with open(tech_lef) as source:
    tech_text = source.read()
wire_width = {}
for metal in trunk_layers:
    match = re.search(rf"^LAYER {metal}\s.*?^\s*WIDTH ([0-9.]+) ;", tech_text, re.M | re.S)
    if match is None:
        fail(f"no width of {metal} in {tech_lef}")
    wire_width[metal] = float(match.group(1))

# Master name -> size, block flag, and each pin's direction and use
masters = {}
for path in cell_lefs:
    with open(path) as source:
        lef_text = source.read()
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef_text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
            use = re.search(r"USE (\S+) ;", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  use.group(1) if use else "SIGNAL")
        masters[match.group(1)] = {
            "size":  (float(size.group(1)), float(size.group(2))),
            "block": re.search(r"CLASS BLOCK", body) is not None,
            "pins":  pins,
        }
if not masters:
    fail(f"no cell masters in {lef_dir}")

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

with open(def_file) as source:
    def_text = source.read()


def section(name):
    start = re.search(rf"^{name} \d+ ;", def_text, re.M)
    end = re.search(rf"^END {name}\s*$", def_text, re.M)
    if start is None or end is None:
        fail(f"no {name} section in {def_file}")
    return start.end(), end.start()


units_per_dbu = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
if units_per_dbu is None or die_area is None:
    fail(f"no units or die area in {def_file}")
micron = 1.0 / int(units_per_dbu.group(1))
die = db.DBox(*(int(value) * micron for value in die_area.groups()))

# Regions
start, end = section("REGIONS")
regions = {}
for match in re.finditer(r"- (\S+)((?:\s*\( -?\d+ -?\d+ \)\s*\( -?\d+ -?\d+ \))+)", def_text[start:end]):
    corners = [int(value) * micron for value in re.findall(r"-?\d+", match.group(2))]
    regions[match.group(1)] = [db.DBox(*corners[index:index + 4]) for index in range(0, len(corners), 4)]
if not regions:
    fail(f"no regions in {def_file}")

# Components, with a location where placed
start, end = section("COMPONENTS")
components = {}
location = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
for match in re.finditer(r"- (\S+) (\S+)([^;]*);", def_text[start:end]):
    name, master = match.group(1), match.group(2)
    if master not in masters:
        fail(f"no LEF macro {master} for {name}")
    placed = location.search(match.group(3))
    if placed:
        x, y, orient = int(placed.group(1)) * micron, int(placed.group(2)) * micron, placed.group(3)
        components[name] = (master, x, y, orient)
    else:
        components[name] = (master, None, None, None)
if not components:
    fail(f"no components in {def_file}")

# Nets: pins of each net, the net of each instance pin, and each statement's
# place in the text for its wires
start, end = section("NETS")
net_pins = {}
net_text = {}
pin_net = {}
connection = re.compile(r"\( (\S+) (\S+) \)")
for match in re.finditer(r"- (\S+)([^;]*);", def_text[start:end]):
    name = match.group(1)
    head = match.group(2).split(" + ", 1)[0]
    pins = connection.findall(head)
    net_pins[name] = pins
    net_text[name] = (start + match.start(2), start + match.end(2))
    for instance, pin in pins:
        if instance != "PIN":
            pin_net[(instance, pin)] = name

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The same walk as scripts/clock_network.tcl: buffers and inverters repeat
# the clock, a clock gate passes it on from its clock pin, and a net that
# drives either with some fanout is a trunk.
repeater_master = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
gate_master = re.compile(r"^ICG")
instance_pins = {}
for (instance, pin), net in pin_net.items():
    instance_pins.setdefault(instance, []).append((pin, net))


def clock_network(port):
    port_net = next((net for net, pins in net_pins.items() if ("PIN", port) in pins), None)
    if port_net is None:
        fail(f"no net on port {port}")
    trunks, repeaters, seen, queue = set(), set(), set(), [port_net]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in net_pins[net]:
            if instance not in components:
                continue
            master = components[instance][0]
            direction, use = masters[master]["pins"].get(pin, ("", ""))
            if direction != "INPUT" or masters[master]["block"]:
                continue
            repeater = repeater_master.match(master) is not None
            if not (repeater or (gate_master.match(master) and use == "CLOCK")):
                continue
            if repeater:
                repeaters.add(instance)
            fanout = 0
            for output, output_net in instance_pins[instance]:
                if masters[master]["pins"][output][0] == "OUTPUT":
                    fanout += len(net_pins[output_net]) - 1
                    queue.append(output_net)
            if fanout > 0:
                trunks.add(net)
    return trunks, repeaters


clock_cells = set()
for port in clock_ports:
    clock_cells |= clock_network(port)[1]
trunk_nets = clock_network(trunk_port)[0]
if not trunk_nets:
    fail(f"no trunk nets on {trunk_port}")

# ------------------------------------------------------------------------------
# Picture layout
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = micron
top = layout.create_cell("ivory_sch")
styles = []


def layer(name, colour, width=0, filled=True):
    index = layout.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, colour, width, filled))
    return top.shapes(index)


# Cells by unit
unit_shapes = {label: layer(label, colour) for label, _, colour in units}
other_shapes = layer("other", other_cell_colour)
clock_shapes = layer("clock", clock_cell_colour)
macro_shapes = layer("macros", macro_colour)
patterns = [(label, re.compile(pattern)) for label, pattern, _ in units]
unit_count = dict.fromkeys(unit_shapes, 0)
macros = []

for name, (master, x, y, orient) in components.items():
    if x is None or skipped_cells.match(master):
        continue
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    path = name.replace("\\", "")
    if masters[master]["block"]:
        macro_shapes.insert(box)
        macros.append((path, box))
        continue
    if name in clock_cells:
        clock_shapes.insert(box)
        continue
    label = next((label for label, pattern in patterns if pattern.match(path)), None)
    if label is None or repair_name.match(path.rsplit("/", 1)[-1]):
        other_shapes.insert(box)
        continue
    unit_shapes[label].insert(box)
    unit_count[label] += 1

missing = [label for label, count in unit_count.items() if count == 0]
if missing:
    fail(f"no cells of {', '.join(missing)}")
if not macros:
    fail("no macros")

# Die and regions
layer("die", die_colour, 1, False).insert(die)
region_shapes = layer("regions", region_colour, 2, False)
for boxes in regions.values():
    for box in boxes:
        region_shapes.insert(box)

# Trunk wires on M6 and M7, widened in the picture by the frame width
trunk_shapes = layer("trunk", trunk_colour, 2)
trunk_length = 0.0
trunk_wired = 0
for net in sorted(trunk_nets):
    start, end = net_text[net]
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", def_text[start:end])[1:]
    wired = False
    for element in routing:
        tokens = element.split()
        if not tokens or tokens[0] not in trunk_layers:
            continue
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                x = points[-1].x if tokens[index + 1] == "*" else int(tokens[index + 1]) * micron
                y = points[-1].y if tokens[index + 2] == "*" else int(tokens[index + 2]) * micron
                points.append(db.DPoint(x, y))
                index = tokens.index(")", index)
            elif points:
                break
            index += 1
        wire = wire_width[tokens[0]]
        for first, second in zip(points, points[1:]):
            trunk_shapes.insert(db.DPath([first, second], wire, wire / 2, wire / 2))
            trunk_length += first.distance(second)
            wired = True
    trunk_wired += wired
if trunk_wired == 0:
    fail(f"no {' or '.join(trunk_layers)} wire on the {len(trunk_nets)} trunk nets")

# ------------------------------------------------------------------------------
# Labels and legend
# ------------------------------------------------------------------------------

# Texts are drawn by the view in its stroke font. A text layer has no frame
# width, because the view would mark each text's origin with a dot.
text_shapes = layer("text", 0x000000)
text_size = 2.0


def text(shapes, string, x, y, size=text_size, align=db.HAlign.HAlignLeft):
    label = db.DText(string, db.DTrans(db.DVector(x, y)), size, -1)
    label.halign = align
    label.valign = db.VAlign.VAlignBottom
    shapes.insert(label)


# Region names above the die. The edge strips are narrower than their names,
# so the outermost names are aligned with the die edges.
by_position = sorted(regions, key=lambda name: regions[name][0].left)
for name in by_position:
    box = regions[name][0]
    if name == by_position[0]:
        text(text_shapes, name, die.left, die.top + 1.0)
    elif name == by_position[-1]:
        text(text_shapes, name, die.right, die.top + 1.0, align=db.HAlign.HAlignRight)
    else:
        text(text_shapes, name, box.center().x, die.top + 1.0, align=db.HAlign.HAlignCenter)

# Bank number on each macro, in the bank's colour
bank_colours = {label: colour for label, _, colour in units}
bank_number = re.compile(r"^g_bank\[(\d+)\]")
for path, box in macros:
    match = bank_number.match(path)
    if match:
        shapes = layer(f"macro {match.group(1)}", bank_colours[f"g_bank[{match.group(1)}]"])
        text(shapes, match.group(1), box.center().x, box.center().y - 2.5, size=5.0, align=db.HAlign.HAlignCenter)

# Legend below the die, in five columns: the units by rows, then the rest
legend = [(label, unit_shapes[label]) for label, _, _ in units]
legend += [
    ("clock tree cells", clock_shapes),
    ("top level and repair", other_shapes),
    ("SRAM macro", macro_shapes),
    ("region outline", region_shapes),
    ("clock trunk, M6 and M7", trunk_shapes),
]
columns = 5
swatch = text_size
for index, (label, shapes) in enumerate(legend):
    x = die.left + (index % columns) * die.width() / columns
    y = die.bottom - (index // columns + 1) * (swatch + 1.6)
    if shapes is trunk_shapes:
        shapes.insert(db.DBox(x, y + swatch / 2 - 0.05, x + swatch, y + swatch / 2 + 0.05))
    else:
        shapes.insert(db.DBox(x, y, x + swatch, y + swatch))
    text(text_shapes, label, x + swatch + 1.0, y)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, colour, width, filled in styles:
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = top.dbbox().enlarged(1.0, 1.0)
frame.top += text_size
image_width = 1200
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(png_file, image_width, image_height, 0, 2, 0, frame, False)

print(f"layout image: {sum(unit_count.values())} unit cells in {len(units)} units, "
      f"{len(clock_cells)} clock tree cells, {len(macros)} macros, {len(regions)} regions, "
      f"{trunk_wired} of {len(trunk_nets)} trunk nets with {trunk_length:.1f} um on {' and '.join(trunk_layers)}")
