# Unit map picture

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lane0", "Lane 0", "#1f5fbf"),
    ("lane1", "Lane 1", "#2bb5d8"),
    ("lane2", "Lane 2", "#2e9e3e"),
    ("lane3", "Lane 3", "#9ccf3c"),
    ("control", "Control", "#f2c200"),
    ("top", "Top level", "#b8b8b8"),
    ("group0", "Equalizer group 0", "#d62728"),
    ("group1", "Equalizer group 1", "#ff8c1a"),
    ("group2", "Equalizer group 2", "#8c4a2f"),
    ("group3", "Equalizer group 3", "#f08cc0"),
    ("equalizer", "Combine, update, tap pins", "#7a2f8f"),
    ("output", "Output", "#007f7f"),
    ("clock", "Clock tree", "#000000"),
    ("hold", "Hold buffers", "#ff00ff"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
unit_layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
macro_layer = layout.layer(100, 0)
keepout_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

# Read the boxes
counts = dict.fromkeys(unit_layers, 0)
macros = []
keepouts = []
die = None
with open(args.boxes) as boxes:
    for line in boxes:
        kind, name, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if kind == "cell":
            if name not in unit_layers:
                sys.exit(f"FAIL: unknown unit {name} in {args.boxes}")
            top.shapes(unit_layers[name]).insert(box)
            counts[name] += 1
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
            macros.append((name, box))
        elif kind == "keepout":
            top.shapes(keepout_layer).insert(box)
            keepouts.append(box)
        elif kind == "die":
            top.shapes(die_layer).insert(box)
            die = box
if die is None or not macros or not keepouts or sum(counts.values()) == 0:
    sys.exit(f"FAIL: {args.boxes} lacks the die, macros, keep-out or cells")
print(f"Read {sum(counts.values())} cells, {len(macros)} macros and {len(keepouts)} keep-outs")

# Draw text as polygons, so that it scales with the picture
font = db.TextGenerator.default_generator()
font_height = font.text("X", layout.dbu).bbox().height() * layout.dbu


def write_text(text, height, anchor, centred=False, vertical=False):
    region = font.text(text, layout.dbu, height / font_height)
    if vertical:
        region.transform(db.Trans.R90)
    origin = region.bbox().center() if centred else region.bbox().p1
    top.shapes(text_layer).insert(region.moved(anchor.to_itype(layout.dbu) - origin))


# Label macros and keep-out
label_height = 2.6
for name, box in macros:
    write_text(name, label_height, box.center(), centred=True, vertical=True)
for box in keepouts:
    write_text("keep-out", label_height, db.DPoint(box.left + 2, box.top - 2 - label_height))

# Add the legend below the die
swatch = 4.0
row_pitch = 6.5
column_offsets = (0, 60, 150)
legend_top = die.bottom - 6
entries = [(name, f"{label} ({counts[name]:,})") for name, label, _ in UNITS]
entries += [("macro", "Register file"), ("keepout", "Keep-out")]
for index, (name, text) in enumerate(entries):
    x = die.left + column_offsets[index // 6]
    y = legend_top - (index % 6 + 1) * row_pitch
    layer = unit_layers.get(name, macro_layer if name == "macro" else keepout_layer)
    top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    write_text(text, label_height, db.DPoint(x + swatch + 2, y + (swatch - label_height) / 2))

# Set up the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, fill, frame, dither, width):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Stack layers, bottom first
solid = 0
hollow = 1
add_layer(die_layer, "#ffffff", "#606060", hollow, 1)
for name, _, colour in UNITS:
    add_layer(unit_layers[name], colour, colour, solid, 0)
add_layer(macro_layer, "#e8e8e8", "#000000", solid, 2)
add_layer(keepout_layer, "#000000", "#000000", hollow, 3)
add_layer(text_layer, "#000000", "#000000", solid, 0)

# Save the picture
view.max_hier()
target = top.dbbox().enlarged(3, 3)
height = round(args.width * target.height() / target.width())
view.save_image_with_options(args.output, args.width, height, 0, 2, 0, target, False)
print(f"Wrote {args.output} ({args.width} x {height} px)")
