import re

import pya

# run as: klayout -zz -rd gds=FILE -rd lefs="FILE ..." -rd def_file=FILE.def -rd picture=FILE.png -rd width=PIXELS
#   -r layout_picture.py
# The picture shows the SRAMs by unit, the standard cells' density in 2 um tiles, the registers coloured by unit
# and the clock trunk's routed wires from the root through the region gates to each region's driver (from the DEF).
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
die = top.bbox()
view.clear_layers()

# block sizes come from the LEF because the macros' GDS cells are empty
sizes = {}
for path in lefs.split():
    lef = open(path).read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.M)
        if re.search(r"^\s*CLASS\s+BLOCK\b", macro.group(2), re.M) and size:
            sizes[macro.group(1)] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu)

# unit names from the instance names, which the GDS keeps as property 1
blocks = []
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    name = instance.property(1) or ""
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.g_grid\[(\d+)\]\.", name)
    if lane:
        names = ("lane %s set %s" % lane.groups(), "L%s S%s" % lane.groups())
    elif name.startswith("u_fifo."):
        names = ("FIFO", "FIFO")
    else:
        raise RuntimeError("no unit known for macro instance '%s' of %s" % (name, instance.cell.name))
    blocks.append((sizes[instance.cell.name].transformed(instance.trans), names))
if not blocks:
    raise RuntimeError("no macro of %s placed in %s" % (" ".join(sorted(sizes)) or "the LEF files", gds))

# picture scale, with a margin so that the die outline is not clipped
size = int(width)
margin = die.width() // 60
frame = die.enlarged(margin, margin)
pixel = frame.width() / size
height = max(1, round(size * frame.height() / frame.width()))

# layer styles
def show(layer, colour):
    properties = pya.LayerProperties()
    properties.source = "%d/0@%d" % (layer, index + 1)
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# standard cells: density of cell area in tiles, and the registers by unit
tile = round(2.0 / layout.dbu)
density = {}
registers = {}
units = (("u_ing_write.", 0), ("u_fifo.", 1), ("u_parse.", 2), ("u_expand.", 3), ("g_lane[", 4), ("u_issue.", 5),
         ("u_build.", 6), ("u_regs.", 7))
for instance in top.each_inst():
    cell = instance.cell.name
    if "_ASAP7_75t_" not in cell or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = instance.bbox()
    key = (box.center().x // tile, box.center().y // tile)
    density[key] = density.get(key, 0) + box.area()
    if cell.startswith(("SDFH", "DFF", "ASYNC")):
        name = instance.property(1) or ""
        unit = next((number for prefix, number in units if name.startswith(prefix)), None)
        if unit is None and not name.startswith(("u_core_reset.",)):
            unit = 8
        if unit is not None:
            registers.setdefault(unit, []).append(box)
if not density:
    raise RuntimeError("no standard cells in %s" % gds)
shades = [layout.layer(pya.LayerInfo(1010 + level, 0)) for level in range(4)]
for (x, y), area in density.items():
    share = area / float(tile * tile)
    level = 0 if share < 0.4 else 1 if share < 0.6 else 2 if share < 0.8 else 3
    top.shapes(shades[level]).insert(pya.Box(x * tile, y * tile, (x + 1) * tile, (y + 1) * tile))
for level, colour in enumerate((0xf4f2ee, 0xe6e2da, 0xd6d0c4, 0xc4bcac)):
    show(1010 + level, colour)
unit_colours = (0x2e7d32, 0x00897b, 0x6a1b9a, 0xef6c00, 0x1565c0, 0xc62828, 0x8d6e63, 0xad1457, 0x757575)
for unit, boxes in registers.items():
    layer = layout.layer(pya.LayerInfo(1020 + unit, 0))
    for box in boxes:
        top.shapes(layer).insert(box)
    show(1020 + unit, unit_colours[unit])

# the clock trunk: routed wires of the root nets, of each region gate's or stand-in's output and of the delay
# buffers below them, up to each region's driver
def trunk_wires(path):
    wires = []
    inside = False
    text = []
    with open(path) as handle:
        units_line = None
        for line in handle:
            if units_line is None and line.startswith("UNITS DISTANCE MICRONS"):
                units_line = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
                if line.rstrip().endswith(";"):
                    net = " ".join(text)
                    text = []
                    if re.search(r"\( (clkbuf_root_\S+|clkbuf_trunk_\S+|latency_\S+) Y \)|\( \S*u_unit_gate\.u_cell GCLK \)", net):
                        net = re.sub(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)", " ", net)
                        for segment in re.split(r"(?:ROUTED|NEW)\s+", net)[1:]:
                            points = []
                            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", segment):
                                last = points[-1] if points else (0, 0)
                                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                                wires.append((x1, y1, x2, y2))
    if units_line is None:
        raise RuntimeError("no UNITS DISTANCE MICRONS in %s" % path)
    scale = 1.0 / (units_line * layout.dbu)
    return [tuple(round(value * scale) for value in wire) for wire in wires]

def_file = globals().get("def_file", "")
wires = trunk_wires(def_file) if def_file else []
if def_file and not wires:
    raise RuntimeError("no clock trunk wires in %s" % def_file)
trunk = layout.layer(pya.LayerInfo(1030, 0))
half = round(0.35 / layout.dbu)
for x1, y1, x2, y2 in wires:
    top.shapes(trunk).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

# outlines and labels are drawn as shapes, so they scale with the picture
outline = layout.layer(pya.LayerInfo(1000, 0))
fill = layout.layer(pya.LayerInfo(1001, 0))
edge = layout.layer(pya.LayerInfo(1002, 0))
lettering = layout.layer(pya.LayerInfo(1003, 0))
stroke = round(max(1.5, size / 500) * pixel)
top.shapes(outline).insert(pya.Region(die) - pya.Region(die.enlarged(-round(pixel), -round(pixel))))

font = pya.TextGenerator.default_generator()
def lettered(text, magnification):
    return font.text(text, layout.dbu, magnification, False, 0.02 * magnification)

def fit(text, box):
    extent = lettered(text, 1).bbox()
    long_side, short_side = max(box.width(), box.height()), min(box.width(), box.height())
    return min(0.9 * long_side / extent.width(), 0.55 * short_side / extent.height())

# one text height for every block, with short names where the full ones would be under 9 pixels tall
for choice in (0, 1):
    magnification = min(fit(names[choice], box) for box, names in blocks)
    if lettered("0", magnification).bbox().height() >= 9 * pixel:
        break

for box, names in blocks:
    top.shapes(fill).insert(box)
    top.shapes(edge).insert(pya.Region(box) - pya.Region(box.enlarged(-stroke, -stroke)))

    # text runs along the long side, reading upwards on a tall block
    text = lettered(names[choice], magnification)
    text.move(-text.bbox().center().x, -text.bbox().center().y)
    if box.height() > box.width():
        text.transform(pya.Trans(pya.Trans.R90))
    text.move(box.center().x, box.center().y)
    top.shapes(lettering).insert(text)

for layer, colour in ((1000, 0xa0a4a8), (1001, 0xe4ecf6), (1002, 0x27476e), (1003, 0x1c2f4a), (1030, 0xd50000)):
    show(layer, colour)

view.max_hier()
view.save_image_with_options(picture, size, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
