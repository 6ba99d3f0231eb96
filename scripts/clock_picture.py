# usage: $PYTHON_EXE scripts/clock_picture.py CLOCK_BOXES.txt OUTPUT.png [WIDTH]
import math
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: clock_picture.py CLOCK_BOXES OUTPUT.png [WIDTH]")
boxes_path, output = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# outline, field, macros, port and clock cells from scripts/clock_boxes.tcl
die = None
fields, macros, cells = [], [], {}
port = None
with open(boxes_path) as listing:
    for number, line in enumerate(listing, 1):
        kind, *values = line.split()
        if kind == "die":
            die = db.DBox(*map(float, values))
        elif kind == "field":
            fields.append(db.DBox(*map(float, values)))
        elif kind == "macro":
            macros.append(db.DBox(*map(float, values[:4])))
        elif kind == "port":
            port = db.DPoint(float(values[1]), float(values[2]))
        elif kind == "cell":
            cell_kind, name, master, x, y, driver = values
            cells[name] = (cell_kind, db.DPoint(float(x), float(y)), driver)
        else:
            sys.exit(f"clock_picture: {boxes_path}:{number}: line not understood: {line.strip()}")
if die is None or port is None or not cells:
    sys.exit(f"clock_picture: {boxes_path} lacks the outline, the clk_pix port or the clock cells")

trunk_kinds = {"root", "trunk", "tap"}
has_trunk = any(kind in trunk_kinds for kind, _, _ in cells.values())
drivers = {driver for _, _, driver in cells.values()}

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock")
styles = {
    "outline": (1, 0x303030, 0x303030, 1),
    "field": (2, 0xd04040, 0xd04040, 0),
    "macro": (3, 0xc8c8c8, 0x909090, 0),
    "leaf": (12, 0xbcd3ea, 0xbcd3ea, 0),
    "tree": (4, 0x4f7fb8, 0x4f7fb8, 0),
    "trunk": (5, 0x1f3f8f, 0x1f3f8f, 0),
    "local": (6, 0x5b8fc7, 0x5b8fc7, 0),
    "delay": (7, 0xe08a1e, 0xe08a1e, 0),
    "gate": (8, 0x2e9e4f, 0x1d6b34, 0),
    "tap": (9, 0xb0306f, 0x6b1d43, 0),
    "root": (10, 0x000000, 0x000000, 0),
    "text": (11, 0x000000, 0x000000, 0),
}
layers = {key: picture.layer(number, 0) for key, (number, _, _, _) in styles.items()}


def shapes(key):
    return canvas.shapes(layers[key])


def marker(key, point, size):
    if key == "gate":
        points = [db.DPoint(point.x, point.y + size), db.DPoint(point.x + size, point.y),
                  db.DPoint(point.x, point.y - size), db.DPoint(point.x - size, point.y)]
    elif key == "delay":
        points = [db.DPoint(point.x - size, point.y - size), db.DPoint(point.x + size, point.y - size),
                  db.DPoint(point.x, point.y + size)]
    elif key == "root":
        points = [db.DPoint(point.x + size * math.cos(step * math.pi / 8), point.y + size * math.sin(step * math.pi / 8))
                  for step in range(16)]
    else:
        points = [db.DPoint(point.x - size, point.y - size), db.DPoint(point.x + size, point.y - size),
                  db.DPoint(point.x + size, point.y + size), db.DPoint(point.x - size, point.y + size)]
    shapes(key).insert(db.DPolygon(points))


# labels as polygons of the built-in font, which draw at any scale
font = db.TextGenerator.default_generator()


def label(text, point, size):
    glyphs = font.text(text, picture.dbu, size / (font.height() * font.dbu()))
    shapes("text").insert(glyphs.moved(round(point.x / picture.dbu), round(point.y / picture.dbu)))
    return glyphs.bbox().width() * picture.dbu


# floorplan
shapes("outline").insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                   db.DPoint(die.left, die.top), die.p1], 0.8))
for box in fields:
    shapes("field").insert(box)
for box in macros:
    shapes("macro").insert(box)

# Links from each cell's driver. Without a trunk the builder's tree is drawn whole, its upper
# levels heavier than the links into leaf buffers.
unit = die.width() / 400
for name, (kind, place, driver) in cells.items():
    start = port if driver == "clk_pix" else cells[driver][1] if driver in cells else None
    if start is None:
        sys.exit(f"clock_picture: the driver {driver} of {name} is not a listed clock cell")
    if kind in trunk_kinds:
        shapes("trunk").insert(db.DPath([start, place], 2.5 * unit))
    elif not has_trunk and name in drivers:
        shapes("tree").insert(db.DPath([start, place], 0.9 * unit))
    elif not has_trunk:
        shapes("leaf").insert(db.DPath([start, place], 0.4 * unit))

# cells; gate copies and a tap's delay cells stand at the tap, so they are drawn over it (layer order below)
sizes = {"local": 0.8, "other": 0.8, "delay": 1.6, "gate": 2.2, "trunk": 1.4, "tap": 3.0, "root": 3.0}
for name, (kind, place, driver) in cells.items():
    marker("local" if kind == "other" else kind, place, sizes[kind] * unit)
    if kind == "tap":
        label(name.removeprefix("clk_tap_"), db.DPoint(place.x + 3.5 * unit, place.y + 3.5 * unit), 4 * unit)
marker("root", port, 2.0 * unit)

# the unit gates are named where there are no taps; the SRAMs' own gates are too many
if not has_trunk:
    for name, (kind, place, driver) in cells.items():
        if kind == "gate" and ".u_bank" not in name:
            label(name.split(".")[0].removeprefix("u_"), db.DPoint(place.x + 3 * unit, place.y + 3 * unit), 4 * unit)

# legend below the outline
entries = [("macro", "macro"), ("field", "TSV field")]
if has_trunk:
    entries += [("root", "clk_pix port and root buffer"), ("trunk", "trunk buffer and branch"), ("tap", "tap")]
else:
    entries += [("root", "clk_pix port"), ("tree", "tree branch"), ("leaf", "last branch")]
entries += [("gate", "clock gate"), ("delay", "delay cell"), ("local", "local tree buffer")]
row = die.bottom - 12 * unit
column = die.left
for key, text in entries:
    centre = db.DPoint(column + 3 * unit, row)
    if key in ("macro", "field"):
        shapes(key).insert(db.DBox(centre.x - 3 * unit, row - 2.5 * unit, centre.x + 3 * unit, row + 2.5 * unit))
    elif key in ("trunk", "tree", "leaf"):
        shapes(key).insert(db.DPath([db.DPoint(centre.x - 4 * unit, row), db.DPoint(centre.x + 4 * unit, row)],
                                    {"trunk": 2.5, "tree": 0.9, "leaf": 0.4}[key] * unit))
        if key == "trunk":
            marker("trunk", centre, 1.4 * unit)
    else:
        marker(key, centre, 2.2 * unit)
    column += 9 * unit + label(text, db.DPoint(column + 9 * unit, row - 2 * unit), 4 * unit) + 7 * unit

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.cellview(index).cell = canvas
view.clear_layers()
for key in ("outline", "field", "macro", "leaf", "tree", "local", "trunk", "tap", "delay", "gate", "root", "text"):
    number, fill, frame, pattern = styles[key]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = canvas.dbbox().enlarged(4 * unit, 4 * unit)
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(output, width, height)
print("clock_picture: %s, %d x %d pixels, %d clock cells%s" % (output, width, height, len(cells),
                                                              "" if has_trunk else ", no trunk"))
