"""Figures for the integration notes, from the hand-off views and a drop analysis.

usage: $PYTHON_EXE scripts/views_figures.py remosaic.lef remosaic_sources.toml IR_DIR SCAN_CHAINS.txt OUTPUT.rst TIMING.txt [...]
(TIMING files are the reports of scripts/views_timing.tcl; IR_DIR holds NET.current.csv, the
current in each grid resistor, of the project's drop estimate, make check-drop; SCAN_CHAINS is the
flow's list of the scan chains, a line 'chain N CLOCK LENGTH: {flop} ...' each)
"""
import os
import re
import sys

import views_check_lef
import views_mirror


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def pins_by_edge(width, height, pins):
    rows = []
    for name, shapes in pins.items():
        if name in views_check_lef.SUPPLIES:
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        edge = views_check_lef.edge_of((x1, y1, x2, y2), width, height)
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        rows.append((edge, along, name, layer))
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    rows.sort(key=lambda row: (order.get(row[0], 4), row[1]))
    return [(edge, name, layer, f"{'y' if edge in ('west', 'east') else 'x'} = {along:.3f}") for edge, along, name, layer in rows]


def feed_points(path, height):
    """{net: {edge: [x, ...]}} from the sign-off configuration's source list"""
    feeds = {}
    net = None
    for line in open(path):
        start = re.match(r"\s*sources\.(\w+)\s*=", line)
        if start:
            net = start.group(1)
        point = re.match(r'\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]', line)
        if point and net:
            edge = "south" if float(point.group(3)) < height / 2 else "north"
            feeds.setdefault(net, {}).setdefault(edge, []).append((float(point.group(2)), float(point.group(3))))
    return feeds


def read_resistors(path):
    for line in open(path):
        words = line.strip().split(",")
        if len(words) != 7 or words[0] == "Node0 Layer":
            continue
        yield (words[0], float(words[1]), float(words[2])), (words[3], float(words[4]), float(words[5])), float(words[6])


def edge_currents(path, points):
    """amperes into the grid at each edge: at each feed point, the current out of the M7 node
    nearest to it (within 0.05 um in x and 0.5 um in y), the sum over the resistors on that node"""
    feeds = [(edge, x, y) for edge, xys in points.items() for x, y in xys]
    by_x = {}
    for feed in feeds:
        by_x.setdefault(round(feed[1], 1), []).append(feed)
    nearest = {}
    for ends in read_resistors(path):
        for layer, x, y in ends[:2]:
            if layer != "M7":
                continue
            for edge, fx, fy in by_x.get(round(x, 1), []):
                distance = abs(x - fx) + abs(y - fy)
                if abs(x - fx) < 0.05 and abs(y - fy) < 0.5 and distance < nearest.get((fx, fy), (9.0,))[0]:
                    nearest[(fx, fy)] = (distance, (layer, x, y), edge)
    if len(nearest) != len(feeds):
        raise SystemExit(f"views_figures: {len(feeds) - len(nearest)} feed points have no node in {path}")
    nodes = {node: edge for _, node, edge in nearest.values()}
    currents = dict.fromkeys(points, 0.0)
    for first, second, amperes in read_resistors(path):
        for node in (first, second):
            if node in nodes:
                currents[nodes[node]] += amperes
    return currents


def loaded_power(ir_directory, net):
    """milliwatts that the drop estimate loaded on the net, from its log"""
    for line in open(os.path.join(ir_directory, f"{net}.log")):
        found = re.match(r"ir_whatif: \d+ instances, ([0-9.]+) mW loaded", line)
        if found:
            return float(found.group(1))
    raise SystemExit(f"views_figures: no loaded power in {ir_directory}/{net}.log")


def scan_chains(path):
    rows = []
    for line in open(path):
        chain = re.match(r"chain (\d+) (\w+) (\d+): \{([^}]*)\}.*\{([^}]*)\}\s*$", line)
        if not chain:
            raise SystemExit(f"views_figures: unparsed line in {path}: {line[:80]}")
        number, clock, length, first, last = chain.groups()
        if int(length) != line.count("{"):
            raise SystemExit(f"views_figures: chain {number} lists {line.count('{')} flops for a length of {length}")
        rows.append((int(number), f"scan_in[{number}]", f"scan_out[{number}]", clock, int(length),
                     first.replace("\\", ""), last.replace("\\", "")))
    if [row[0] for row in rows] != list(range(16)):
        raise SystemExit(f"views_figures: {path} does not list chains 0 to 15 in order")
    return rows


