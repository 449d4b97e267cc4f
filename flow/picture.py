# Floorplan picture

import os
import re
import pya

# Units in data-flow order
units = [
    ("u_load", "loader", "#8c564b"),
    ("u_cell_store", "cell store", "#1f77b4"),
    ("u_chan_store", "channel store", "#17becf"),
    ("u_seq", "sequencer", "#9467bd"),
    ("u_prior_store", "prior store", "#2ca02c"),
    ("u_mapper", "soft mapper", "#bcbd22"),
    ("u_canceller", "canceller", "#d62728"),
    ("u_mmse", "MMSE", "#ff7f0e"),
    ("u_out", "output FIFO", "#e377c2"),
    ("u_regs", "registers", "#393b79"),
    ("u_mbist", "self-test", "#00c000"),
]

# Cells outside the units, by the step that added them
other_kinds = [
    ("spare cells", r"^spare_", "#000000"),
    ("clock tree", r"^(clkbuf|clkload|clkinv|cts|clk_|axi_clk_)", "#8c8c8c"),
    ("hold buffers", r"^hold", "#b4b4b4"),
    ("repairs", r"^(rebuffer|load_slew|split|wire|max_length|max_cap|buffer)", "#d2d2d2"),
    ("port buffers", r"^(input|output)\d", "#a0a0a0"),
    ("diodes, feeds", r"^(antbuf|ANTENNA|macro_feed|eco)", "#c4c4c4"),
    ("top level", r"", "#e4e4e4"),
]
macro_edge = "#303030"
pin_color = "#000000"
text_color = "#000000"
background = "#ffffff"
die_edge = "#909090"

# Read the cell sizes and classes
masters = {}
for path in lef.split(","):
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1] == name:
                name = None


# Split a DEF section into statements
def statements(stream):
    tokens = []
    for line in stream:
        words = line.split()
        if words[:1] == ["END"]:
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)


# Read the die, components and pins, and stop before the nets
print(f"picture: reading {def_file}")
dbu_per_micron = 1000
die = None
components = []
pins = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            dbu_per_micron = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [int(w) * 1000 // dbu_per_micron for w in words if re.fullmatch(r"-?\d+", w)]
            die = pya.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[:1] == ["COMPONENTS"]:
            components = list(statements(stream))
        elif words[:1] == ["PINS"]:
            pins = list(statements(stream))
        elif words[:1] == ["NETS"]:
            break
if die is None or not components or not pins:
    raise RuntimeError(f"picture: no DIEAREA, COMPONENTS or PINS in {def_file}")

# Read the clock trunk's nets, from the root cells to the taps
# The own network names a trunk net net_ and the cell that drives it; the
# tree builder names its nets by level, and its trunk is every level of the
# clock roots' trees and the top gates' trees but the leaves.
trunk_pattern = re.compile(r"^(net_(clk_(root|centre|half|quarter|spine)|axi_clk_root)(_[a-z]+)?_\d+"
                           r"|clknet_\d+_.*(_clk|_axi_clk|__0926_|__0927_|__0928_))$")
trunk_nets = {}
with open(def_file) as stream:
    in_nets = False
    current = None
    for line in stream:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
            continue
        if not in_nets:
            continue
        if words[:1] == ["END"]:
            break
        if words[:1] == ["-"]:
            current = words[1] if trunk_pattern.match(words[1]) else None
            if current:
                trunk_nets[current] = []
        if current:
            trunk_nets[current] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if words[-1:] == [";"] or line.strip().startswith("+"):
                current = None if words[-1:] == [";"] else current


# Find the placement point in nanometres and the orientation
def placement(tokens):
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            x = int(tokens[index + 2]) * 1000 // dbu_per_micron
            y = int(tokens[index + 3]) * 1000 // dbu_per_micron
            return x, y, tokens[index + 5]
    return None


# Sort the placed instances into units, macros and other cells
prefix_unit = {prefix: number for number, (prefix, _, _) in enumerate(units)}
cell_boxes = [[] for _ in units]
other_boxes = [[] for _ in other_kinds]
macros = []
skipped = 0
centres = {}
gate_points = []
for tokens in components:
    name = tokens[1].replace("\\", "")
    master = masters.get(tokens[2])
    place = placement(tokens)
    if master is None or master["size"] is None:
        raise RuntimeError(f"picture: no LEF size for {tokens[2]} ({name})")
    if place is None:
        continue
    width, height = (round(size * 1000) for size in master["size"])
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    centres[name] = box.center()
    if "dlclkp" in tokens[2]:
        gate_points.append(box.center())
    kind = master["class"]
    if kind.startswith("BLOCK"):
        macros.append((name, box))
    elif "SPACER" in kind or "WELLTAP" in kind or "decap" in tokens[2]:
        skipped += 1
    elif name.split("/")[0] in prefix_unit:
        cell_boxes[prefix_unit[name.split("/")[0]]].append(box)
    else:
        kind_number = next(number for number, (_, pattern, _) in enumerate(other_kinds) if re.match(pattern, name))
        other_boxes[kind_number].append(box)
print(f"picture: {sum(len(b) for b in cell_boxes)} unit cells, {sum(len(b) for b in other_boxes)} other cells, "
      f"{len(macros)} macros, {skipped} taps and fill left out")

# Collect the signal pins by die edge
edge_pins = {"W": [], "E": [], "S": [], "N": []}
for tokens in pins:
    if "SPECIAL" in tokens or ("USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND")):
        continue
    place = placement(tokens)
    if place is None:
        continue
    x, y, _ = place
    gaps = {"W": x - die.left, "E": die.right - x, "S": y - die.bottom, "N": die.top - y}
    edge = min(gaps, key=gaps.get)
    edge_pins[edge].append((tokens[1].replace("\\", ""), x, y))

