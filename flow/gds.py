# Chip GDS

import re
import sys

import klayout.db as db
import pya

# options from the command line
lef_list = lef_files.split()
threads = int(globals().get("threads", "6"))
gds_list = gds_files.split()
boxes = set(black_boxes.split())


def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def layer(layout, number, datatype):
    return layout.layer(int(number), int(datatype))


def region(layout, top, number, datatype):
    return db.Region(top.begin_shapes_rec(layer(layout, number, datatype)))


# read the routed DEF with the kit's cells in place of their LEF views
print(f"gds: reading {def_file}", flush=True)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_layout_files = gds_list
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu
print(f"gds: top cell {top.name}, {top.child_instances()} instances", flush=True)

# check that every master has a layout, but the black boxes
found = set()
for gds in gds_list:
    library = db.Layout()
    library.read(gds)
    found.update(cell.name for cell in library.each_cell())
masters = set()
with open(def_file) as text:
    for line in text:
        component = re.match(r"\s*- (\S+) (\S+) \+ (PLACED|FIXED)", line)
        if component:
            masters.add(component.group(2))
missing = sorted(masters - found - boxes)
if missing:
    fail(f"no layout for {', '.join(missing)}")
print(f"gds: {len(masters)} masters, {len(masters & boxes)} black boxes", flush=True)

# Draw a black box by the pins of its LEF view, with a label on each. Its
# obstructions cover the whole block, and drawn as metal they would short the
# pad ring's rails that pass through.
for name in sorted(boxes & masters):
    view = [path for path in lef_list if f"MACRO {name}" in open(path).read()]
    if len(view) != 1:
        fail(f"black box {name} is in {len(view)} LEF files")
    pin_options = db.LoadLayoutOptions()
    pin_config = pin_options.lefdef_config
    pin_config.map_file = map_file
    pin_config.lef_files = [lef_list[0]]
    pin_config.produce_obstructions = False
    pin_config.pin_property_name = 1
    pin_options.lefdef_config = pin_config
    pins = db.Layout()
    pins.dbu = dbu
    pins.read(view[0], pin_options)
    source = pins.cell(name)
    target = layout.cell(name)
    target.clear()
    labels = 0
    for index in pins.layer_indexes():
        info = pins.get_info(index)
        if info.datatype not in (0, 2):
            continue
        into = layout.layer(info.layer, info.datatype)
        for shape in source.shapes(index).each():
            target.shapes(into).insert(shape.polygon)
            if info.datatype == 2 and shape.property(1) is not None:
                text = db.Text(str(shape.property(1)), db.Trans(shape.bbox().center() - db.Point(0, 0)))
                target.shapes(layout.layer(info.layer, 25)).insert(text)
                labels += 1
    print(f"gds: black box {name} drawn by its pins, {labels} labels", flush=True)

# seal ring in the top cell, from the kit's cell
die = top.bbox()
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's device library SG13_dev is not loaded (run klayout -n sg13g2)")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float("".join(character for character in defaults["edgeBox"].default if character in "0123456789.-"))
width = die.width() * dbu - 2 * edge
height = die.height() * dbu - 2 * edge
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(db.CellInstArray(seal, db.Trans(die.left, die.bottom)))
print(f"gds: seal ring {width:.1f} x {height:.1f} um inside a {edge} um edge", flush=True)
layout.cleanup()

# Fill inside the seal ring in tiles, on several threads. The free area of a
# layer is found tile by tile, and a fill shape stays where the whole shape
# lies in it.
inside = region(layout, top, 39, 0).holes().merged()
if inside.is_empty():
    fail("the seal ring leaves no inner area")
outline_layer = layout.layer(1000, 0)
black_box_layer = layout.layer(1000, 1)
memory_layer = layout.layer(1000, 2)
inside_layer = layout.layer(1000, 3)
top.shapes(inside_layer).insert(inside)
for instance in top.each_inst():
    name = instance.cell.name
    if instance.cell.cell_index() == seal:
        continue
    top.shapes(outline_layer).insert(instance.bbox())
    if name in boxes:
        top.shapes(black_box_layer).insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        top.shapes(memory_layer).insert(instance.bbox())


