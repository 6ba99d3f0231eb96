# usage: $PYTHON_EXE tests/cases/gds_cases.py PLATFORM_DIR
# Writes the layouts for scripts/check_gds_layers.py into tests/cases.
import os
import sys
import tempfile

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
platform = sys.argv[1]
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

# The block's outline and field as the stream-out writes them: the DEF's die and the field's
# placement blockage, read with the platform's layer map and technology LEF.
WIDTH, HEIGHT = 486.648, 251.91
WEST, EAST, SOUTH = 202.770, 283.878, 226.719


def streamed_block():
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    reader = technology.load_layout_options
    reader.lefdef_config.lef_files = [os.path.abspath(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))]
    reader.lefdef_config.read_lef_with_def = False
    units = round(1 / reader.lefdef_config.dbu)
    corners = [round(value * units) for value in (WIDTH, HEIGHT, WEST, SOUTH, EAST)]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "remosaic.def")
        with open(path, "w") as stream:
            stream.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN remosaic ;\n"
                         f"UNITS DISTANCE MICRONS {units} ;\n"
                         "DIEAREA ( 0 0 ) ( {0} {1} ) ;\n"
                         "BLOCKAGES 1 ;\n    - PLACEMENT RECT ( {2} {3} ) ( {4} {1} ) ;\nEND BLOCKAGES\n"
                         "END DESIGN\n".format(*corners))
        layout = db.Layout()
        layout.read(path, reader)
    return layout, layout.top_cell()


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
