import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SUPPLY_NETS = {"VDD", "VSS"}
ROUTING = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
PIN_DATATYPE = 251
DIE_LAYER = 235
BLOCKAGE_LAYER = 31               # placement blockages, as the reader numbers them
NAME_KEY = 1                      # instance and net names, as the kit's LEF/DEF map writes them
SPARE_NAME = re.compile(r"spare_(\d+)_\w+")
GROUP_MARGIN = 1.5                # um round the cells of a group
MARKER_SIZE = 1.6                 # um, smallest mark of a used spare or a pin
LEGEND_HEIGHT = 3.0               # um a text line

# Layer, fill, frame, dither pattern and width, topmost first
STYLES = [
    ("legend", 0xffffff, 0xffffff, 0, 1),
    ("used", 0xff8000, 0xff8000, 0, 2),
    ("group", 0x00e5ff, 0x00e5ff, 1, 2),
    ("pin", 0xff3070, 0xff3070, 0, 1),
    ("M5", 0x6a4e9a, 0x6a4e9a, 0, 1),
    ("M4", 0x3a6a9a, 0x3a6a9a, 0, 1),
    ("M3", 0x983048, 0x983048, 0, 1),
    ("M2", 0x6a8a3a, 0x6a8a3a, 0, 1),
    ("M1", 0x3a6070, 0x3a6070, 0, 1),
    ("macro", 0x405030, 0x80a060, 0, 1),
    ("cell", 0x303838, 0x303838, 0, 1),
    ("blockage", 0x283828, 0x506050, 5, 1),
    ("die", 0x000000, 0x909090, 1, 1),
]


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = ["", 0.0, 0.0]
                elif name and words and words[0] == "CLASS":
                    masters[name][0] = words[1].rstrip(";")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name][1:] = [float(words[1]), float(words[3])]
    return masters


def read_layout(arguments):
    layout = db.Layout()
    if arguments.gds:
        layout.read(arguments.gds)
        return layout

    # Masters stay empty because only their outlines are drawn, and their LEF sizes give them.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.macro_resolution_mode = 2
    layout.read(arguments.def_file, options)
    return layout


def read_used(path):
    used = {}
    with open(path) as changes:
        for line in changes:
            words = line.split()
            if words and words[0] == "spare":
                used[words[1]] = (words[2], float(words[3]), float(words[4]))
    return used


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--technology", help="KLayout technology file with the LEF/DEF layer map, for --def")
    parser.add_argument("--used", help="ECO change list with lines 'spare NAME MASTER X Y'")
    parser.add_argument("--title")
    parser.add_argument("--resolution", type=float, default=0.31, help="um a pixel")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.def_file and not arguments.technology:
        parser.error("--def needs --technology")

    masters = read_masters(arguments.lef)
    layout = read_layout(arguments)
    top = layout.top_cell()
    dbu = layout.dbu
    die_layer = layout.find_layer(DIE_LAYER, 0)
    die = top.bbox_per_layer(die_layer) if die_layer is not None else top.bbox()

    # PLACEMENT
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(number, 0, name) for number, (name, *_) in enumerate(STYLES)}
    groups = collections.defaultdict(db.Region)
    spares = {}
    outlines = {}
    for instance in top.each_inst():
        name = instance.property(NAME_KEY) if instance.has_prop_id() else None
        if name is None:
            continue                  # vias
        master = instance.cell.name
        if master not in outlines:
            if master not in masters:
                sys.exit(f"spare_picture: no LEF size for master {master}")
            kind, width, height = masters[master]
            outlines[master] = (kind, db.Box(0, 0, round(width / dbu), round(height / dbu)))
        kind, outline = outlines[master]
        box = outline.transformed(instance.cplx_trans)
        canvas.shapes(layers["macro" if kind.startswith("BLOCK") else "cell"]).insert(box)
        match = SPARE_NAME.fullmatch(name)
        if match:
            groups[int(match.group(1))].insert(box)
            spares[name] = (master, box)
    if not spares:
        sys.exit("spare_picture: no spare cells (spare_*) in the layout")

    # ROUTING AND PINS
    pin_size = round(MARKER_SIZE / dbu)
    for layer, number in ROUTING.items():
        for datatype, target in ((0, layers[layer]), (PIN_DATATYPE, layers["pin"])):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.has_prop_id() and shape.property(NAME_KEY) in SUPPLY_NETS:
                    continue
                if datatype == PIN_DATATYPE:
                    centre = shape.bbox().center()
                    canvas.shapes(target).insert(db.Box(pin_size, pin_size).moved(centre - db.Point()))
                else:
                    canvas.shapes(target).insert(shape)
    canvas.shapes(layers["die"]).insert(die)
    blockage_layer = layout.find_layer(BLOCKAGE_LAYER, 0)
    if blockage_layer is not None:
        canvas.shapes(layers["blockage"]).insert(top.shapes(blockage_layer))

    # SPARE GROUPS
    margin = round(GROUP_MARGIN / dbu)
    for region in groups.values():
        canvas.shapes(layers["group"]).insert(region.bbox().enlarged(margin, margin))
    used = read_used(arguments.used) if arguments.used else {}
    for name, (master, x, y) in sorted(used.items()):
        if name not in spares:
            sys.exit(f"spare_picture: used spare {name} is not in the layout")
        placed_master, box = spares[name]
        corner = db.Point(round(x / dbu), round(y / dbu))
        if placed_master != master or box.p1 != corner:
            sys.exit(f"spare_picture: used spare {name} is {placed_master} at {box.p1.to_dtype(dbu)}, "
                     f"not {master} at {x},{y}")
        grow = max(0, (pin_size - min(box.width(), box.height())) // 2)
        canvas.shapes(layers["used"]).insert(box.enlarged(grow, grow))

    # LEGEND
    entries = [(None, arguments.title or os.path.splitext(os.path.basename(arguments.gds or arguments.def_file))[0]),
               ("group", f"spare groups: {len(groups)}, with {len(spares)} cells")]
    if used:
        entries.append(("used", f"used spares: {' '.join(sorted(used))}"))
    step = round(1.6 * LEGEND_HEIGHT / dbu)
    swatch = db.Box(0, 0, 2 * step, round(LEGEND_HEIGHT / dbu))
    generator = db.TextGenerator.default_generator()
    legend = db.Region()
    for row, (layer, text) in enumerate(entries):
        corner = db.Vector(die.left, die.bottom - (row + 1) * step)
        if layer:
            canvas.shapes(layers[layer]).insert(swatch.moved(corner))
        legend += generator.text(text, dbu, LEGEND_HEIGHT).moved(corner + db.Vector(3 * step, 0))
    canvas.shapes(layers["legend"]).insert(legend)
    frame = (die + legend.bbox()).enlarged(round(2.0 / dbu), round(2.0 / dbu))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, edge, pattern, width in reversed(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = edge
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    size = frame.to_dtype(dbu)
    width = round(size.width() / arguments.resolution)
    height = round(size.height() / arguments.resolution)
    view.save_image_with_options(arguments.out, width, height, 0, 1, 0, size, False)
    print(f"spare_picture: {arguments.out}: {width} x {height} pixels, {len(groups)} groups, "
          f"{len(spares)} spares, {len(used)} used")


if __name__ == "__main__":
    main()