def fill(name, sources, blocked, number, size_x, size_y, step_x, step_y, offset=0.0):
    grid_layer = layout.layer(1001, 0)
    grid = layout.create_cell(f"grid_{name.replace(' ', '_')}")
    grid.shapes(grid_layer).insert(db.Box(0, 0, round(size_x / dbu), round(size_y / dbu)))
    columns = int(die.width() * dbu / step_x)
    rows = int(die.height() * dbu / step_y)
    shift = round(offset / dbu)
    top.insert(db.CellInstArray(grid.cell_index(), db.Trans(die.left + shift, die.bottom + shift),
                                db.Vector(round(step_x / dbu), 0), db.Vector(0, round(step_y / dbu)), columns, rows))
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(200.0, 200.0)
    processor.tile_border(10.0, 10.0)
    processor.frame = db.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)
    processor.input("grid", layout, top.cell_index(), grid_layer)
    processor.input("inside", layout, top.cell_index(), inside_layer)
    processor.input("outline", layout, top.cell_index(), outline_layer)
    processor.input("black_box", layout, top.cell_index(), black_box_layer)
    processor.input("memory", layout, top.cell_index(), memory_layer)
    for source, (source_number, source_datatype) in sources.items():
        processor.input(source, layout, top.cell_index(), layer(layout, source_number, source_datatype))
    shapes = db.Region()
    processor.output("shapes", shapes)
    processor.queue(f"var free = (_tile.sized(10000) & inside) - ({blocked}); _output(shapes, grid.inside(free))")
    processor.execute(f"fill {name}")
    shapes.merge()
    top.shapes(layer(layout, number, 22)).insert(shapes)
    layout.delete_cell(grid.cell_index())
    print(f"gds: {name}: {shapes.count()} fill shapes of {size_x} x {size_y} um", flush=True)


def drawn(number):
    return {"drawn": (number, 0), "pin": (number, 2), "slit": (number, 24), "nofill": (number, 23)}


# Metal1 to Metal5, off the SRAMs below Metal5. The routed core leaves few
# gaps for the large shapes, so 1 um squares go between them, on two grids
# half a step apart, or some 800 um windows over the core stay under 25%.
# The kit's rules allow no fill narrower than 1 um, and 0.42 um of space.
no_metal_fill = {"trans": (26, 0), "no_metal_fill": (160, 0)}
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    blocked = "nofill + trans.sized(1000) + no_metal_fill + black_box"
    if number != 67:
        blocked += " + memory"
    sources = {**drawn(number), **no_metal_fill, "filled": (number, 22)}
    fill(name, sources, f"(drawn + pin + slit).sized(600) + {blocked}", number, 3.0, 3.0, 4.2, 4.2)
    for grid_name, offset in [("small", 0.0), ("small shifted", 0.725)]:
        fill(f"{name} {grid_name}", sources, f"(drawn + pin + slit).sized(450) + filled.sized(450) + {blocked}",
             number, 1.0, 1.0, 1.45, 1.45, offset)

# TopMetal1 and TopMetal2, 3 um off their wires
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    blocked = "(drawn + pin + slit).sized(3000) + nofill + no_metal_fill + black_box"
    fill(name, {**drawn(number), "no_metal_fill": (160, 0)}, blocked, number, 6.0, 6.0, 9.0, 9.0)

# Activ and GatPoly outside every cell, since no device layer may be added
# over a cell. Keeping 1.6 um off the cell outlines keeps them off the cells'
# devices and contacts, so only the wells are read.
front = {"nwell": (31, 0), "buried": (32, 0), "pwell_block": (46, 21), "activ_nofill": (1, 23),
         "gatpoly_nofill": (5, 23)}
blocked = ("outline.sized(1600) + (nwell.sized(1000) - nwell.sized(-1000)) + (buried.sized(1000) - buried.sized(-1000))"
           " + pwell_block.sized(1500) + activ_nofill"
           " + (_tile.sized(10000) - inside).sized(2000)")
fill("Activ", front, blocked, 1, 3.4, 3.4, 5.0, 5.0)

# GatPoly fill that meets Activ fill must pass its edges by 0.18 um (GFil.j),
# so a square 0.2 um larger covers each Activ square where it may, and the
# plain GatPoly fill keeps off both.
front.update({"activ_fill": (1, 22), "filled": (5, 22)})
blocked = ("outline.sized(1600) + (nwell.sized(1100) - nwell.sized(-1100)) + (buried.sized(1100) - buried.sized(-1100))"
           " + gatpoly_nofill + (_tile.sized(10000) - inside).sized(2000)")
fill("GatPoly over Activ", front, f"{blocked} + (_tile.sized(10000) - activ_fill.sized(200))", 5, 3.8, 3.8, 5.0, 5.0, -0.2)
fill("GatPoly", front, f"{blocked} + activ_fill.sized(300) + filled.sized(800)", 5, 5.0, 1.4, 6.6, 2.5)
for index in (outline_layer, black_box_layer, memory_layer, inside_layer):
    layout.clear_layer(index)
    layout.delete_layer(index)

# write without the device library's context, which later tools need not read
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"gds: wrote {output}", flush=True)
