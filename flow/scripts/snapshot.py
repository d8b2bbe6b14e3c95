# -----------------------------------------------------------------------------
# snapshot.py  Placement picture coloured by unit
# -----------------------------------------------------------------------------
# Runs under a Python with the klayout module, as snapshot.py DEF PNG [WIDTH]
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hierarchy import Hierarchy

def_path, png_path = sys.argv[1], sys.argv[2]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
build = os.path.dirname(def_path)
hierarchy = Hierarchy(os.path.join(build, "synth_hierarchy.txt"))

UNITS = {
    "mxu_fma_lane":      ("#d62728", "FMA lanes"),
    "mxu_lane_ctrl":     ("#ff9896", "lane control"),
    "mxu_read_adapter":  ("#1f77b4", "read adapters"),
    "mxu_write_scatter": ("#17becf", "write scatter"),
    "mxu_arbiter":       ("#9467bd", "arbiter"),
    "mxu_xlate":         ("#9467bd", "arbiter"),
    "mxu_cache":         ("#aec7e8", "bank logic"),
    "mxu_bank":          ("#aec7e8", "bank logic"),
    "mxu_divider":       ("#2ca02c", "divider"),
    "mxu_copy":          ("#bcbd22", "copy engine"),
    "mxu_dma_load":      ("#8c564b", "DMA load"),
    "mxu_dma_store":     ("#e6b000", "DMA store"),
    "mxu_queue":         ("#e377c2", "queue"),
    "mxu_dispatch":      ("#f7b6d2", "dispatcher"),
    "mxu_ring_node":     ("#000000", "register ring"),
    "mxu_core_regs":     ("#5254a3", "core registers"),
}
OTHER = ("#c7c7c7", "other")
BANK = ("#444444", "SRAM banks")
PIN = ("#ff7f0e", "pins")
TEXT = "#000000"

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
used = set()
for entry in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(.*?);", components, re.S):
    name, master, rest = entry.groups()
    place = re.search(r"(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    if not place or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    width, height = (round(size * units_per_um) for size in sizes[master])
    if master.startswith("fakeram"):
        style = BANK
    else:
        # Innermost listed module
        enclosing = hierarchy.modules_of(name.replace("\\", ""))
        style = next((UNITS[module] for module in reversed(enclosing) if module in UNITS), OTHER)
    used.add(style)
    top.shapes(layer_for(style[0])).insert(kdb.Box(x, y, x + width, y + height))

# Supply pins are skipped because their ports are the M9 stripes across the die.
for entry in re.finditer(r"-\s+(\S+)\s+(.*?);", pins, re.S):
    body = entry.group(2)
    shape = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      body, re.S)
    if "+ SPECIAL" in body or not shape:
        continue
    x1, y1, x2, y2, x, y = (int(value) for value in shape.groups())
    grow = units_per_um // 2
    used.add(PIN)
    top.shapes(layer_for(PIN[0])).insert(kdb.Box(x + x1 - grow, y + y1 - grow, x + x2 + grow, y + y2 + grow))

# -----------------------------------------------------------------------------
# Key beside the die
# -----------------------------------------------------------------------------
# Letters scale with the die height, so the key keeps its size against the die.
# The built-in stroke font has capitals only, and the names are drawn in capitals.
font = kdb.TextGenerator.default_generator()
letter = (die[3] - die[1]) // 36
magnification = letter / font.text("M", layout.dbu).bbox().height()
pitch = letter * 2
swatch = letter * 3 // 2
outline = letter // 10
left = die[2] + letter * 3

entries = list(dict.fromkeys(style for style in [*UNITS.values(), OTHER, BANK, PIN] if style in used))
for row, (colour, label) in enumerate(entries):
    top_edge = die[3] - row * pitch
    box = kdb.Box(left, top_edge - swatch, left + swatch, top_edge)
    top.shapes(layer_for("#ffffff")).insert(box.enlarged(outline, outline))
    top.shapes(layer_for(colour)).insert(box)
    glyphs = font.text(label, layout.dbu, magnification)
    top.shapes(layer_for(TEXT)).insert(glyphs.moved(left + swatch + letter, top_edge - (swatch + letter) // 2))

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------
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

extent = top.dbbox().enlarged(letter * layout.dbu, letter * layout.dbu)
image_height = round(image_width * extent.height() / extent.width())
view.save_image_with_options(png_path, image_width, image_height, oversampling=2, target=extent)
print(f"wrote {png_path}")
