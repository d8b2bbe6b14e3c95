# -----------------------------------------------------------------------------
# snapshot.py  Placement picture coloured by unit
# -----------------------------------------------------------------------------
# Runs under a Python with the klayout module, as snapshot.py DEF PNG
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hierarchy import Hierarchy

def_path, png_path = sys.argv[1], sys.argv[2]
build = os.path.dirname(def_path)
hierarchy = Hierarchy(os.path.join(build, "synth_hierarchy.txt"))

UNITS = [
    ("mxu_fma_lane",      "#d62728"),
    ("mxu_lane_ctrl",     "#ff9896"),
    ("mxu_read_adapter",  "#1f77b4"),
    ("mxu_write_scatter", "#17becf"),
    ("mxu_arbiter",       "#9467bd"),
    ("mxu_xlate",         "#9467bd"),
    ("mxu_cache",         "#aec7e8"),
    ("mxu_divider",       "#2ca02c"),
    ("mxu_copy",          "#bcbd22"),
    ("mxu_dma",           "#8c564b"),
    ("mxu_dma_load",      "#8c564b"),
    ("mxu_dma_store",     "#c49c94"),
    ("mxu_queue",         "#e377c2"),
    ("mxu_dispatch",      "#f7b6d2"),
    ("mxu_ring_node",     "#000000"),
    ("mxu_core_regs",     "#7f7f7f"),
]
OTHER = "#c7c7c7"
BANK = "#444444"
PIN = "#ff7f0e"

# Cell sizes from the platform's LEF files
sizes = {}
for lef in glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef")):
    master = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))

text = open(def_path).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]

layout = kdb.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("placement")
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = layout.layer(len(layers) + 1, 0)
    return layers[colour]


top.shapes(layer_for("#ffffff")).insert(kdb.Box(*die))
for entry in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(.*?);", components, re.S):
    name, master, rest = entry.groups()
    place = re.search(r"(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    if not place or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    width, height = (round(size * units_per_um) for size in sizes[master])
    if master.startswith("fakeram"):
        colour = BANK
    else:
        enclosing = hierarchy.modules_of(name.replace("\\", ""))
        colour = next((colour for unit, colour in UNITS for module in reversed(enclosing) if module == unit), OTHER)
    top.shapes(layer_for(colour)).insert(kdb.Box(x, y, x + width, y + height))

for entry in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*?PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         pins, re.S):
    x1, y1, x2, y2, x, y = (int(value) for value in entry.groups())
    grow = units_per_um // 2
    top.shapes(layer_for(PIN)).insert(kdb.Box(x + x1 - grow, y + y1 - grow, x + x2 + grow, y + y2 + grow))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for colour, index in layers.items():
    properties = klay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16) if colour != "#ffffff" else 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1400, 1200)
print(f"wrote {png_path}")
