import sys

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drawing-workers", "2")
index = view.load_layout(sys.argv[1], False)
layout = view.cellview(index).layout()
top = layout.top_cell()
die = top.dbbox_per_layer(layout.find_layer(235, 0))

# macros
# the fakeram cells are empty in the stream, so each macro is the placement
# blockage around its origin less the 2 um halo of the floorplan
halo = round(2.0 / layout.dbu)
macros = layout.layer(1000, 0)
labels = layout.layer(1001, 0)
letters = db.TextGenerator.default_generator()
blockages = [shape.bbox() for shape in top.shapes(layout.find_layer(31, 0)).each()]
for instance in top.each_inst():
    if not instance.cell.name.startswith("fake"):
        continue
    origin = db.Point() + instance.trans.disp
    for blockage in blockages:
        box = blockage.enlarged(-halo, -halo)
        if box.contains(origin):
            top.shapes(macros).insert(box)
            text = letters.text(instance.cell.name.split("_")[-1], layout.dbu, 3.5)
            if box.height() > 2 * box.width():
                text.transform(db.Trans.R90)
            text.move(box.center() - text.bbox().center())
            if text.bbox().inside(box):
                top.shapes(labels).insert(text)

# long wires
# a pixel spans several M3 and M4 tracks, so wires under 5 um are left out or
# the routing would cover the rows
least_length = 5.0
for number in (30, 40):
    wires = layout.layer(1000 + number, 0)
    for shape in top.shapes(layout.find_layer(number, 0)).each():
        box = shape.dbbox()
        if max(box.width(), box.height()) > least_length:
            top.shapes(wires).insert(shape)

# pins as ticks outside the die
reach = 2.5
ticks = layout.layer(1002, 0)
for layer in layout.layer_indexes():
    if layout.get_info(layer).datatype != 251:
        continue
    for shape in top.shapes(layer).each():
        if shape.property(1) in ("VDD", "VSS"):
            continue
        box = shape.dbbox()
        centre = box.center()
        if box.left <= die.left or box.right >= die.right:
            x = die.left - reach if box.left <= die.left else die.right
            top.shapes(ticks).insert(db.DBox(x, centre.y - 0.2, x + reach, centre.y + 0.2))
        else:
            y = die.bottom - reach if box.bottom <= die.bottom else die.top
            top.shapes(ticks).insert(db.DBox(centre.x - 0.2, y, centre.x + 0.2, y + reach))

# layers, the last drawn on top: source, fill, frame, frame width
view.clear_layers()
styles = [
    ("1040/0", 0x30a070, 0x30a070, 0),
    ("1030/0", 0x4080e0, 0x4080e0, 0),
    ("19/0", 0x909090, 0x909090, 0),
    ("235/0", 0xffffff, 0x000000, 6),
    ("1000/0", 0xd0a000, 0x806000, 6),
    ("1001/0", 0x302000, 0x302000, 0),
    ("1002/0", 0xff3030, 0xff3030, 0),
]
for source, fill, frame, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if source == "235/0" else 0
    # follow-pin rails of the top cell only, the cells' own M1 fills the rows
    if source == "19/0":
        node.upper_hier_level = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# three times oversampled at one pixel per sample, so wires come out a third
# of a pixel wide and the frame widths above count samples
view.save_image_with_options(sys.argv[2], 700, 980, 0, 3, 1, die.enlarged(reach, reach), False)
