# ============================================================================
# layout_picture.py : final layout by unit, macros and straps
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--boxes", help="keep the box listing here")
args = parser.parse_args()


def fail(message):
    sys.exit(f"layout_picture: {message}")


if not os.path.isfile(args.odb):
    fail(f"missing {args.odb}")


# ---- Boxes from the database ----
def read_boxes(folder):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
    boxes = os.path.abspath(args.boxes or os.path.join(folder, "boxes.txt"))
    environment = dict(os.environ, PICTURE_ODB=os.path.abspath(args.odb), PICTURE_BOXES=boxes)
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail("openroad took more than 900 s")
    if result.returncode != 0 or not os.path.isfile(boxes):
        fail(f"openroad stopped with code {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    print(result.stdout.splitlines()[-1], flush=True)
    with open(boxes) as listing:
        return [line.split() for line in listing if line.strip()]


with tempfile.TemporaryDirectory(prefix="layout_picture_") as folder:
    listing = read_boxes(folder)

# ---- Colours ----
UNITS = [
    ("basis",    "u_basis",              0x6fa8dc),
    ("filter",   "u_filter",             0x1c4587),
    ("observe",  "u_observe",            0x93c47d),
    ("capture",  "u_capture",            0x38761d),
    ("rls",      "u_rls",                0xe06666),
    ("control",  "u_ahb, u_regs, links", 0x8e7cc3),
    ("clocking", "clocking and reset",   0xf1c232),
    ("tap",      "tap and tie cells",    0xb7b7b7),
]
MACRO_FILL  = 0x3a3a3a
MACRO_EDGE  = 0xffffff
LABEL       = 0xffffff
TEXT        = 0x000000
RAILS       = {"VDD": 0xff00ff, "VSS": 0x000000}
STRAP_LINE  = 0.2
STRAP_ALPHA = 0.5

# ---- Layout ----
layout = db.Layout()
layout.dbu = 0.001
design = next((fields[5] for fields in listing if fields[0] == "die" and len(fields) > 5), None)
if design is None:
    fail(f"no design name in the listing of {args.odb}")
top = layout.create_cell(design)
unit_layer    = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
macro_layer   = layout.layer(20, 0)
label_layer   = layout.layer(21, 0)
outline_layer = layout.layer(22, 0)
text_layer    = layout.layer(23, 0)
strap_layer   = {rail: layout.layer(30 + index, 0) for index, rail in enumerate(RAILS)}

die = None
macros = []
for kind, *fields in listing:
    box = db.DBox(*map(float, fields[:4]))
    if kind == "die":
        die = box
        top.shapes(outline_layer).insert(box)
    elif kind == "cell":
        unit = fields[4] if fields[4] in unit_layer else "tap"
        top.shapes(unit_layer[unit]).insert(box)
    elif kind == "macro":
        top.shapes(macro_layer).insert(box)
        macros.append((box, fields[4]))
    elif kind == "strap" and fields[5] in ("M8", "M9"):
        # Straps are drawn as thin centre lines, since at their real width
        # the M8 and M9 pairs would cover most of the die.
        centre = box.center()
        if fields[5] == "M9":
            line_box = db.DBox(centre.x - STRAP_LINE / 2, box.bottom, centre.x + STRAP_LINE / 2, box.top)
        else:
            line_box = db.DBox(box.left, centre.y - STRAP_LINE / 2, box.right, centre.y + STRAP_LINE / 2)
        top.shapes(strap_layer[fields[4]]).insert(line_box)
if die is None or not macros:
    fail(f"no die or macros in the listing of {args.odb}")


# ---- Macro names ----
# u_capture.g_ram[2].u_ram.u_macro is labelled cap 2, and
# u_rls.g_bank[1].g_part[0].u_ram.u_macro cov 1.0. The capture macros abut
# in pairs, so their labels are staggered up and down.
def short_name(instance):
    digits = [part.split("[")[1].rstrip("]") for part in instance.split(".") if "[" in part]
    prefix = "cap" if instance.startswith("u_capture") else "cov"
    return f"{prefix} {'.'.join(digits)}"


for box, instance in macros:
    name = short_name(instance)
    centre = box.center()
    if name.startswith("cap"):
        centre.y += box.height() / 6 * (1 if int(name.split()[1]) % 2 == 0 else -1)
    label = db.DText(name, db.DTrans(centre.x, centre.y))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)

# ---- Legend ----
# Below the die, four entries to a row.
legend = [(unit_layer[name], title, 1.2) for name, title, _ in UNITS]
legend.append((macro_layer, "cap: fakeregfile_128x64", 1.2))
legend.append((macro_layer, "cov: fakeram7_64x28", 1.2))
legend.append((strap_layer["VDD"], "VDD strap, M8 and M9", STRAP_LINE / 2))
legend.append((strap_layer["VSS"], "VSS strap, M8 and M9", STRAP_LINE / 2))

columns = 4
column_width = die.width() / columns
for index, (layer, title, half_height) in enumerate(legend):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 6.0 - (index // columns) * 5.0
    top.shapes(layer).insert(db.DBox(x, y - half_height, x + 4.0, y + half_height))
    text = db.DText(title, db.DTrans(x + 5.5, y))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# ---- View ----
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, colour, pattern=0, frame=None, width=1):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    return view.insert_layer(view.end_layers(), node)


for name, _, colour in UNITS:
    add_layer(unit_layer[name], colour)
add_layer(macro_layer, MACRO_FILL, frame=MACRO_EDGE)
add_layer(outline_layer, 0x000000, pattern=1)

# A text layer with a frame width also marks each text origin with a dot.
add_layer(label_layer, LABEL, width=0)
add_layer(text_layer, TEXT, width=0)
for rail, colour in RAILS.items():
    add_layer(strap_layer[rail], colour)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.max_hier()

extent = top.dbbox()
frame = db.DBox(extent.left - 2.0, extent.bottom - 2.0, extent.right + 2.0, extent.top + 2.0)
width = args.width
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)


# ---- Straps over the cells ----
# KLayout has no layer opacity, so the straps are drawn alone and blended
# into the picture of the cells at STRAP_ALPHA. A pixel buffer's bytes start
# with its width and height as two 32-bit words.
HEADER = 8
strap_numbers = {layout.get_info(layer).layer for layer in strap_layer.values()}


def pixels(straps_only):
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        properties = node.dup()
        properties.visible = (node.source_layer in strap_numbers) == straps_only
        view.set_layer_properties(iterator, properties)
        iterator.next()
    raw = view.get_pixels(width, height).to_bytes()
    return numpy.frombuffer(raw[HEADER:], dtype=numpy.uint8).reshape(height, width, 4).astype(numpy.float32)


cells = pixels(False)
straps = pixels(True)
drawn = numpy.any(straps[:, :, :3] < 250, axis=2)[:, :, None]
picture = numpy.where(drawn, cells * (1.0 - STRAP_ALPHA) + straps * STRAP_ALPHA, cells)
picture[:, :, 3] = 255

header = numpy.array([width, height], dtype="<u4").tobytes()
image = lay.PixelBuffer.from_bytes(header + picture.round().astype(numpy.uint8).tobytes())
image.write_png(args.png)
print(f"layout_picture: {len(macros)} macros, {width} x {height} px to {args.png}")
