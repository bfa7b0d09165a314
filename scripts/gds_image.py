import re
import time

import pya

start = time.time()
view = pya.LayoutView()
view.load_layout(gds)  # noqa: F821 (from -rd)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# memory outlines
# the kit's memories are abstracts without drawn layout, so their cells are empty in the GDS.
# Each gets its LEF outline on the die-area layer, which also outlines the engines in the top
die_area = layout.layer(235, 0)
outlines = {}
for lef in lefs.split():  # noqa: F821
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        outlines[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
for cell in layout.each_cell():
    if cell.is_empty() and cell.name in outlines:
        cell.shapes(die_area).insert(outlines[cell.name])
        print(f"{cell.name}: empty in the GDS, drawn as its LEF outline {outlines[cell.name]}")

# kit colours
# the kit's properties name each drawing layer, as in "19 / 0 M1 drawing"
view.load_layer_props(lyp)  # noqa: F821
kit = {}
numbers = {}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    kit[(node.source_layer, node.source_datatype)] = node.dup()
    words = node.name.split()
    if len(words) >= 2 and words[-1] == "drawing":
        numbers[words[-2]] = node.source_layer
    iterator.next()
view.clear_layers()


# every layer is filled solid, because the kit's hollow style splits each wide strap into two
# lines at this scale
def show(number, datatype, brightness=0, frame=0):
    props = kit[(number, 0)].dup()
    props.source = f"{number}/{datatype}"
    props.visible = True
    props.fill_brightness = brightness
    props.frame_brightness = brightness
    props.dither_pattern = 1 if frame else 0
    if frame:
        props.width = frame
    view.insert_layer(view.end_layers(), props)


# layers, bottom first
# straps share their layers with the signal wires, so on each layer named in straps every shape
# at least strap_width wide is copied to a spare datatype and drawn at full brightness over it
strap_width = float(globals().get("strap_width", "0.1"))
for item in layers.split():  # noqa: F821
    name, brightness = item.split(":")
    number = numbers[name]
    show(number, 0, int(brightness))
    source = layout.find_layer(number, 0)
    if name not in straps.split() or source is None:  # noqa: F821
        continue
    shapes = pya.Region(top.begin_shapes_rec(source))
    shapes.merged_semantics = False
    wide = shapes.with_bbox_min(round(strap_width / layout.dbu), None, False)
    top.shapes(layout.layer(number, 900)).insert(wide)
    show(number, 900)
    print(f"{name}: {wide.count()} strap shapes")

show(235, 0, frame=2)

# the kit's colours are all pale, so they go on black, and a negative brightness dims a layer
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = top.dbbox()
width = int(globals().get("width", "1600"))
height = round(width * box.height() / box.width())
oversampling = int(globals().get("oversampling", "3"))
view.save_image_with_options(out, width, height, 0, oversampling, 0, box, False)  # noqa: F821
print(f"wrote {out} ({width} x {height} px) in {time.time() - start:.0f} s")
