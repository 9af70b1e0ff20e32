# GDS merge

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
srams = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28"]

# Read the DEF with the platform's layer map and every LEF by its full path
# The technology names its LEF relative to the DEF's folder, where a DEF
# from elsewhere would lose its vias.
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef_dir, f"{sram}.lef") for sram in srams]


def read_layout(resolution, layout_files, pin_names=False):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = resolution
    config.macro_layout_files = layout_files
    if pin_names:
        config.produce_pin_props = True
        config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# Take the standard cells from the kit's GDS, as instances
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
layout = read_layout(0, cell_gds)
print(f"read {def_file} with the cells of {len(cell_gds)} GDS files")

# List the supply pins of a LEF macro
def supply_pins(lef_file):
    names = set()
    pin = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                names.add(pin)
    return names


# Shorten a supply rail at the end that faces a signal pin too closely
# The fakeram LEFs end their M4 rails 24 nm from the edge pins on the same
# track, and the deck wants 40 nm between line ends (M4.S.2), so the rail
# end is pulled back to that spacing. The pin itself is drawn as the LEF has it.
END_SPACING = 0.040


def clear_of_pins(rail, pins):
    for pin in pins:
        if pin.top + END_SPACING <= rail.bottom or pin.bottom - END_SPACING >= rail.top:
            continue
        if rail.left - END_SPACING < pin.right <= rail.left:
            rail = db.DBox(pin.right + END_SPACING, rail.bottom, rail.right, rail.top)
        elif rail.right <= pin.left < rail.right + END_SPACING:
            rail = db.DBox(rail.left, rail.bottom, pin.left - END_SPACING, rail.top)
        elif pin.overlaps(rail):
            sys.exit(f"gds: a signal pin at {pin} overlaps a supply rail at {rail}")
    return rail


# Draw each SRAM as a black box of its LEF pins and outline
# The platform ships no GDS for the fakeram macros. Their pin shapes go on
# the pin and the drawing datatype, so that wires and vias land on metal,
# and the outline on the boundary layer (100/0), as in the cells' GDS.
abstract = read_layout(1, [], pin_names=True)
for sram in srams:
    cell = layout.cell(sram)
    if cell is None:
        continue
    source = abstract.cell(sram)
    if source is None:
        sys.exit(f"gds: no LEF view of {sram}")
    supplies = supply_pins(os.path.join(lef_dir, f"{sram}.lef"))
    cell.ghost_cell = False
    pins = 0
    shortened = 0
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        shapes = source.shapes(index)
        if shapes.is_empty() or info.datatype not in (251, 2):
            continue
        if info.datatype == 2:
            cell.shapes(layout.layer(info)).insert(shapes)
            continue

        # Split the pin shapes into supply rails and signal pins
        rails = []
        signals = []
        for shape in shapes.each():
            name = shape.property("pin")
            (rails if name in supplies else signals).append(shape.dbox)

        # Draw each on the pin and the drawing datatype
        drawn = [clear_of_pins(rail, signals) for rail in rails]
        shortened += sum(new != old for new, old in zip(drawn, rails))
        metal = db.LayerInfo(info.layer, 0)
        for box in signals + drawn:
            cell.shapes(layout.layer(info)).insert(box)
            cell.shapes(layout.layer(metal)).insert(box)
        pins += len(drawn) + len(signals)
    cell.shapes(layout.layer(db.LayerInfo(100, 0))).insert(source.bbox())
    print(f"{sram}: black box with {pins} pin shapes, {shortened} supply rails shortened")

# Fail on any other cell without a layout
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
         (cell.is_empty() and cell.name not in srams)]
if empty:
    sys.exit(f"gds: no layout for {', '.join(sorted(empty)[:10])}")

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {len(top)}")
layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top[0].name}, {layout.cells()} cells")