# Plan the picture in pixels around the die
image_width = int(image_width)
text_px = 13
margin_west = 70
margin_east = 100
legend_px = 230
margin_north = 52 if edge_pins["N"] else 16
margin_south = 52 if edge_pins["S"] else 16
die_px = image_width - margin_west - margin_east - legend_px
dbu_per_px = die.width() / die_px
image_height = round(margin_north + margin_south + die.height() / dbu_per_px)
canvas = pya.Box(round(die.left - margin_west * dbu_per_px), round(die.bottom - margin_south * dbu_per_px),
                 round(die.right + (margin_east + legend_px) * dbu_per_px), round(die.top + margin_north * dbu_per_px))


def px(count):
    return round(count * dbu_per_px)


# Write text as lines below a top anchor
# The view's stroke font scales with the text size, where the bitmap font
# keeps its pixel size. Each line is drawn three times a third of a pixel
# apart, so that the strokes stay about a pixel wide after the three-fold
# oversampling. A wider layer line would draw the text origin as a dot.
char_width = 0.8
align_flags = {"left": pya.Text.HAlignLeft, "center": pya.Text.HAlignCenter, "right": pya.Text.HAlignRight}


def write(shapes, text, x, y, size_px=text_px, align="left"):
    for number, line in enumerate(text.split("\n")):
        for dx, dy in ((0, 0), (1, 0), (0, 1)):
            label = pya.Text(line, round(x + dx * px(1) / 3), round(y - number * 1.5 * px(size_px) - dy * px(1) / 3))
            label.size = px(size_px)
            label.halign = align_flags[align]
            label.valign = pya.Text.VAlignTop
            shapes.insert(label)


def text_width(text, size_px=text_px):
    return max(len(line) for line in text.split("\n")) * char_width * px(size_px)


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
drawn = []


def layer(color, fill=True, frame=None):
    index = layout.layer(len(drawn) + 1, 0)
    drawn.append((len(drawn) + 1, color, fill, frame or color))
    return top.shapes(index)