def main(lef, sources, ir_directory, chains, output, timing_reports):
    width, height, pins, obstructions = views_check_lef.read_lef(lef)
    lines = ["Hand-off figures", "================", "",
             f"Generated by scripts/views_figures.py from {lef}, {', '.join(timing_reports)}, {sources}, {ir_directory} "
             f"and {chains}.", ""]

    lines += ["Outline and TSV field", "---------------------", ""]
    field = obstructions.get("V1", [None])[0]
    lines += [f"The block is {width} x {height} um. The TSV field is the obstruction on every layer from "
              f"x = {field[0]:.3f} to {field[2]:.3f} um and y = {field[1]:.3f} to {field[3]:.3f} um.", ""]

    lines += ["Pins", "----", "", "Signal pins by edge, from the abstract, with the centre of each pin along its edge.", ""]
    lines += table(("edge", "pin", "layer", "centre (um)"), pins_by_edge(width, height, pins))

    lines += ["Clock insertion delay", "---------------------", "",
              "Arrival of the rising clock edge at the registers, from the clock pin with an ideal edge there, "
              "late and early with the 5 % derates; 'ports' counts the registers on paths to and from the ports.", ""]
    rows = []
    for report in timing_reports:
        for line in open(report):
            words = line.split()
            if words[:1] == ["insertion"]:
                clock, corner, registers, count = words[1:5]
                rows.append((clock, corner, registers, count, words[6], f"{words[8]} to {words[10]}", f"{words[12]} to {words[14]}"))
    lines += table(("clock", "corner", "registers", "count", "mean (ps)", "late (ps)", "early (ps)"), sorted(rows))

    lines += ["Supply feed points", "------------------", "",
              f"Feed points from {sources}. The current of each edge is the sum over its feed points of the current "
              f"in the grid resistors that end on them, from the drop estimate in {ir_directory} "
              "(make check-drop: the final database, the sign-off run's workload power, macros at their "
              "typical-only Liberty power, so an estimate).", ""]
    rows = []
    for net, points in sorted(feed_points(sources, height).items()):
        path = os.path.join(ir_directory, f"{net}.current.csv")
        if not os.path.exists(path):
            raise SystemExit(f"views_figures: no grid currents {path}")
        currents = edge_currents(path, points)
        # the feeds together must carry the loaded power's current at 0.63 V
        expected = loaded_power(ir_directory, net) / 0.63 / 1000
        if abs(sum(currents.values()) - expected) > 0.05 * expected:
            raise SystemExit(f"views_figures: {net} feeds carry {sum(currents.values()) * 1000:.1f} mA, "
                             f"the loaded power draws {expected * 1000:.1f} mA")
        for edge, xys in sorted(points.items()):
            xs = [x for x, _ in xys]
            current = f"{currents[edge] * 1000:.2f}" if edge in currents else "not available"
            rows.append((net, edge, len(xs), f"{min(xs):.3f} to {max(xs):.3f}", current))
    lines += table(("net", "edge", "feeds", "x (um)", "current (mA)"), rows)

    lines += ["Scan chains", "-----------", "",
              "Each chain from its scan input to its scan output, in shift order, with its first and last flop.", ""]
    lines += table(("chain", "input", "output", "clock", "flops", "first flop", "last flop"),
                   [row for row in scan_chains(chains)])

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise SystemExit("views_figures: PLATFORM_DIR is not set")
    lines += ["Second copy on the grid", "-----------------------", "",
              "A second copy with its origin at chip x = X (and the same y as the first), unmirrored (R0) or mirrored "
              "about a vertical axis (MY), against the kit's placement sites and vertical routing tracks laid from "
              f"the chip's origin ({platform}/openRoad/make_tracks.tcl, computed by scripts/views_mirror.py). "
              "Horizontal layers keep their tracks in either orientation.", ""]
    _, header, mirror_rows = views_mirror.rows(lef, platform)
    lines += table(header, mirror_rows)

    with open(output, "w") as channel:
        channel.write("\n".join(lines))
    print(f"views_figures: {output}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 7:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:6], sys.argv[6:]))
