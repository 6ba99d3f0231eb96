"""Figures for the integration notes, from the hand-off views and a drop analysis.

usage: $PYTHON_EXE scripts/views_figures.py [--signoff report.json] [--limits LEVEL.limits.toml] LEVEL.lef LEVEL_sources.toml IR_DIR \
       POWER.tsv SCAN_CHAINS.txt OUTPUT.rst MODEL_TIMING.txt [...] -- STANDALONE_TIMING.txt [...]
(TIMING files are the reports of scripts/views_timing.tcl, from the model sessions (an ideal edge at
the clock pins) and from the standalone sessions (the driving cell of the constraints at the clock
pins); IR_DIR holds NET.current.csv, the current in each grid resistor, of the sign-off run's drop
analysis, and POWER.tsv the same run's workload power of each instance (power/instances.tsv);
SCAN_CHAINS is the flow's list of the scan chains, a line 'chain N CLOCK LENGTH: {flop} ...' each;
the limits give the SRAM power that the drop analysis adds, signoff/remosaic.limits.toml unless named)
"""
import json
import os
import re
import sys
import tomllib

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


def loaded_power(path, limits="signoff/remosaic.limits.toml"):
    """milliwatts of workload power over all instances, from the sign-off run's power/instances.tsv,
    with the power that the limits add to each SRAM (power.macro_mw), as the drop analysis counts it"""
    with open(limits, "rb") as channel:
        added = tomllib.load(channel).get("power", {}).get("macro_mw", {})
    total = None
    for number, line in enumerate(open(path)):
        words = line.rstrip("\n").split("\t")
        if number == 0:
            if words[-1:] != ["total_w"]:
                raise SystemExit(f"views_figures: {path} has no total_w column")
            total = 0.0
            continue
        try:
            total += float(words[-1]) + added.get(words[1], 0.0) / 1000
        except (ValueError, IndexError):
            raise SystemExit(f"views_figures: unparsed line {number + 1} in {path}")
    if not total:
        raise SystemExit(f"views_figures: no power in {path}")
    return total * 1000


def scan_chains(path):
    # each chain's flops as a Tcl list: a name with a bracket or a dollar sign is braced, a plain
    # one (a spare flop) is not
    rows = []
    for line in open(path):
        chain = re.match(r"chain (\d+) (\w+) (\d+): (.*\S)\s*$", line)
        if not chain:
            raise SystemExit(f"views_figures: unparsed line in {path}: {line[:80]}")
        number, clock, length, listed = chain.groups()
        flops = [name[1:-1] if name.startswith("{") else name for name in re.findall(r"\{[^}]*\}|[^\s{}]+", listed)]
        if int(length) != len(flops):
            raise SystemExit(f"views_figures: chain {number} lists {len(flops)} flops for a length of {length}")
        rows.append((int(number), f"scan_in[{number}]", f"scan_out[{number}]", clock, int(length),
                     flops[0].replace("\\", ""), flops[-1].replace("\\", "")))
    if [row[0] for row in rows] != list(range(16)):
        raise SystemExit(f"views_figures: {path} does not list chains 0 to 15 in order")
    return rows


def insertion_lines(reports):
    """{(clock, corner, registers): {figure: text}} and {(clock, corner): pin transition} from timing reports"""
    found, slews = {}, {}
    for report in reports:
        for line in open(report):
            words = line.split()
            if words[:1] == ["insertion"]:
                if len(words) != 19 or words[15] != "late_mean" or words[17] != "early_mean":
                    raise SystemExit(f"views_figures: unparsed line in {report}: {line.strip()}")
                clock, corner, registers, count = words[1:5]
                found[(clock, corner, registers)] = {"count": count, "mid": words[6], "late": f"{words[8]} to {words[10]}",
                                                     "early": f"{words[12]} to {words[14]}", "late_mean": words[16],
                                                     "early_mean": words[18]}
            elif words[:1] == ["pin_slew"]:
                slews[(words[1], words[2])] = words[3]
    if not found:
        raise SystemExit(f"views_figures: no insertion lines in {', '.join(reports)}")
    return found, slews


def signoff_arrivals(path):
    """{(clock, corner): ps} of the sign-off run's clock_arrival figures in mode func"""
    figures = json.load(open(path)).get("figures", {})
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+)_func_(\w+)_ns", key)
        if match:
            found[match.groups()] = float(value) * 1000
    if not found:
        raise SystemExit(f"views_figures: no clock_arrival figures in {path}")
    return found


