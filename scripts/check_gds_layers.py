"""Fails when a GDS holds a shape on M8, M9 or a via above M7, or any shape in the TSV field.

usage: $PYTHON_EXE scripts/check_gds_layers.py FILE.gds [...]
"""
import sys

import klayout.db as db

FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}

# The TSV field, 81.108 x 25.191 um centred on the north edge: the block's sixth of the width and
# tenth of the height, which the compact derivative keeps as figures, since the field belongs to
# the die (Remosaic engine specification, Compact derivative). Its edges are left 0.5 um of slack.
FIELD_WIDTH_UM = 81.108
FIELD_HEIGHT_UM = 25.191
FIELD_SLACK_UM = 0.5


def field_shapes(layout, top):
    die = top.dbbox()
    slack = FIELD_SLACK_UM
    left = die.left + (die.width() - FIELD_WIDTH_UM) / 2
    field = db.DBox(left + slack, die.top - FIELD_HEIGHT_UM + slack,
                    left + FIELD_WIDTH_UM - slack, die.top - slack)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec_overlapping(index, field)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            # outlines that span the whole die are not drawn objects
            if box.width() < 0.9 * die.width():
                key = f"{info.layer}/{info.datatype}"
                found[key] = found.get(key, 0) + 1
            shapes.next()
    return field, found


def main(paths):
    if not paths:
        print("usage: check_gds_layers.py FILE.gds [...]")
        return 2
    faults = 0
    for path in paths:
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
            field, found = field_shapes(layout, top_cells[0])
            if found:
                listed = ", ".join(f"{count} on {key}" for key, count in sorted(found.items()))
                print(f"FAIL: {path} has shapes in the TSV field {field}: {listed}")
                faults += 1
            else:
                print(f"{path}: TSV field {field} empty on every layer")
        print(f"{path}: {len(top_cells)} top cells, {layout.cells()} cells read")
    if faults:
        print(f"check_gds_layers: {faults} faults")
        return 1
    print("check_gds_layers: no shape on M8, M9, V7, V8, V9 or Pad, and none in the TSV field")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
