"""Fails when a GDS holds a shape on M8, M9 or a via above M7, or any shape in the TSV field on
any layer. Only the die outline and the field's placement blockage marker are left out.

usage: $PYTHON_EXE scripts/check_gds_layers.py [--platform DIR] FILE.gds [...]
"""
import argparse
import os
import sys
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}

# The TSV field, 81.108 x 25.191 um centred on the north edge: the block's sixth of the width and
# tenth of the height, which the compact derivative keeps as figures, since the field belongs to
# the die (Remosaic engine specification, Compact derivative).
FIELD_WIDTH_UM = 81.108
FIELD_HEIGHT_UM = 25.191
LISTED = 20

def layer_map(platform):
    """GDS layer numbers that the platform's layer map gives a name, with the names."""
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    text = ElementTree.parse(technology_file).getroot()
    names = {}
    for node in text.iter("layer-map"):
        for name, number, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", node.text or ""):
            names.setdefault(int(number), set()).add(name.split(".")[0])
    if not names:
        raise ValueError(f"{technology_file} has no layer map")
    return names


def outline_layer(names, layer):
    return layer in names and names[layer] <= {"DIEAREA", "BOUNDARY"}


def exact_box(shape, trans):
    """The shape's box when the shape is a rectangle, else None."""
    if shape.is_text():
        return None
    polygon = shape.polygon
    if polygon is None or not polygon.is_box():
        return None
    return polygon.transformed(trans).bbox()


def field_box(layout, top):
    die = top.dbbox()
    left = die.left + (die.width() - FIELD_WIDTH_UM) / 2
    field = db.DBox(left, die.top - FIELD_HEIGHT_UM, left + FIELD_WIDTH_UM, die.top)
    return die, field.to_itype(layout.dbu)


def inside(shape, trans, field, field_region):
    """True when the shape covers part of the field's interior; touching its edge is not enough."""
    if shape.is_text():
        point = trans * shape.text_pos
        return field.left < point.x < field.right and field.bottom < point.y < field.top
    polygon = shape.polygon
    if polygon is None:
        return shape.bbox().transformed(trans).overlaps(field)
    return not (db.Region(polygon.transformed(trans)) & field_region).is_empty()


def field_shapes(layout, top, field, names):
    field_region = db.Region(field)
    die = top.bbox()
    found = []
    left_out = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec_touching(index, field)
        while not shapes.at_end():
            shape, trans = shapes.shape(), shapes.trans()
            shapes.next()
            if not inside(shape, trans, field, field_region):
                continue
            box = exact_box(shape, trans)

            # The stream-out writes the die on a layer that the map names DIEAREA, and the
            # field's placement blockage on a number that the map leaves free (26/0 here).
            if box is not None:
                if box == die and outline_layer(names, info.layer) and "outline" not in left_out:
                    left_out["outline"] = (key, box.to_dtype(layout.dbu))
                    continue
                if box == field and info.layer not in names and "marker" not in left_out:
                    left_out["marker"] = (key, box.to_dtype(layout.dbu))
                    continue

            found.append((key, shape.bbox().transformed(trans).to_dtype(layout.dbu)))
    return found, left_out


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(root, "build", "platform", "asap7_7m"),
                        help="the set-up whose layer map streamed the GDS")
    parser.add_argument("paths", nargs="+", metavar="FILE.gds")
    arguments = parser.parse_args()

    try:
        names = layer_map(arguments.platform)
    except Exception as error:
        print(f"FAIL: cannot read the layer map of {arguments.platform}: {error}")
        return 1

    faults = 0
    for path in arguments.paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print(f"FAIL: {path} cannot be read: {error}")
            faults += 1
            continue
        top_cells = layout.top_cells()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in FORBIDDEN:
                continue
            shapes = sum(layout.cell(cell).shapes(index).size() for cell in range(layout.cells()))
            if shapes:
                print(f"FAIL: {path} has {shapes} shapes on {info.layer}/{info.datatype} ({FORBIDDEN[info.layer]})")
                faults += 1
        if len(top_cells) != 1:
            print(f"FAIL: {path} has {len(top_cells)} top cells, not one")
            faults += 1
        else:
            die, field = field_box(layout, top_cells[0])
            shown = field.to_dtype(layout.dbu)
            if shown.width() > die.width() or shown.height() > die.height():
                print(f"FAIL: {path} has a die {die} too small for the TSV field")
                faults += 1
            found, left_out = field_shapes(layout, top_cells[0], field, names)
            if "outline" in left_out:
                print(f"{path}: die outline on {left_out['outline'][0]} left out: {left_out['outline'][1]}")
            if "marker" in left_out:
                print(f"{path}: placement blockage marker of the TSV field on {left_out['marker'][0]} left out: {left_out['marker'][1]}")
            if found:
                print(f"FAIL: {path} has {len(found)} shapes in the TSV field {shown}")
                for key, box in found[:LISTED]:
                    print(f"FAIL: {path} shape on {key} in the TSV field: {box}")
                if len(found) > LISTED:
                    print(f"FAIL: {path} and {len(found) - LISTED} more shapes in the TSV field")
                faults += 1
            else:
                print(f"{path}: TSV field {shown} empty on every layer")
        print(f"{path}: {len(top_cells)} top cells, {layout.cells()} cells read")
    if faults:
        print(f"check_gds_layers: {faults} faults")
        return 1
    print("check_gds_layers: no shape on M8, M9, V7, V8, V9 or Pad, and none in the TSV field")
    return 0


if __name__ == "__main__":
    sys.exit(main())
