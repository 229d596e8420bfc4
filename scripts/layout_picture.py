# ----------------------------------------------------------------------
# layout_picture.py
# Picture of a placed or routed level, in KLayout
# ----------------------------------------------------------------------
"""klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd extra_lefs="A.lef B.lef" -rd png=X.png

With -rd mode=top or -rd mode=partition the picture draws the floorplan's
parts on their own layers, with the power grid left out. The top's mode
takes -rd partition_defs="rxdl_slice=S.def rxdl_queue=Q.def" for the
register files inside the partitions.
"""

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef")]
extra = globals().get("extra_lefs", "")
lefs += [os.path.abspath(path) for path in extra.split()]
mode = globals().get("mode", "plain")

# ======================================================================
# Plain picture
# ======================================================================

if mode == "plain":
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)  # noqa: F821
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1400, 700)  # noqa: F821
    raise SystemExit(0)

# ======================================================================
# DEF and LEF figures
# ======================================================================


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path, masters):
    """Placed instances of the given masters, with origin in DBU and orientation"""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    found.append((match.group(1), match.group(2), int(match.group(3)),
                                  int(match.group(4)), match.group(5)))
    return found


def clock_nets(path):
    names = set()
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                current = line.split()[1]
            if "USE CLOCK" in line and current:
                names.add(current)
    return names


def die_box(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
    raise SystemExit("layout_picture.py: no DIEAREA in " + path)


# A macro's box in its parent, for the orientations that the floorplans use
def placed_box(x, y, orientation, width, height):
    if orientation in ("N", "S", "FN", "FS"):
        return pya.Box(x, y, x + width, y + height)
    return pya.Box(x, y, x + height, y + width)


# ======================================================================
# Layers of the picture
# ======================================================================

# Pin groups by the name's first word, each drawn in its own colour
PIN_COLOURS = [
    ("pcs", 0x1f5fd0), ("tx", 0x1a9e3a), ("fab", 0xe07000), ("sq", 0x8a2be2),
    ("qs", 0xc71585), ("evt", 0x008b8b), ("ring", 0xb8860b), ("clk", 0xd00000),
]
OTHER_PIN_COLOUR = 0x555555


def pin_colour(name):
    for prefix, colour in PIN_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_PIN_COLOUR


options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_special_routes = False
config.net_property_name = "net"

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)  # noqa: F821
layout = view.cellview(index).layout()
top = layout.top_cell()
dbu = layout.dbu
microns = round(1.0 / dbu)
die = die_box(def_file)  # noqa: F821

layers = {}


def picture_layer(name, number):
    layers[name] = layout.layer(pya.LayerInfo(number, 0, name))
    return layers[name]


picture_layer("die", 200)
picture_layer("partitions", 201)
picture_layer("register_files", 202)
picture_layer("stations", 203)
picture_layer("signals", 204)
picture_layer("crossings", 205)
picture_layer("clock_tree", 206)
for number, (prefix, colour) in enumerate(PIN_COLOURS + [("other", OTHER_PIN_COLOUR)]):
    picture_layer("pins_" + prefix, 220 + number)

top.shapes(layers["die"]).insert(die)

# Register files, and the partitions of the top with the files inside
sizes = macro_sizes(lefs)
files = [name for name in sizes if name.startswith("fakeregfile")]
partition_defs = dict(item.split("=", 1) for item in globals().get("partition_defs", "").split())
if mode == "top":
    for name, master, x, y, orientation in components(def_file, set(partition_defs)):  # noqa: F821
        width, height = (round(value * microns) for value in sizes[master])
        top.shapes(layers["partitions"]).insert(placed_box(x, y, orientation, width, height))
        if orientation != "N":
            raise SystemExit("layout_picture.py: %s is placed %s, only N is drawn" % (name, orientation))
        for _, file_master, fx, fy, file_orientation in components(partition_defs[master], set(files)):
            file_width, file_height = (round(value * microns) for value in sizes[file_master])
            top.shapes(layers["register_files"]).insert(
                placed_box(x + fx, y + fy, file_orientation, file_width, file_height))
else:
    for _, master, x, y, orientation in components(def_file, set(files)):  # noqa: F821
        width, height = (round(value * microns) for value in sizes[master])
        top.shapes(layers["register_files"]).insert(placed_box(x, y, orientation, width, height))

# Fences of the stations and columns
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).name == "REGIONS":
        top.shapes(layers["stations"]).insert(top.shapes(layer_index))

# Routing: the top's M6 and M7 split into clock tree and crossing buses,
# a partition's signal layers drawn thin
clocks = clock_nets(def_file) if mode == "top" else set()
for layer_index in layout.layer_indexes():
    name = layout.get_info(layer_index).name
    if mode == "top" and name in ("M6", "M7"):
        for shape in top.shapes(layer_index).each():
            net = dict(layout.properties(shape.prop_id)).get("net") if shape.prop_id else None
            target = layers["clock_tree"] if net in clocks else layers["crossings"]
            top.shapes(target).insert(shape.box if shape.is_box() else shape.polygon)
    elif mode == "partition" and name in ("M4", "M5"):
        top.shapes(layers["signals"]).insert(top.shapes(layer_index))

# Pins as marks 3 um deep from their edge, so that the edges read apart
depth = 3 * microns
breadth = round(0.4 * microns)
for layer_index in layout.layer_indexes():
    if not layout.get_info(layer_index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(layer_index).each():
        if not shape.is_text():
            continue
        name = shape.text_string
        point = shape.text_pos
        if point.y <= die.bottom + depth:
            mark = pya.Box(point.x - breadth, die.bottom, point.x + breadth, die.bottom + depth)
        elif point.y >= die.top - depth:
            mark = pya.Box(point.x - breadth, die.top - depth, point.x + breadth, die.top)
        elif point.x <= die.left + depth:
            mark = pya.Box(die.left, point.y - breadth, die.left + depth, point.y + breadth)
        elif point.x >= die.right - depth:
            mark = pya.Box(die.right - depth, point.y - breadth, die.right, point.y + breadth)
        else:
            continue
        prefix = next((prefix for prefix, _ in PIN_COLOURS if name.startswith(prefix)), "other")
        top.shapes(layers["pins_" + prefix]).insert(mark)

# Only the picture's own layers are drawn
top.clear_insts()

# ======================================================================
# Drawing
# ======================================================================


def show(name, colour, fill, width=1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = fill
    node.width = width
    view.insert_layer(view.end_layers(), node)


SOLID, HOLLOW, HATCHED = 0, 1, 5
view.clear_layers()
show("die", 0x000000, HOLLOW, 2)
show("partitions", 0xdedede, SOLID)
show("signals", 0xd6dfea, HOLLOW)
show("crossings", 0xb9c8dc, HOLLOW)
show("stations", 0xc89b00, HATCHED, 2)
show("register_files", 0x4a7fb5, SOLID)
show("clock_tree", 0xd00000, SOLID, 2)
for prefix, colour in PIN_COLOURS + [("other", OTHER_PIN_COLOUR)]:
    show("pins_" + prefix, colour, SOLID)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu - 4, die.bottom * dbu - 4, die.right * dbu + 4, die.top * dbu + 4))
pixels = int(globals().get("pixels", "1400"))
view.save_image(png, pixels, round(pixels * (die.height() + 8 * microns) / (die.width() + 8 * microns)))  # noqa: F821