def main(lef, sources, ir_directory, power, chains, output, model_reports, standalone_reports, signoff=None,
         limits="signoff/remosaic.limits.toml"):
    width, height, pins, obstructions = views_check_lef.read_lef(lef)
    inputs = [lef, *model_reports, *standalone_reports, sources, ir_directory, power, chains] + ([signoff] if signoff else [])
    lines = ["Hand-off figures", "================", "",
             f"Generated by scripts/views_figures.py from {', '.join(inputs)}.", ""]

    lines += ["Outline and TSV field", "---------------------", ""]
    field = obstructions.get("V1", [None])[0]
    lines += [f"The block is {width} x {height} um. The TSV field is the obstruction on every layer from "
              f"x = {field[0]:.3f} to {field[2]:.3f} um and y = {field[1]:.3f} to {field[3]:.3f} um.", ""]

    lines += ["Pins", "----", "", "Signal pins by edge, from the abstract, with the centre of each pin along its edge.", ""]
    lines += table(("edge", "pin", "layer", "centre (um)"), pins_by_edge(width, height, pins))

    model, _ = insertion_lines(model_reports)
    driven, slews = insertion_lines(standalone_reports)
    arrivals = signoff_arrivals(signoff) if signoff else {}
    lines += ["Clock insertion delay", "---------------------", "",
              "Every figure here is the arrival of the rising clock edge at the clock pins of the clock's flip-flops "
              "(the SRAMs and the clock gates are left out), with the views' SPEF, late with the 1.05 derate and early "
              "with the 0.95 derate of the constraints. 'Insertion' is the mean over the flip-flops of the midpoint "
              "between a flip-flop's early and late arrival; the sign-off command's clock_arrival figure and the port "
              "budgets' reference count the same way. 'Late mean' and 'early mean' average the late and the early "
              "arrivals alone; 'ports' counts the flip-flops on paths to and from the ports.", "",
              "For integration, the insertion delay of each clock and corner is counted from an ideal edge at the "
              "clock pin (zero transition, no driving cell), as the timing models count it (model constraints, "
              "scripts/views_timing.tcl in each model's session):", ""]
    rows = []
    for (clock, corner, registers), figure in sorted(model.items()):
        rows.append((clock, corner, registers, figure["count"], figure["mid"], figure["late_mean"], figure["early_mean"],
                     figure["late"], figure["early"]))
    lines += table(("clock", "corner", "flip-flops", "count", "insertion (ps)", "late mean (ps)", "early mean (ps)",
                    "late (ps)", "early (ps)"), rows)
    lines += ["With the constraints' driving cell at the clock pin (BUFx2_ASAP7_75t_R with a zero input transition, as in "
              "the sign-off run and the standalone constraints; standalone sessions in mode func), the pin sees the "
              "cell's output transition into the pin's net, and every arrival grows by the cell's delay and by the "
              "slower edge at the first tree buffer. The sign-off column is the command's clock_arrival figure of "
              "the same corner in mode func:", ""]
    rows = []
    for (clock, corner, registers), figure in sorted(driven.items()):
        if registers != "all":
            continue
        ideal = model.get((clock, corner, registers))
        if ideal is None:
            raise SystemExit(f"views_figures: no model figure for {clock} {corner}")
        signed = arrivals.get((clock, corner))
        rows.append((clock, corner, slews.get((clock, corner), "-"), figure["mid"],
                     f"{float(figure['mid']) - float(ideal['mid']):+.1f}", figure["late_mean"], figure["early_mean"],
                     f"{signed:.1f}" if signed is not None else "-"))
        if signed is not None and abs(signed - float(figure["mid"])) > 0.5:
            raise SystemExit(f"views_figures: {clock} {corner} insertion {figure['mid']} ps with the driving cell, "
                             f"sign-off {signed:.1f} ps")
    lines += table(("clock", "corner", "pin transition (ps)", "insertion (ps)", "against ideal edge (ps)",
                    "late mean (ps)", "early mean (ps)", "sign-off (ps)"), rows)
    lines += ["scripts/clock_arrivals.tcl, a diagnosis report of the flow, gives the late arrival (1.05 derate) with the "
              "driving cell, averaged over each tree that the tree builder made (the ungated registers and each clock "
              "gate's registers) rather than over all flip-flops; over all of them, that average is the late mean of "
              "the table above.", ""]

    lines += ["Supply feed points", "------------------", "",
              f"Feed points from {sources}. The current of each edge is the sum over its feed points of the current "
              f"in the grid resistors that end on them, from the sign-off run's drop analysis ({ir_directory}: the "
              f"final database, the workload power of {power} at the slow corner, the SRAMs at their typical-only "
              "Liberty power with the limits' 2.0 or 1.5 mW added to each).", ""]
    rows = []
    loaded = loaded_power(power, limits)
    for net, points in sorted(feed_points(sources, height).items()):
        path = os.path.join(ir_directory, f"{net}.current.csv")
        if not os.path.exists(path):
            raise SystemExit(f"views_figures: no grid currents {path}")
        currents = edge_currents(path, points)
        # the feeds together must carry the workload power's current at 0.63 V
        expected = loaded / 0.63 / 1000
        if abs(sum(currents.values()) - expected) > 0.05 * expected:
            raise SystemExit(f"views_figures: {net} feeds carry {sum(currents.values()) * 1000:.1f} mA, "
                             f"the workload power draws {expected * 1000:.1f} mA")
        for edge, xys in sorted(points.items()):
            xs = [x for x, _ in xys]
            current = f"{currents[edge] * 1000:.2f}" if edge in currents else "not available"
            rows.append((net, edge, len(xs), f"{min(xs):.3f} to {max(xs):.3f}", current))
    lines += table(("net", "edge", "feeds", "x (um)", "current (mA)"), rows)
    lines += [f"The feeds of each net together carry {loaded / 0.63:.1f} mA, the workload power of "
              f"{loaded:.2f} mW at 0.63 V.", ""]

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
    arguments = sys.argv[1:]
    options = {}
    while arguments[:1] in (["--signoff"], ["--limits"]) and len(arguments) > 1:
        options[arguments[0][2:]], arguments = arguments[1], arguments[2:]
    if len(arguments) < 9 or "--" not in arguments[6:]:
        print(__doc__)
        sys.exit(2)
    split = arguments.index("--", 6)
    sys.exit(main(*arguments[:6], arguments[6:split], arguments[split + 1:], **options))
