# klayout -zz -r scripts/placement_picture.py -rd def=FILE.def -rd lefs="A.lef B.lef" -rd png=OUT.png
#   [-rd width=900] [-rd units="u_rob u_req_spine ..."] [-rd expand=u_queue_engine] [-rd regions=1]
# cells coloured by the unit that their instance name starts with, macros
# and partitions as grey boxes, and the lane regions of a partition as
# outlines; filler, tap and decap cells and the power grid are left out
import re
import pya

PALETTE = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#bfef45",
           "#469990", "#9a6324", "#800000", "#808000", "#000075", "#ffe119", "#aaffc3", "#fabed4"]
OTHER = "#b0b0b0"
SKIPPED = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)")

sizes = {}
for lef in lefs.split():
    text = open(lef, errors="replace").read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(globals()["def"], errors="replace").read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_micron for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

# units: the names given, else every first name part of 20 cells or more
expanded = globals().get("expand", "").split()

def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2:
        return ""
    if parts[0] in expanded and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]

cells = []
for entry in components.split(";"):
    match = placed.search(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if SKIPPED.match(master) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        cell_width, cell_height = cell_height, cell_width
    cells.append((name, master, float(x) / units_per_micron, float(y) / units_per_micron, cell_width, cell_height))

given = globals().get("units", "").split()
if given:
    units = given
else:
    counts = {}
    for cell in cells:
        counts[unit_of(cell[0])] = counts.get(unit_of(cell[0]), 0) + 1
    units = sorted((u for u, c in counts.items() if u and c >= 20), key=lambda u: -counts[u])[:len(PALETTE)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]

macro_height = 5.0
for name, master, x, y, cell_width, cell_height in cells:
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if cell_width > macro_height and cell_height > macro_height:
        top.shapes(layer_for("macro")).insert(box)
        continue
    unit = unit_of(name)
    key = unit if unit in units else "other"
    top.shapes(layer_for(key)).insert(box)
top.shapes(layer_for("die")).insert(pya.DBox(*die))

if globals().get("regions", "") == "1" and "REGIONS" in text:
    block = text[text.index("REGIONS"):text.index("END REGIONS")]
    for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
        x1, y1, x2, y2 = (float(v) / units_per_micron for v in match.groups())
        top.shapes(layer_for("region")).insert(pya.DBox(x1, y1, x2, y2))

# the boxes go through a file of their own, which the view loads as any layout
shapes_file = png + ".oas"
layout.write(shapes_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(shapes_file, True)
by_number = {layout.get_info(layer).layer: key for key, layer in layers.items()}
position = view.begin_layers()
while not position.at_end():
    props = position.current().dup()
    key = by_number.get(props.source_layer, "other")
    if key in ("die", "region"):
        props.fill_color = 0xffffff
        props.frame_color = 0x000000 if key == "die" else 0xd00000
        props.dither_pattern = 1
        props.width = 2
    elif key == "macro":
        props.fill_color = 0x606060
        props.frame_color = 0x303030
        props.dither_pattern = 0
    else:
        color = OTHER if key == "other" else PALETTE[units.index(key) % len(PALETTE)]
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0
    view.set_layer_properties(position, props)
    position.next()
view.max_hier()
size = int(globals().get("width", "900"))
box = pya.DBox(*die)
view.zoom_box(box)
view.save_image(png, size, max(1, int(size * box.height() / box.width())))
legend = open(png + ".txt", "w")
for key in units:
    legend.write(f"{PALETTE[units.index(key) % len(PALETTE)]} {key}\n")
legend.write(f"{OTHER} other cells\n#606060 macros and partitions\n")
legend.close()
