"""Fails when a port of the netlist is missing from the block's LEF abstract, lies on another
edge or layer than the floorplan gives it, or when M1 to M7 lack their obstructions or the TSV
field is open on any routing or cut layer.

usage: $PYTHON_EXE scripts/views_check_lef.py LEVEL.lef 6_final.v
"""
import re
import sys

# edge and layer of each port, by name
PLACES = [
    (r"pix_in_.*", "west", "M4"),
    (r"pix_out_.*", "east", "M4"),
    (r"(reg_.*|clk_pix|clk_reg|rst_pix_n|rst_reg_n|scan_.*)", "south", "M5"),
]
SUPPLIES = {"VDD": "M7", "VSS": "M7"}
METALS = [f"M{n}" for n in range(1, 8)]
CUTS = [f"V{n}" for n in range(1, 7)]

# The TSV field, 81.108 x 25.191 um centred on the north edge: the block's sixth of the width and
# tenth of the height, which the compact derivative keeps as figures, since the field belongs to
# the die. Its edges are left 0.5 um of slack for the rounding of the floorplan.
FIELD_WIDTH_UM = 81.108
FIELD_HEIGHT_UM = 25.191
FIELD_SLACK_UM = 0.5


def read_lef(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", text, re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(map(float, words[1:5]))))
        pins[name] = shapes
    obstructions = {}
    body = re.search(r"^  OBS$(.*?)^  END$", text, re.S | re.M)
    layer = None
    for line in body.group(1).splitlines() if body else []:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return width, height, pins, obstructions


def netlist_ports(path):
    ports = []
    for width, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", open(path).read(), re.M):
        ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return ports


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def main(lef_path, netlist_path):
    width, height, pins, obstructions = read_lef(lef_path)
    faults = []
    ports = netlist_ports(netlist_path)
    for port in ports:
        if port not in pins:
            faults.append(f"port {port} has no pin in the LEF")
    counts = {}
    for name, shapes in pins.items():
        if name in SUPPLIES:
            layers = {layer for layer, _ in shapes}
            if layers != {SUPPLIES[name]}:
                faults.append(f"supply pin {name} on {sorted(layers)}, expected {SUPPLIES[name]}")
            continue
        if name not in ports:
            faults.append(f"pin {name} is no port of the netlist")
        place = [(edge, layer) for pattern, edge, layer in PLACES if re.fullmatch(pattern, name)]
        if len(place) != 1:
            faults.append(f"pin {name} matches {len(place)} of the expected places")
            continue
        edge, layer = place[0]
        for shape_layer, box in shapes:
            found = edge_of(box, width, height)
            if (found, shape_layer) != (edge, layer):
                faults.append(f"pin {name} on the {found} edge on {shape_layer}, expected the {edge} edge on {layer}")
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1

    for layer in METALS:
        if not any(box == (0, 0, width, height) for box in obstructions.get(layer, [])):
            faults.append(f"no obstruction over the whole block on {layer}")
    left = (width - FIELD_WIDTH_UM) / 2
    field = (left + FIELD_SLACK_UM, height - FIELD_HEIGHT_UM + FIELD_SLACK_UM,
             left + FIELD_WIDTH_UM - FIELD_SLACK_UM, height - FIELD_SLACK_UM)
    for layer in METALS + CUTS:
        covered = any(b[0] <= field[0] and b[1] <= field[1] and b[2] >= field[2] and b[3] >= field[3]
                      for b in obstructions.get(layer, []))
        if not covered:
            faults.append(f"TSV field {field} not covered by an obstruction on {layer}")

    for fault in faults:
        print(f"FAIL: {fault}")
    placed = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(counts.items()))
    print(f"{lef_path}: {width} x {height} um, {len(pins)} pins ({placed})")
    if faults:
        print(f"views_check_lef: {len(faults)} faults")
        return 1
    print("views_check_lef: every port on its edge and layer, obstructions on M1 to M7, TSV field closed on every layer")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
