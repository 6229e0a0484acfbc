import re

import pya

fill = re.compile(r"^(FILLER|TAPCELL|DECAP)")
supply = {"VDD", "VSS"}
# M4 to M9 in the kit's layer numbers
metals = (40, 50, 60, 70, 80, 90)


def macro_sizes(files):
    sizes = {}
    for path in files.split():
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# a level without macros may be drawn without LEFs
lefs = globals().get("lefs", "")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()
scale = float(width) / die.width()

# cell outlines, by kind
# Macros with an abstract only are empty cells in the GDS, so their outline comes from the LEF.
sizes = macro_sizes(lefs)
partitions = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or fill.match(cell.name):
        continue
    if cell.is_empty():
        if cell.name not in sizes:
            raise RuntimeError(f"no LEF outline for the empty cell {cell.name}")
        outline = instance.dcplx_trans * pya.DBox(0, 0, *sizes[cell.name])
        macros.insert(outline.to_itype(layout.dbu))
    elif cell.child_cells():
        partitions.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())

# wires from M4 up, by net
# Every shape carries its net name as property 1.
grids = {}
wires = pya.Region()
ports = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in metals or info.datatype not in (0, 251):
        continue
    for shape in top.shapes(index).each():
        net = shape.property(1)
        if net in supply:
            grids.setdefault(info.layer, pya.Region()).insert(shape.polygon)
        elif info.datatype == 251:
            ports.insert(shape.polygon)
        elif info.datatype == 0:
            wires.insert(shape.polygon)

# The lower supply straps are too dense to tell apart at this scale, so only the two top metals of the grid are shown.
grid = pya.Region()
for metal in sorted(grids)[-2:]:
    grid += grids[metal]

# pins widened to a few pixels, so that neighbours merge into strips
ports = ports.sized(int(1.5 / scale / layout.dbu)).merged()
# cells closed over gaps of a few pixels, so that they read as an area rather than as noise
gap = int(4 / scale / layout.dbu)
cells = cells.sized(gap).sized(-gap)

print(f"{top.name}: {partitions.count()} partitions, {macros.count()} macros, supply on layers {sorted(grids)}, "
      f"{ports.count()} port strips")

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
# drawn in this order, each over the ones before it
style = [
    ("die", pya.Region(top.bbox()), 0x000000, 0x000000, 1),
    ("routing", wires, 0xd9d9d9, 0xd9d9d9, 0),
    ("partitions", partitions, 0xcfe2f3, 0x1f4e79, 0),
    ("cells", cells, 0x93c47d, 0x93c47d, 0),
    ("macros", macros, 0xf6b26b, 0x783f04, 0),
    ("grid", grid, 0x8e7cc3, 0x8e7cc3, 0),
    ("ports", ports, 0xcc0000, 0xcc0000, 0),
]
view = pya.LayoutView()
for number, (name, region, colour, frame, dither) in enumerate(style, 1):
    index = picture.layer(number, 0, name)
    canvas.shapes(index).insert(region)
view.show_layout(picture, False)
view.clear_layers()
for number, (name, region, colour, frame, dither) in enumerate(style, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
margin = die.width() * 0.02
box = die.enlarged(margin, margin)
height = round(float(width) * box.height() / box.width())
view.save_image_with_options(png, int(width), height, 0, 1, 0, box, False)
