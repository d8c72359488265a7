# ---------------------------------------------------------------------------
# render_floorplan.py  Floorplan picture of the routed top as PNG
# ---------------------------------------------------------------------------

import argparse
import json

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes", help="JSON from floorplan_shapes.py")
parser.add_argument("target")
args = parser.parse_args()

with open(args.shapes) as source:
    shapes = json.load(source)

# ===========================================================================
# Drawing settings
# ===========================================================================

# The view's fixed font keeps its pixel size at any zoom, so text sizes are
# given in pixels and turned into microns once the scale is known.
WIDTH        = 1600
FONT_SIZE    = 4
CHAR_PIXELS  = 17.7
LINE_PIXELS  = 32
MARGIN       = 8.0
GAP          = 2.0
NAME_RISE    = 18.0
BIN_WIDTH    = 2.0
BIN_HEIGHT   = 2.16
OVERSAMPLING = 3

# fill, frame, frame width in pixels
STYLES = {
    "die":       ("#ffffff", "#202020", 2),
    "strip":     ("#f1f1ee", "#f1f1ee", 0),
    "channel":   ("#f6dfb8", "#f6dfb8", 0),
    "partition": ("#dfe4ea", "#44505c", 2),
    "counter":   ("#5b2c83", "#5b2c83", 0),
    "profile":   ("#e0701a", "#e0701a", 0),
    "density1":  ("#cddff0", "#cddff0", 0),
    "density2":  ("#93bde0", "#93bde0", 0),
    "density3":  ("#4f8dc4", "#4f8dc4", 0),
    "density4":  ("#1f5c99", "#1f5c99", 0),
    "mark":      ("#202020", "#202020", 0),
    "text":      ("#202020", "#202020", 0),
}
DENSITY_STEPS = (0.08, 0.3, 0.5, 0.7)
MACRO_KINDS = {
    "fakeregfile_32x46": ("counter", "counter macro"),
    "fakeram_32x46":     ("profile", "profile macro"),
}

die_x_low, die_y_low, die_x_high, die_y_high = shapes["die"]
scale = WIDTH / (die_x_high - die_x_low + 2 * MARGIN)
char_width = CHAR_PIXELS / scale
line_height = LINE_PIXELS / scale

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("floorplan")
layers = {name: layout.layer(index, 0) for index, name in enumerate(STYLES, 1)}


def box(name, x_low, y_low, x_high, y_high):
    cell.shapes(layers[name]).insert(db.DBox(x_low, y_low, x_high, y_high))


def text(string, x, y, align=db.HAlign.HAlignLeft):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = align
    cell.shapes(layers["text"]).insert(label)
    return len(string) * char_width


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ===========================================================================
# Die, channels and partitions
# ===========================================================================

box("die", *shapes["die"])

partitions = sorted(shapes["partitions"], key=lambda partition: partition["box"][0])
strip_low = max(partition["box"][3] for partition in partitions)
box("strip", die_x_low, strip_low, die_x_high, die_y_high)

channels = []
for west, east in zip(partitions, partitions[1:]):
    x_low, x_high = west["box"][2], east["box"][0]
    y_low = max(west["box"][1], east["box"][1])
    y_high = min(west["box"][3], east["box"][3])
    box("channel", x_low, y_low, x_high, y_high)
    channels.append((x_low, x_high))

for partition in partitions:
    x_low, y_low, x_high, y_high = partition["box"]
    box("partition", *partition["box"])
    text(partition["name"], (x_low + x_high) / 2, y_low + NAME_RISE, db.HAlign.HAlignCenter)

for macro in shapes["macros"]:
    box(MACRO_KINDS[macro["master"]][0], *macro["box"])

# ===========================================================================
# Top cell density
# ===========================================================================

