# Layout picture of one level

import os
import struct
import zlib

import klayout
import klayout.db as db
import klayout.lay as lay
import numpy

design = os.environ["DESIGN"]
kit = os.environ["PLATFORM_DIR"]
image = os.environ["IMAGE"]
image_width = int(os.environ["IMAGE_WIDTH"])
top_level = design == "raster_partition"

# Read the DEF with the kit's views
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
if top_level:
    lefs += [f"{kit}/lef/fakeregfile_64x64.lef", os.path.abspath(os.environ["TILE_LEF"])]

for path in lefs + [os.environ["DEF"]]:
    if not os.path.isfile(path):
        raise SystemExit(f"Error: {path} is missing")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_lef_pins = False
config.produce_fills = False
config.produce_routing = not top_level
config.produce_special_routing = not top_level
config.routing_datatype = 0
config.special_routing_datatype = 1
config.pins_datatype = 2
config.via_geometry_datatype = 3
config.net_property_name = "net"
options.lefdef_config = config

print(f"Reading {os.environ['DEF']}", flush=True)
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox_per_layer(layout.find_layer(200, 0))
print(f"Read {top.name}: {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um", flush=True)


# Find a layer that the reader made
def find_layer(name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            return index
    return None


# Sort the placed instances into tiles, SRAMs and logic cells
tiles = layout.layer(1001, 0)
srams = layout.layer(1002, 0)
cells = layout.layer(1003, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name == "raster_tile":
        top.shapes(tiles).insert(instance.bbox())
    elif name.startswith("fakeregfile"):
        top.shapes(srams).insert(instance.bbox())
    elif not name.startswith(("FILLER", "TAPCELL", "VIA", "via")):
        top.shapes(cells).insert(instance.bbox())
print(f"Found {top.shapes(cells).size()} cells other than fillers and taps", flush=True)
if top_level:
    print(f"Found {top.shapes(tiles).size()} tiles and {top.shapes(srams).size()} SRAMs", flush=True)
    if top.bbox_per_layer(tiles).empty() or top.bbox_per_layer(srams).empty():
        raise SystemExit("Error: no tile or SRAM views were read with the DEF")

# Split the pins into signal pins and supply straps
pins = layout.layer(1004, 0)
supplies = {"VDD": layout.layer(1005, 0), "VSS": layout.layer(1006, 0)}
for index in layout.layer_indexes():
    if layout.get_info(index).datatype in (1, 2):
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in supplies:
                if shape.bbox().height() > die.height() // 2:
                    top.shapes(supplies[net]).insert(shape.bbox())
            elif layout.get_info(index).datatype == 2:
                top.shapes(pins).insert(shape.bbox())

outline = layout.layer(1007, 0)
top.shapes(outline).insert(die)

# Number the tiles from the west
labels = layout.layer(1008, 0)
boxes = sorted((shape.box for shape in top.shapes(tiles).each()), key=lambda box: box.left)
for index, box in enumerate(boxes):
    text = db.Text(f"tile {index}", db.Trans(box.center()))
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(labels).insert(text)

# Set up an offscreen view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "6")
view.show_layout(layout, False)
view.max_hier()
oversampling = 3


def stipple(pattern):
    return view.add_stipple(pattern, pattern.replace("|", "\n"))


# Choose the styles of the whole die, each drawn over the ones listed before it. At the tile each metal
# takes its own subpixels of a stipple, which the threefold oversampling blends into a faint tint; M4 and
# M5 take four times the share of M2 and M3, so that the long wires stand out.
metals = [(2, 0x2e8b57), (3, 0x8e44ad), (4, 0x1f6fd0), (5, 0xe67e00)]
faint = {
    2: "......|.*....|......|......|......|......",
    3: "......|......|......|......|....*.|......",
    4: "*..|...|...",
    5: "...|...|.*.",
}
styles = [
    (None, outline, 0xf2f4f7, 0x333333, 0, 1),
    ("top-level cells" if top_level else "cells", cells, 0x8c98a6 if top_level else 0xc9d0d8, None, 0, 0),
]
styles += [(f"M{metal}", find_layer(f"M{metal}", 0), colour, None, stipple(faint[metal]), 0)
           for metal, colour in metals]
styles += [
    ("VDD", supplies["VDD"], 0xd62728, None, 0, 1),
    ("VSS", supplies["VSS"], 0x1f5fbf, None, 0, 1),
    (f"raster tile ({top.shapes(tiles).size()})", tiles, 0xcfe0f2, 0x2f5f8f, 0, 2),
    (f"SRAM fakeregfile_64x64 ({top.shapes(srams).size()})", srams, 0xf4c27f, 0x9a5418, 0, 1),
    ("pins", pins, 0x222222, None, 0, 2),
    (None, labels, 0x1f3f66, None, 0, 1),
]
styles = [style for style in styles
          if style[0] is None or (style[1] is not None and not top.bbox_per_layer(style[1]).empty())]

# Split the picture into the whole die and, at the tile, a corner at about 14 nm a pixel
gap = 12
panel_width = image_width if top_level else (image_width - gap) // 2
margin = die.width() * dbu * 0.004
target = die.to_dtype(dbu).enlarged(margin, margin)
micron_per_pixel = target.width() / panel_width
panel_height = round(target.height() / micron_per_pixel)

# Add a legend row below the die, with solid swatches so that the faint metals can be told apart
row = 20 * micron_per_pixel
x = die.left * dbu
y = die.bottom * dbu - margin - row / 2
for name, layer, fill, frame, pattern, width in list(styles):
    if name is None:
        continue
    swatch = layout.layer(2000 + len(styles), 0)
    styles.append((None, swatch, fill, frame, 0, min(width, 1)))
    top.shapes(swatch).insert(db.DBox(x, y - 5 * micron_per_pixel, x + 16 * micron_per_pixel,
                                      y + 5 * micron_per_pixel).to_itype(dbu))
    text = db.Text(name, db.Trans(int((x + 20 * micron_per_pixel) / dbu), int(y / dbu)))
    text.valign = db.Text.VAlignCenter
    top.shapes(labels).insert(text)
    x += (32 + 8 * len(name)) * micron_per_pixel
target.bottom -= row
image_height = panel_height + round(row / micron_per_pixel)

# Mark the corner that the second panel shows
corner_width = panel_width * 0.014
corner = db.DBox(die.left * dbu, die.top * dbu - corner_width * panel_height / panel_width,
                 die.left * dbu + corner_width, die.top * dbu)
if not top_level:
    marker = layout.layer(1009, 0)
    top.shapes(marker).insert(corner.to_itype(dbu))
    styles.append((None, marker, 0x000000, None, 1, 2))

drawn_colours = {0xffffff}


def render(styles, box, width, height):
    view.clear_layers()
    for name, layer, fill, frame, pattern, line in styles:
        drawn_colours.update((fill, fill if frame is None else frame))
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = pattern
        node.width = line
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, oversampling, oversampling, 1, box)
    return numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, width) & 0xffffff


