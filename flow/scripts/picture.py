import re
import sys
import klayout.db as db
import klayout.lay as lay

objects_path, picture_path, size = sys.argv[1:4]
width, height = (int(value) for value in size.split("x"))

# object list from flow/scripts/write_def.tcl or flow/scripts/congestion.tcl, in microns
die = None
layer_names = []
keepouts, macros, pins, cells, marks, gcells = [], [], [], [], [], []
with open(objects_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif kind == "keepout":
                keepouts.append(db.DBox(*map(float, fields[1:5])))
            elif kind == "macro":
                macros.append((fields[1], db.DBox(*map(float, fields[3:7]))))
            elif kind == "pin":
                pins.append((fields[1], db.DBox(*map(float, fields[2:6]))))
            elif kind == "cell":
                cells.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
            elif kind == "mark":
                marks.append(db.DBox(*map(float, fields[1:5])))
            elif kind == "gcell":
                gcells.append((db.DBox(*map(float, fields[1:5])), *map(float, fields[5:8])))
            elif kind == "layers":
                layer_names = fields[1:]
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            sys.exit(f"picture: {objects_path}:{number}: cannot read '{line.strip()}'")
if die is None or not macros or not keepouts:
    sys.exit(f"picture: {objects_path} lacks the die, the macros or the keep-out")
if not gcells and not (cells and pins):
    sys.exit(f"picture: {objects_path} has neither gcells nor cells and pins")

# unit colours, the pending banks in warm tones. Under marked cells they are paled so that the marks stand out
unit_colors = {
    "u_ingress": 0xF99379, "u_lookup": 0xC2B280, "u_dtc": 0x8DB600, "u_tc": 0x00A0B0, "u_collection": 0x654522,
    "u_tracker": 0x0067A5, "u_miss_buffer": 0x2B3D26, "u_walker": 0x008856, "gen_bank[0]": 0xF38400,
    "gen_bank[1]": 0xF6A600, "gen_bank[2]": 0xE0B000, "gen_bank[3]": 0xC88A00, "u_scanner": 0x875692,
    "u_csr": 0xA1CAF1, "u_reset": 0xE68FAC, "top": 0xFF40FF,
}
kind_colors = {"hold": 0xA0A0A0, "buffer": 0x505050, "clock": 0x000000}
kind_names = {"hold": "hold buffers", "buffer": "repair buffers", "clock": "clock tree"}
mark_color = 0xE00000


def pale(color):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * 0.4) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# congestion: summed usage over summed capacity of a gcell's layers, and any overflow apart
bounds = [0.5, 0.6, 0.7, 0.8, 0.9]
heat = [0xFFFFFF, 0xFFF2B0, 0xFED976, 0xFEB24C, 0xFD8D3C, 0xE31A1C, 0x5E0099]
heat_names = ["below 50%"] + [f"{round(100 * low)} to {round(100 * high)}%" for low, high in zip(bounds, bounds[1:])]
heat_names += [f"{round(100 * bounds[-1])}% and over", "overflow"]

# legend entries, a heading without a swatch. The router counts the tracks that the layer adjustments reserve
# and that obstructions block as used, so a gcell without wires reads about 50%
if gcells:
    span = f"{layer_names[0]}-{layer_names[-1]}" if layer_names else "all layers"
    heading = ["usage / capacity", f"summed over {span}", "blocked tracks included"]
    entries = [(words, None) for words in heading] + list(zip(heat_names, heat))
else:
    present = {owner for owner, kind, _ in cells if kind == "logic"}
    entries = [(name, unit_colors[name]) for name in unit_colors if name in present]
    entries += [(kind_names[kind], kind_colors[kind]) for kind in kind_colors if any(k == kind for _, k, _ in cells)]
    entries += [("eco cells", mark_color)] if marks else []

# scale: the die fills the picture less margins in pixels for the pin ranges, their labels and the legend. Labels
# are 11 or 12 pixels high whatever the size, and the south edge has room for two rows of them
text_px = 12 if width >= 1400 else 11
side_px, south_px = round(13 + 1.8 * text_px), round(13 + 3.2 * text_px)
legend_px = round(20 + text_px * (1.5 + 0.86 * max(len(name) for name, _ in entries)))
pixel = min((width - 2 * side_px - legend_px) / die.width(), (height - side_px - south_px) / die.height())
text = text_px / pixel
left = die.left - side_px / pixel
bottom = die.bottom - max(south_px, (height - die.height() * pixel) / 2) / pixel
extent = db.DBox(left, bottom, left + width / pixel, bottom + height / pixel)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
layers = {}


def layer(name, fill, frame=None, pattern=0, line=1):
    index = len(layers) + 1
    layers[name] = layout.layer(db.LayerInfo(index, 0, name))
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0@1"
    props.fill_color = fill
    props.frame_color = fill if frame is None else frame
    props.dither_pattern = pattern
    props.width = line
    view.insert_layer(view.end_layers(), props)
    return top.shapes(layers[name])


# one layer for each fill colour first, so that outlines and labels are drawn over the fills
fills = {}
for color in heat if gcells else list(unit_colors.values()) + list(kind_colors.values()):
    fills[color] = layer(f"fill {color:06x}", pale(color) if marks else color)