# Top cells are far below a pixel wide, so each small bin is shaded by the
# share of its area that cells cover.
columns = int((die_x_high - die_x_low) / BIN_WIDTH) + 1
rows = int((die_y_high - die_y_low) / BIN_HEIGHT) + 1
area = [[0.0] * columns for _ in range(rows)]
for x_low, y_low, x_high, y_high in shapes["cells"]:
    for row in range(int((y_low - die_y_low) / BIN_HEIGHT), int((y_high - die_y_low) / BIN_HEIGHT) + 1):
        bin_y_low = die_y_low + row * BIN_HEIGHT
        overlap_y = min(y_high, bin_y_low + BIN_HEIGHT) - max(y_low, bin_y_low)
        for column in range(int((x_low - die_x_low) / BIN_WIDTH), int((x_high - die_x_low) / BIN_WIDTH) + 1):
            bin_x_low = die_x_low + column * BIN_WIDTH
            overlap_x = min(x_high, bin_x_low + BIN_WIDTH) - max(x_low, bin_x_low)
            if overlap_x > 0 and overlap_y > 0:
                area[row][column] += overlap_x * overlap_y

for row in range(rows):
    for column in range(columns):
        share = area[row][column] / (BIN_WIDTH * BIN_HEIGHT)
        level = sum(share >= step for step in DENSITY_STEPS)
        if level:
            x_low = die_x_low + column * BIN_WIDTH
            y_low = die_y_low + row * BIN_HEIGHT
            box(f"density{level}", x_low, y_low, min(x_low + BIN_WIDTH, die_x_high), min(y_low + BIN_HEIGHT, die_y_high))

# ===========================================================================
# Strip height and channel widths
# ===========================================================================

stroke = 1.0 / scale
text(f"north strip {number(die_y_high - strip_low)} um", die_x_high, die_y_high + GAP, db.HAlign.HAlignRight)

mark_top = die_y_low - GAP
mark_bottom = mark_top - line_height
for x_low, x_high in (channels[0], channels[len(channels) // 2]):
    box("mark", x_low - stroke, mark_bottom, x_low + stroke, mark_top)
    box("mark", x_high - stroke, mark_bottom, x_high + stroke, mark_top)
    box("mark", x_low, mark_bottom + line_height / 2 - stroke, x_high, mark_bottom + line_height / 2 + stroke)
    text(f"channel {number(x_high - x_low)} um", x_high + char_width / 2, mark_bottom)

# ===========================================================================
# Title and legend
# ===========================================================================

title = f"{shapes['design']} routed floorplan, {number(die_x_high - die_x_low)} x {number(die_y_high - die_y_low)} um"
text(title, die_x_low, die_y_high + GAP)

legend_y = mark_bottom - line_height - GAP
swatch = 0.55 * line_height
swatch_y = legend_y + 0.3 * line_height
legend_x = die_x_low
entries = [("partition", f"partition {partitions[0]['master']}")]
entries += [MACRO_KINDS[master] for master in sorted({macro["master"] for macro in shapes["macros"]}, reverse=True)]
for layer, label in entries:
    box(layer, legend_x, swatch_y, legend_x + swatch, swatch_y + swatch)
    legend_x += swatch + char_width / 2
    legend_x += text(label, legend_x, legend_y) + 2 * char_width
for level in range(1, len(DENSITY_STEPS) + 1):
    box(f"density{level}", legend_x, swatch_y, legend_x + swatch, swatch_y + swatch)
    legend_x += swatch
text("top cell density", legend_x + char_width / 2, legend_y)

# ===========================================================================
# Picture
# ===========================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(FONT_SIZE))
view.set_config("text-color", STYLES["text"][0])
view.set_config("text-point-mode", "false")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
for index, (fill, frame, width) in enumerate(STYLES.values(), 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

drawn = db.DBox(die_x_low - MARGIN, legend_y - MARGIN / 2, die_x_high + MARGIN, die_y_high + GAP + line_height + MARGIN / 2)
height = round(WIDTH * drawn.height() / drawn.width())
view.save_image_with_options(args.target, WIDTH, height, 0, OVERSAMPLING, 0, drawn, False)
print(f"render_floorplan: {args.target}, {WIDTH} x {height}")