# Tint a colour toward white
def tint(color, amount):
    rgb = [int(color[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(c + (255 - c) * amount):02x}" for c in rgb)


# Macros under the cells, tinted by their store
macro_unit = {name: prefix_unit.get(name.split("/")[0]) for name, _ in macros}
for number, (_, _, color) in enumerate(units):
    fills = [box for name, box in macros if macro_unit[name] == number]
    if fills:
        shapes = layer(tint(color, 0.82))
        for box in fills:
            shapes.insert(box)
plain = [box for name, box in macros if macro_unit[name] is None]
if plain:
    shapes = layer("#eeeeee")
    for box in plain:
        shapes.insert(box)

# Die outline
shapes = layer(die_edge, fill=False)
shapes.insert(die)

# Other cells faint, unit cells on top
for number, (_, _, color) in enumerate(other_kinds):
    shapes = layer(color)
    for box in other_boxes[number]:
        shapes.insert(box)
for number, (_, _, color) in enumerate(units):
    shapes = layer(color)
    for box in cell_boxes[number]:
        shapes.insert(box)

# Clock trunk as lines from each driver to its loads, and the clock gates
trunk_color = "#0047ab"
gate_color = "#00a651"
shapes = layer(trunk_color)
trunk_wide = px(2)
trunk_lines = 0
for net, members in trunk_nets.items():
    driver = None
    points = []
    for name, pin in members:
        name = name.replace("\\", "")
        if name not in centres:
            continue
        if pin in ("X", "Y", "GCLK"):
            driver = centres[name]
        else:
            points.append(centres[name])
    for point in points:
        if driver is None or point == driver:
            continue
        corner = pya.Point(point.x, driver.y)
        for a, b in ((driver, corner), (corner, point)):
            shapes.insert(pya.Box(min(a.x, b.x) - trunk_wide // 2, min(a.y, b.y) - trunk_wide // 2,
                                  max(a.x, b.x) + trunk_wide // 2, max(a.y, b.y) + trunk_wide // 2))
        trunk_lines += 1
shapes = layer(gate_color)
mark = px(2)
for point in gate_points:
    shapes.insert(pya.Box(point.x - mark, point.y - mark, point.x + mark, point.y + mark))
print(f"picture: {len(trunk_nets)} trunk nets with {trunk_lines} branches, {len(gate_points)} clock gates")

# Overflowing gcells of a global route, for floorplan trials
overflow_boxes = []
congestion_report = globals().get("congestion", "")
if congestion_report:
    with open(congestion_report) as stream:
        for line in stream:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in found.groups())
                grow = px(3)
                overflow_boxes.append(pya.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    shapes = layer("#ff0000")
    for box in overflow_boxes:
        shapes.insert(box)
    print(f"picture: {len(overflow_boxes)} overflowing gcell edges from {congestion_report}")

# Macro outlines and labels
# The text layer takes the background colour and the texts the view's text
# colour, which hides the origin dot drawn at every text.
shapes = layer(macro_edge, fill=False)
labels = layer(background, fill=False)
for name, box in macros:
    shapes.insert(box)
    unit = macro_unit[name]
    bank = re.search(r"\[(\d+)\]", name)
    if unit is not None and bank:
        text = f"{units[unit][1]}\nbank {bank.group(1)}"
    else:
        text = name.split("/")[-1]
    write(labels, text, box.center().x, box.center().y + px(text_px * 0.7), size_px=11, align="center")


# Name a cluster of pins by bus, with a common prefix for several buses
def pin_label(names):
    groups = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base.split("_")[0], set()).add(base)
    parts = []
    for group in groups.values():
        if len(group) == 1:
            parts.append(group.pop())
        else:
            common = os.path.commonprefix(sorted(group))
            parts.append(common[:common.rfind("_") + 1] + "*")
    return sorted(parts)


# Pins as ticks outside the die, labelled by cluster
shapes = layer(pin_color)
tick_long = px(7)
tick_wide = px(2)
line_px = 1.5 * text_px
for edge, found in edge_pins.items():
    along = 2 if edge in ("W", "E") else 1
    found.sort(key=lambda pin: pin[along])
    clusters = []
    for pin in found:
        if clusters and pin[along] - clusters[-1][-1][along] < px(60):
            clusters[-1].append(pin)
        else:
            clusters.append([pin])
    for _, x, y in found:
        if edge == "W":
            shapes.insert(pya.Box(die.left - tick_long, y - tick_wide // 2, die.left, y + tick_wide // 2))
        elif edge == "E":
            shapes.insert(pya.Box(die.right, y - tick_wide // 2, die.right + tick_long, y + tick_wide // 2))
        elif edge == "S":
            shapes.insert(pya.Box(x - tick_wide // 2, die.bottom - tick_long, x + tick_wide // 2, die.bottom))
        else:
            shapes.insert(pya.Box(x - tick_wide // 2, die.top, x + tick_wide // 2, die.top + tick_long))
    for cluster in clusters:
        parts = pin_label([pin[0] for pin in cluster])
        middle = (cluster[0][along] + cluster[-1][along]) // 2
        if edge in ("W", "E"):
            text = "\n".join(parts)
            top_y = middle + px((len(parts) * line_px - 0.4 * text_px) / 2)
            if edge == "W":
                write(labels, text, die.left - tick_long - px(6), top_y, align="right")
            else:
                write(labels, text, die.right + tick_long + px(10), top_y)
        else:
            rows = [", ".join(parts[i:i + 3]) for i in range(0, len(parts), 3)]
            text = "\n".join(rows)
            span = text_width(text)
            x = min(max(middle, canvas.left + span / 2), die.right + px(margin_east) - span / 2)
            if edge == "N":
                top_y = die.top + tick_long + px(10) + px(len(rows) * line_px - 0.4 * text_px)
            else:
                top_y = die.bottom - tick_long - px(6)
            write(labels, text, x, top_y, align="center")

# Legend beside the die
swatch = px(13)
row = px(18)
x = die.right + px(margin_east)
y = die.top
write(labels, "gibli_eq", x, y, size_px=16)
y -= px(24)
write(labels, f"{die.width() / 1000:.1f} x {die.height() / 1000:.1f} um", x, y)
y -= px(30)
entries = [(label, color, len(cell_boxes[number])) for number, (_, label, color) in enumerate(units)]
entries += [(label, color, len(other_boxes[number])) for number, (label, _, color) in enumerate(other_kinds)]
for label, color, count in entries:
    shapes = layer(color)
    shapes.insert(pya.Box(x, y - swatch, x + swatch, y))
    write(labels, label, x + swatch + px(8), y - px(1))
    write(labels, f"{count:,}", x + px(legend_px - 12), y - px(1), align="right")
    y -= row
y -= px(6)
shapes = layer(tint(units[1][2], 0.82), frame=macro_edge)
shapes.insert(pya.Box(x, y - swatch, x + swatch, y))
write(labels, "SRAM macro", x + swatch + px(8), y - px(1))
write(labels, f"{len(macros)}", x + px(legend_px - 12), y - px(1), align="right")
y -= row
shapes = layer(pin_color)
shapes.insert(pya.Box(x + swatch // 2 - tick_wide // 2, y - swatch, x + swatch // 2 + tick_wide // 2, y))
write(labels, "pin", x + swatch + px(8), y - px(1))
write(labels, f"{sum(len(p) for p in edge_pins.values())}", x + px(legend_px - 12), y - px(1), align="right")
y -= row
shapes = layer(trunk_color)
shapes.insert(pya.Box(x, y - swatch // 2 - trunk_wide // 2, x + swatch, y - swatch // 2 + trunk_wide // 2))
write(labels, "clock trunk", x + swatch + px(8), y - px(1))
write(labels, f"{len(trunk_nets)}", x + px(legend_px - 12), y - px(1), align="right")
y -= row
shapes = layer(gate_color)
shapes.insert(pya.Box(x + swatch // 2 - mark, y - swatch // 2 - mark, x + swatch // 2 + mark, y - swatch // 2 + mark))
write(labels, "clock gate", x + swatch + px(8), y - px(1))
write(labels, f"{len(gate_points)}", x + px(legend_px - 12), y - px(1), align="right")
y -= row
if congestion_report:
    shapes = layer("#ff0000")
    shapes.insert(pya.Box(x, y - swatch, x + swatch, y))
    write(labels, "overflow", x + swatch + px(8), y - px(1))
    write(labels, f"{len(overflow_boxes)}", x + px(legend_px - 12), y - px(1), align="right")
    y -= row
y -= px(6)
write(labels, "placed cells per unit,\nwithout fill and taps", x, y, size_px=11)

# Render the layers in order, the last on top
view = pya.LayoutView()
view.set_config("background-color", background)
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", text_color)
view.show_layout(layout, False)
view.clear_layers()
for number, color, fill, frame in drawn:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(color[1:], 16)
    props.dither_pattern = 0 if fill else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.save_image_with_options(out, image_width, image_height, 0, 3, 0, canvas.to_dtype(layout.dbu), False)
print(f"picture: wrote {out}, {image_width} x {image_height} px")
