"""Fails when a GDS holds a shape on M8, M9 or a via above M7, or any shape in the TSV field.

usage: $PYTHON_EXE scripts/check_gds_layers.py [--platform DIR] FILE.gds [...]
"""
import argparse
import os
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}

# The TSV field, 81.108 x 25.191 um centred on the north edge: the block's sixth of the width and
# tenth of the height, which the compact derivative keeps as figures, since the field belongs to
# the die (Remosaic engine specification, Compact derivative).
FIELD_WIDTH_UM = 81.108
FIELD_HEIGHT_UM = 25.191
LISTED = 20

PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( {units} {units} ) ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( {units} {units} ) ;
END BLOCKAGES
END DESIGN
"""


def marker_layers(platform):
    """Layers that the stream-out gives the die outline and placement blockages, which no mask uses."""
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    technology_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    ElementTree.parse(technology_file)
    if not os.path.isfile(technology_lef):
        raise OSError(f"no technology LEF {technology_lef}")
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The reader numbers the blockage layer itself, from the first number that neither the map nor
    # the technology LEF's layers take, so the probe reads the same LEF as the stream-out.
    config.lef_files = [os.path.abspath(technology_lef)]
    config.read_lef_with_def = False
    probe = db.Layout()
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "probe.def")
        with open(path, "w") as stream:
            stream.write(PROBE_DEF.format(units=round(1 / config.dbu)))
        probe.read(path, options)
    purposes = {config.cell_outline_layer: "die outline", config.placement_blockage_layer: "placement blockage"}
    markers = {}
    for index in probe.layer_indexes():
        info = probe.get_info(index)
        if info.name in purposes and probe.top_cell().shapes(index).size():
            markers[(info.layer, info.datatype)] = purposes[info.name]
    if "die outline" not in markers.values():
        raise ValueError(f"{technology_file} gives the die outline no layer")
    return markers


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


def field_shapes(layout, top, field, markers):
    field_region = db.Region(field)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in markers:
            continue
        shapes = top.begin_shapes_rec_touching(index, field)
        while not shapes.at_end():
            if inside(shapes.shape(), shapes.trans(), field, field_region):
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                found.append((f"{info.layer}/{info.datatype}", box))
            shapes.next()
    return found


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(root, "build", "platform", "asap7_7m"),
                        help="the set-up whose layer map streamed the GDS")
    parser.add_argument("paths", nargs="+", metavar="FILE.gds")
    arguments = parser.parse_args()

    try:
        markers = marker_layers(arguments.platform)
    except Exception as error:
        print(f"FAIL: cannot read the layer map of {arguments.platform}: {error}")
        return 1
    for (layer, datatype), purpose in sorted(markers.items()):
        print(f"layer map: {purpose} on {layer}/{datatype}, not checked in the TSV field")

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
            found = field_shapes(layout, top_cells[0], field, markers)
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