# Render the die and the legend
argb = render(styles, target, panel_width, image_height)

# Render the corner with the cells outlined and the metals drawn at two thirds, and its caption below
if not top_level:
    scale = corner.width() / panel_width
    caption_box = db.DBox(corner.left, corner.bottom - row * scale / micron_per_pixel, corner.right, corner.bottom)
    caption = layout.layer(1010, 0)
    caption_text = layout.layer(1011, 0)
    top.shapes(caption).insert(caption_box.to_itype(dbu))
    text = db.Text(f"north-west corner, {corner.width():.1f} x {corner.height():.1f} um",
                   db.Trans(int((corner.left + 4 * scale) / dbu), int(caption_box.center().y / dbu)))
    text.valign = db.Text.VAlignCenter
    top.shapes(caption_text).insert(text)

    strong = {2: "**.|*.*|.**", 3: ".**|**.|*.*", 4: "*.*|.**|**.", 5: "**.|*.*|.**"}
    rails = [find_layer(f"M{metal}", 1) for metal in (1, 2)]
    corner_styles = [
        (None, outline, 0xf2f4f7, 0x333333, 0, 1),
        (None, cells, 0xc9d0d8, 0x8c98a6, 0, 1),
    ]
    corner_styles += [(None, rail, 0xb0b8c2, None, 0, 0) for rail in rails]
    corner_styles += [(None, find_layer(f"M{metal}", 0), colour, None, stipple(strong[metal]), 0)
                      for metal, colour in metals]
    corner_styles += [style for style in styles if style[1] in (supplies["VDD"], supplies["VSS"], pins)]
    corner_styles += [(None, caption, 0xffffff, None, 0, 0), (None, caption_text, 0x1f3f66, None, 0, 1)]
    corner_styles = [style for style in corner_styles if style[1] is not None]
    inset = render(corner_styles, corner + caption_box, panel_width, image_height)
    argb = numpy.hstack([argb, numpy.full((image_height, image_width - 2 * panel_width), 0xffffff, numpy.uint32), inset])

def rgb(values):
    return numpy.stack([(values >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(int)


# Write an indexed PNG of the drawn colours and the most frequent blends, which keeps the file small
colours, counts = numpy.unique(argb, return_counts=True)
palette = list(drawn_colours)
for colour in colours[numpy.argsort(-counts)]:
    if len(palette) >= 64:
        break
    if colour not in drawn_colours:
        palette.append(colour)
palette = numpy.array(palette, dtype=numpy.uint32)
distance = ((rgb(colours)[:, None, :] - rgb(palette)[None, :, :]) ** 2).sum(axis=-1)
nearest = distance.argmin(axis=1).astype(numpy.uint8)
indexed = nearest[numpy.searchsorted(colours, argb)]
rows = numpy.hstack([numpy.zeros((image_height, 1), numpy.uint8), indexed]).tobytes()


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", rgb(palette).astype(numpy.uint8).tobytes()))
    png.write(chunk(b"tEXt", f"Software\0scripts/draw_layout.py with KLayout {klayout.__version__}".encode()))
    png.write(chunk(b"tEXt", f"Source\0{os.environ['DEF']}".encode()))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"Wrote {image}: {image_width} x {image_height} pixels, {len(palette)} colours", flush=True)
