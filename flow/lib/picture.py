# Layout picture of a level's database: placed, routed or final

import os
import shutil
import tempfile

import klayout.db as kdb
import klayout.lay as klay
import odb

# Take the database and the picture's path from the environment
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source = os.environ["ODB"]
picture = os.environ["PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

# Write the database as DEF
print(f"picture: reading {source}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
scratch = tempfile.mkdtemp(prefix="picture_")
def_file = os.path.join(scratch, block.getName() + ".def")
odb.write_def(block, def_file)

# Read it with the platform's LEF/DEF layer map
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]
options.lefdef_config.produce_cell_outlines = False

# Leave the cells' own shapes out, so a placed block reads at this size
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001

# Layers drawn over the platform's colours: cells, macros, straps and pins
styles = {
    "238/0": (0x17202a, 1),
    "236/0": (0x85929e, 0),
    "237/0": (0x34495e, 5),
    "50/0": (0x2e86c1, 0),
    "60/0": (0xe74c3c, 9),
    "40/251": (0x145a32, 0),
    "50/251": (0x145a32, 0),
}

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("drawing-workers", "1")
index = view.load_layout(def_file, options, "", True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

shutil.rmtree(scratch)

# Draw the die, cell and macro outlines on layers of their own
dbu = block.getDefUnits()
die = block.getDieArea()
frame = layout.layer(238, 0)
top.shapes(frame).insert(kdb.DBox(die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu))
cells = layout.layer(236, 0)
macros = layout.layer(237, 0)
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    shape = kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    top.shapes(macros if inst.getMaster().isBlock() else cells).insert(shape)

# Show only the styled layers, the outlines beneath the straps and pins
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
shown = set()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = f"{node.source_layer}/{node.source_datatype}"
    if key in styles:
        colour, pattern = styles[key]
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        node.visible = True
        shown.add(key)
    else:
        node.visible = False
    layers.next()
for key, (colour, pattern) in styles.items():
    if key not in shown:
        node = klay.LayerPropertiesNode()
        node.source = key + "@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.begin_layers(), node)
view.max_hier_levels = 1
view.zoom_fit()

# Keep the die's aspect ratio
height = max(200, int(width * die.dy() / die.dx()))
view.save_image(picture, width, height)
print(f"picture: wrote {picture} ({width} x {height})", flush=True)