fills[mark_color] = layer("marks", mark_color)
keepout_layer = layer("keep-out", 0x606060, pattern=9, line=2)
outline_layer = layer("outline", 0x000000, pattern=1, line=2)
pin_layer = layer("pins", 0x202060)
swatch_layer = layer("swatches", 0x000000, pattern=1)
text_layer = layer("labels", 0x000000)
generator = db.TextGenerator.default_generator()


def label(words, center, size, vertical=False):
    region = generator.text(words.upper(), layout.dbu, size / 0.7)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    target = db.Point(round(center.x / layout.dbu), round(center.y / layout.dbu))
    text_layer.insert(region.moved(target - box.center()))


# KLayout's standard font draws glyphs 0.7 high, 0.6 apart
def length(words, size):
    return len(words) * size * 0.6 / 0.7


# cells, or the congestion map
if gcells:
    for box, usage, capacity, overflow in gcells:
        ratio = usage / capacity if capacity > 0 else 0.0
        step = len(heat) - 1 if overflow > 0 else sum(ratio >= bound for bound in bounds)
        fills[heat[step]].insert(box)
else:
    for owner, kind, box in cells:
        if kind != "physical":
            fills[kind_colors.get(kind, unit_colors.get(owner, unit_colors["top"]))].insert(box)
    for box in marks:
        fills[mark_color].insert(box.enlarged(0.25, 0.25))

# outline, keep-out and macros, each macro named by its unit and indices (tc 3, bank 2.1)
outline_layer.insert(die)
for box in keepouts:
    keepout_layer.insert(box)
    label("keep-out", box.center(), min(text, 0.8 * box.width() / length("keep-out", 1.0)))
for name, box in macros:
    outline_layer.insert(box)
    indices = re.findall(r"\[(\d+)\]", name)
    short = re.sub(r"^(u|gen)_", "", re.sub(r"[.\[].*", "", name)) + (" " + ".".join(indices) if indices else "")
    across = min(text, 0.85 * box.width() / length(short, 1.0), 0.6 * box.height())
    along = min(text, 0.85 * box.height() / length(short, 1.0), 0.6 * box.width())
    label(short, box.center(), max(across, along), along > across)

# pin ranges by interface on each edge; labels that would overlap on one edge move out a row
interfaces = [("msg_", "messages"), ("m_axi_", "axi4"), ("dlv_", "delivery"), ("csr_", "register port"),
              ("cfg_", "register port"), ("", "clock, reset, scan")]
ranges = {}
for name, box in pins:
    center = box.center()
    distances = {"west": center.x - die.left, "east": die.right - center.x, "south": center.y - die.bottom,
                 "north": die.top - center.y}
    side = min(distances, key=distances.get)
    group = next(title for prefix, title in interfaces if name.startswith(prefix))
    along = center.y if side in ("west", "east") else center.x
    low, high, count = ranges.get((side, group), (along, along, 0))
    ranges[(side, group)] = (min(low, along), max(high, along), count + 1)
gap, bar = 4.0 / pixel, 5.0 / pixel
taken = {}
for (side, group), (low, high, count) in sorted(ranges.items(), key=lambda item: item[1][0]):
    words = f"{group} ({count})"
    middle = (low + high) / 2
    span = (middle - length(words, text) / 2 - text, middle + length(words, text) / 2 + text)
    row = 0
    while any(span[0] < end and start < span[1] for start, end in taken.get((side, row), [])):
        row += 1
    taken.setdefault((side, row), []).append(span)
    offset = gap + bar + (1.2 + 1.4 * row) * text
    if side == "west":
        pin_layer.insert(db.DBox(die.left - gap - bar, low, die.left - gap, high))
        label(words, db.DPoint(die.left - offset, middle), text, True)
    elif side == "east":
        pin_layer.insert(db.DBox(die.right + gap, low, die.right + gap + bar, high))
        label(words, db.DPoint(die.right + offset, middle), text, True)
    elif side == "south":
        pin_layer.insert(db.DBox(low, die.bottom - gap - bar, high, die.bottom - gap))
        label(words, db.DPoint(middle, die.bottom - offset), text)
    else:
        pin_layer.insert(db.DBox(low, die.top + gap, high, die.top + gap + bar))
        label(words, db.DPoint(middle, die.top + offset), text)

# legend
x = die.right + (side_px + 15) / pixel
y = die.top - 0.5 * text
for name, color in entries:
    start = x
    if color is not None:
        swatch = db.DBox(x, y - 0.5 * text, x + text, y + 0.5 * text)
        fills[color].insert(swatch)
        swatch_layer.insert(swatch)
        start += 1.5 * text
    words = generator.text(name.upper(), layout.dbu, text / 0.7)
    text_layer.insert(words.moved(db.Vector(round(start / layout.dbu), round((y - 0.35 * text) / layout.dbu))))
    y -= 1.6 * text

view.max_hier()
view.save_image_with_options(picture_path, width, height, 0, 2, 0, extent, False)
print(f"picture: {picture_path}, {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {len(marks)} marks, "
      f"{len(gcells)} gcells")
