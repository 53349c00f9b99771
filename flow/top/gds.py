# =============================================================================
# gds.py : top-level GDS with the partitions' layouts merged in
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
partitions_dir = os.environ["PARTITIONS_DIR"]
views = os.environ["VIEWS"]
partitions = ["moire_bank", "moire_lookup"]

def_file = f"{build}/8_final.def"
gds_file = f"{build}/8_final.gds"
png_file = f"{build}/8_final.png"

thresholds = ["L", "R", "SL"]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in thresholds]
lef_files += [f"{partitions_dir}/{name}/{views}/{name}.lef" for name in partitions]
cell_gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in thresholds]
standard_cell = re.compile(r".*_ASAP7_75t_(L|R|SL)$")

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("moire_l1d")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in cell_gds_files:
    layout.read(gds)

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Each partition's layout is copied into its empty abstract cell. Its standard
# cells are the ones already read, and every other cell of it (its vias) is
# copied under a name prefixed with the partition's.
def copy_partition(name):
    source = db.Layout()
    source.read(f"{partitions_dir}/{name}/8_final.gds")
    mapping = {}
    for cell in source.each_cell_bottom_up():
        source_cell = source.cell(cell)
        if source_cell.name == name:
            target = layout.cell(name)
        elif standard_cell.match(source_cell.name) and layout.has_cell(source_cell.name):
            mapping[cell] = layout.cell(source_cell.name).cell_index()
            continue
        else:
            target = layout.create_cell(f"{name}_{source_cell.name}")
        mapping[cell] = target.cell_index()
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            target.shapes(layout.layer(info)).insert(source_cell.shapes(layer))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)

for name in partitions:
    copy_partition(name)

# The DEF reader mirrors a partition placed MY about its origin, so the east
# column's banks landed over the west one (top run 18). Each mirrored or
# rotated partition is moved back onto its placed box, whose lower left
# corner is the DEF location.
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name not in partitions:
        continue
    trans = instance.cplx_trans
    if not trans.is_mirror() and trans.angle == 0:
        continue
    box = instance.bbox()
    shift = db.Vector(trans.disp.x - box.left, trans.disp.y - box.bottom)
    instance.transform(db.ICplxTrans(shift))

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

errors = 0
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell("moire_l1d")
final_top.copy_tree(top)

# The kit ships the partitions' macros as empty stubs.
allow_empty = re.compile(r"moire_(bank|lookup)_fake.*")
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"Cell {cell.name} has no layout in the kit, left empty")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1

for number, via in [(21, "V1"), (25, "V2"), (35, "V3"), (45, "V4"), (55, "V5"), (65, "V6")]:
    index = final.find_layer(number, 0)
    cuts = 0
    if index is not None:
        shapes = final.begin_shapes(final_top, index)
        while not shapes.at_end():
            cuts += 1
            shapes.next()
    print(f"{via} cuts: {cuts}")
    if cuts == 0:
        print(f"Error: no {via} cuts, a LEF was not read")
        errors += 1

final.write(gds_file)
print(f"Wrote {gds_file}")

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Routing layers M2 to M7, lowest first.
layers = {
    "M2": (20, 0x5b9bd5),
    "M3": (30, 0x70ad47),
    "M4": (40, 0xed7d31),
    "M5": (50, 0x7030a0),
    "M6": (60, 0xc00000),
    "M7": (70, 0x404040),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.clear_layers()
for number, colour in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = final_top.dbbox()
scale = 1200 / max(box.width(), box.height())
view.save_image(png_file, round(box.width() * scale), round(box.height() * scale))
print(f"Wrote {png_file}")

sys.exit(1 if errors else 0)
