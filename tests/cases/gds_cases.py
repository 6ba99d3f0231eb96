# usage: $PYTHON_EXE tests/cases/gds_cases.py
# Writes the layouts for scripts/check_gds_layers.py into tests/cases.
import os

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False

# one M8 shape
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("remosaic")
top.shapes(layout.layer(80, 0)).insert(db.DBox(0, 0, 1, 1))
layout.write(os.path.join(here, "gds_m8.gds"), options)

# an M1 wire inside the TSV field of a 120 x 60 um block
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("remosaic")
top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 120, 60))
top.shapes(layout.layer(19, 0)).insert(db.DBox(58, 57, 62, 59))
top.shapes(layout.layer(20, 0)).insert(db.DBox(1, 1, 2, 2))
layout.write(os.path.join(here, "gds_tsv_wire.gds"), options)

# The block's outline and field as the stream-out writes them: the die on 235/0 (DIEAREA in the
# layer map) and the field's placement blockage on 26/0, a number that the map leaves free.
WIDTH, HEIGHT = 486.648, 251.91
WEST, EAST, SOUTH = 202.770, 283.878, 226.719


def streamed_block():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("remosaic")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    top.shapes(layout.layer(26, 0)).insert(db.DBox(WEST, SOUTH, EAST, HEIGHT))
    return layout, top


# a shape 0.1 um inside each edge of the field: M1 west, M2 east, M3 south, M4 north
layout, top = streamed_block()
top.shapes(layout.layer(19, 0)).insert(db.DBox(WEST - 1, 235, WEST + 0.1, 240))
top.shapes(layout.layer(20, 0)).insert(db.DBox(EAST - 0.1, 235, EAST + 1, 240))
top.shapes(layout.layer(30, 0)).insert(db.DBox(240, SOUTH - 1, 245, SOUTH + 0.1))
top.shapes(layout.layer(40, 0)).insert(db.DBox(240, HEIGHT - 0.1, 245, HEIGHT))
layout.write(os.path.join(here, "gds_field_edges.gds"), options)

# shapes that abut the field from outside, beside its placement blockage
layout, top = streamed_block()
top.shapes(layout.layer(19, 0)).insert(db.DBox(WEST - 1, 235, WEST, 240))
top.shapes(layout.layer(20, 0)).insert(db.DBox(EAST, 235, EAST + 1, 240))
top.shapes(layout.layer(30, 0)).insert(db.DBox(240, SOUTH - 1, 245, SOUTH))
top.shapes(layout.layer(30, 0)).insert(db.DBox(WEST - 1, SOUTH - 1, WEST, SOUTH))
layout.write(os.path.join(here, "gds_field_clear.gds"), options)

# a 1 x 1 um well shape (1/0, a layer that the map does not name) at the field's centre
layout, top = streamed_block()
top.shapes(layout.layer(1, 0)).insert(db.DBox(242.824, 238.815, 243.824, 239.815))
layout.write(os.path.join(here, "gds_field_well.gds"), options)
