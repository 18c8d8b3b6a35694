# picture of a routed level for the README, with each cell coloured by the unit that it serves
import collections
import os
import re

import pya

def_path = os.environ["PICTURE_DEF"]
netlist_path = os.environ["PICTURE_NETLIST"]
lef_paths = os.environ["PICTURE_LEFS"].split()
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

palette = ["#cc6677", "#332288", "#ddcc77", "#117733", "#88ccee", "#882255", "#44aa99", "#999933", "#aa4499"]
clock_colour = "#555555"
other_colour = "#c8c8c8"

# units by the first part of their instance names, and macros by their masters
units = {
    "basalt_ipf": [
        ("port input registers", ["g_port"]),
        ("slot arbiter", ["u_slot_arbiter"]),
        ("return path", ["u_return_path"]),
        ("stream file", ["u_stream_file"]),
        ("hint walker", ["u_hint_walker"]),
        ("L2 interface", ["u_l2_interface"]),
        ("register port", ["u_register_core", "u_register_cfg"]),
        ("counters", ["u_counters"]),
        ("invalidate", ["u_invalidate"]),
    ],
    "ipf_bank": [
        ("fill buffer", ["u_fill_buffer"]),
        ("lookup", ["u_lookup"]),
        ("staging", ["u_staging"]),
        ("miss queue", ["u_miss_queue"]),
        ("prefetch filter and queue", ["u_prefetch_filter", "u_prefetch_queue"]),
        ("replay scan", ["u_replay_scan"]),
        ("tag walk", ["u_tag_walk"]),
    ],
}
macro_names = {
    "ipf_bank": None,
    "fakeram_256x64": "hint SRAM",
    "fakeram_256x128": "data SRAM",
    "fakeram7_64x28": "tag SRAM",
}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
clock_tree = re.compile(r"^(clkbuf_|clkload|clk_trunk|macro_clock_buffer_)")

# nets wider than this are clocks, resets and enables, and say nothing about a cell's unit
fanout_limit = 40


def plain(name):
    return name.replace("\\", "").strip()


def centred(caption, transformation, horizontal=pya.HAlign.HAlignCenter):
    text = pya.Text(caption, transformation)
    text.halign = horizontal
    text.valign = pya.VAlign.VAlignCenter
    return text


# cell sizes
sizes = {}
for lef in lef_paths:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# placed instances from the DEF
design = None
scale = 1000
die = None
instances = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_path) as handle:
    in_components = False
    for line in handle:
        if in_components:
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                instances[plain(name)] = (master, int(x), int(y), orientation)
        elif line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
if design not in units:
    raise RuntimeError(f"{def_path}: no unit list for design {design}")
if not instances:
    raise RuntimeError(f"{def_path}: no placed component")
unknown = sorted({master for master, *_ in instances.values() if master not in sizes})
if unknown:
    raise RuntimeError(f"no LEF gives the size of {', '.join(unknown[:5])}")

unit_names = [name for name, _ in units[design]]
prefixes = {prefix: index for index, (_, names) in enumerate(units[design]) for prefix in names}
clock_index = len(unit_names)
other_index = clock_index + 1
captions = unit_names + ["clock tree", "other"]
colours = palette[:len(unit_names)] + [clock_colour, other_colour]

# cells named after their module
label = {}
for name, (master, *_rest) in instances.items():
    if physical.match(master) or master in macro_names:
        continue
    if clock_tree.match(name):
        label[name] = clock_index
        continue
    first = re.split(r"[.\[]", name, maxsplit=1)[0]
    if first in prefixes:
        label[name] = prefixes[first]
seeded = len(label)

# connectivity from the final netlist
with open(netlist_path) as handle:
    text = handle.read()
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.\w+\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
nets = collections.defaultdict(list)
for part in text.split(";"):
    match = statement.match(part)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    name = plain(match.group(2))
    if name not in instances:
        continue
    for connection in pin.findall(match.group(3)):
        for net in connection.strip("{}").split(","):
            net = plain(net)
            if net and not net.startswith("1'b"):
                nets[net].append(name)
if not nets:
    raise RuntimeError(f"{netlist_path}: no instance of the DEF found")
neighbours = collections.defaultdict(set)
for members in nets.values():
    if 1 < len(members) <= fanout_limit:
        for member in members:
            neighbours[member].update(members)

# cells without a module in their names (logic, repair buffers) take the unit of their nearest labelled neighbours
frontier = [name for name, index in label.items() if index != clock_index]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in label and not physical.match(instances[other][0]) and instances[other][0] not in macro_names:
                votes[other][label[name]] += 1
    frontier = []
    for name, counter in votes.items():
        label[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier.append(name)

# drawing
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell(design)
layers = [layout.layer(index + 1, 0) for index in range(other_index + 1)]
macro_layer = layout.layer(100, 0)
bank_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
die_layer = layout.layer(103, 0)
counts = collections.Counter()
pixel = die.width() / width
for name, (master, x, y, orientation) in instances.items():
    if physical.match(master):
        continue
    width_um, height_um = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    box = pya.Box(x, y, x + round(width_um * scale), y + round(height_um * scale))
    if master in macro_names:
        top.shapes(bank_layer if macro_names[master] is None else macro_layer).insert(box)
        caption = name if macro_names[master] is None else macro_names[master]
        index = re.search(r"\[(\d+)\]", name)
        if macro_names[master] and index:
            caption = f"{caption} {index.group(1)}"
        # the picture's font is a fixed pixel font of about 7 by 14 pixels: a caption that is wider than its
        # macro breaks onto lines, or loses the word SRAM, or else stands beside the macro
        words = caption.split()
        place = pya.Trans(box.center())
        if len(caption) * 7 * pixel > box.width():
            if max(len(word) for word in words) * 7 * pixel <= box.width() and len(words) * 14 * pixel <= box.height():
                caption = "\n".join(words)
            elif len(caption.replace(" SRAM", "")) * 7 * pixel <= box.width():
                caption = caption.replace(" SRAM", "")
            else:
                place = pya.Trans(pya.Vector(box.right + round(4 * pixel), box.center().y))
                top.shapes(text_layer).insert(centred(caption, place, pya.HAlign.HAlignLeft))
                continue
        top.shapes(text_layer).insert(centred(caption, place))
        continue
    index = label.get(name, other_index)
    counts[index] += 1
    top.shapes(layers[index]).insert(box)
top.shapes(die_layer).insert(die)

# legend under the die, in columns
columns = 4 if die.width() > 1.5 * die.height() else 2
rows = (len(captions) + columns - 1) // columns
swatch = round(12 * pixel)
row_height = round(18 * pixel)
column_width = die.width() // columns
for index, caption in enumerate(captions):
    column, row = index // rows, index % rows
    x = die.left + column * column_width + round(8 * pixel)
    y = die.bottom - round(10 * pixel) - (row + 1) * row_height
    top.shapes(layers[index]).insert(pya.Box(x, y, x + swatch, y + swatch))
    label_place = pya.Trans(pya.Vector(x + swatch + round(6 * pixel), y + swatch // 2))
    top.shapes(text_layer).insert(centred(caption, label_place, pya.HAlign.HAlignLeft))
frame = die.enlarged(round(4 * pixel), round(4 * pixel))
frame = frame + pya.Box(die.left, die.bottom - round(10 * pixel) - rows * row_height - round(6 * pixel), die.right, die.bottom)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def show(layer_number, fill, frame_colour, solid=True, line_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_number}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


show(101, "#e4e8ee", "#000000", line_width=2)
show(100, "#f4f4f4", "#000000", line_width=2)
# the smaller units go on top, since a pixel holds several cells
for index in sorted(range(other_index + 1), key=lambda index: -counts[index]):
    show(index + 1, colours[index], colours[index])
show(103, "#ffffff", "#000000", solid=False)
show(102, "#000000", "#000000", line_width=0)

view.zoom_box(frame.to_dtype(layout.dbu))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
print(f"{png}: {width} x {height}, {len(instances)} instances, {seeded} named after their unit, "
      f"{sum(counts.values())} drawn")
for index in range(other_index + 1):
    print(f"  {captions[index]:28s} {counts[index]:8d}")
