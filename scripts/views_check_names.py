"""Fails when a hand-off view does not carry the level's cell name, or carries another level's:
the LEF macro, the Liberty library and cell, the GDS top cell, the Verilog top module, the SPEF
design and the constraints' current design. A folder stands for every view in it, and must hold
the level's whole set.

usage: $PYTHON_EXE scripts/views_check_names.py LEVEL [--other LEVEL ...] FOLDER|FILE [...]
"""
import argparse
import os
import re

import klayout.db as db

CORNERS = ("SS", "FF", "TT")
MODES = ("func", "shift", "model")
KINDS = (".lef", ".lib", ".gds", ".v", ".spef", ".sdc")
# cells inside the block, which may have any name but another level's
INNER = ("GDS cell", "Verilog module")


def required(level):
    names = [f"{level}.lef", "6_final.gds", "6_final.v"]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}_early.lib", f"{level}_{corner}.spef"]
    return names + [f"{level}_{mode}.sdc" for mode in MODES]


def lef_names(path):
    text = open(path).read()
    found = []
    for macro, end in re.findall(r"^MACRO (\S+)$.*?^END (\S+)$", text, re.M | re.S):
        found += [("LEF MACRO", macro), ("LEF END", end)]
    found += [("LEF FOREIGN", name) for name in re.findall(r"^\s*FOREIGN (\S+)", text, re.M)]
    return found, ["LEF MACRO"]


def liberty_names(path):
    text = open(path).read()
    found = [("Liberty cell", name) for name in re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)]
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if library:
        # the library is named after the cell, its corner and the model's side
        name = library.group(1)
        suffix = re.fullmatch(r".*?((?:_(?:SS|FF|TT))(?:_early)?)", name)
        found.append(("Liberty library", name[:suffix.start(1)] if suffix else name))
    return found, ["Liberty cell", "Liberty library"]


def gds_names(path):
    layout = db.Layout()
    layout.read(path)
    found = [("GDS top cell", cell.name) for cell in layout.top_cells()]
    found += [("GDS cell", cell.name) for cell in layout.each_cell() if cell.parent_cells()]
    return found, ["GDS top cell"]


def verilog_names(path):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    used = {name for name in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M) if name in modules}
    found = [("Verilog top module", name) for name in modules if name not in used]
    found += [("Verilog module", name) for name in modules if name in used]
    return found, ["Verilog top module"]


def spef_names(path):
    with open(path) as channel:
        header = [next(channel, "") for _ in range(40)]
    found = [("SPEF *DESIGN", name) for line in header for name in re.findall(r'^\*DESIGN "([^"]*)"', line)]
    return found, ["SPEF *DESIGN"]


def sdc_names(path):
    text = open(path).read()
    return [("SDC current_design", name) for name in re.findall(r"^\s*current_design\s+(\S+)", text, re.M)], \
        ["SDC current_design"]


def file_faults(path, level, others):
    """faults of one view: a name that is not the level's, or a role that holds no name"""
    extension = os.path.splitext(path)[1]
    reader = {".lef": lef_names, ".lib": liberty_names, ".gds": gds_names, ".v": verilog_names,
              ".spef": spef_names, ".sdc": sdc_names}[extension]
    try:
        found, roles = reader(path)
    except (OSError, UnicodeDecodeError, RuntimeError) as error:
        return [f"cannot be read: {error}"], []
    faults = []
    for role in roles:
        names = [name for kind, name in found if kind == role]
        if len(names) != 1:
            faults.append(f"{len(names)} names as {role}, expected {level} alone")
    for role, name in found:
        if name in others or (role not in INNER and name != level):
            faults.append(f"{role} {name}, not {level}")
    return faults, found


def level_of_name(filename, levels):
    """the level whose name the file name starts with, the longest that fits"""
    fitting = [level for level in levels if filename.startswith((f"{level}_", f"{level}."))]
    return max(fitting, key=len) if fitting else None


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("--other", action="append", default=[])
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()
    level, others = arguments.level, set(arguments.other) - {arguments.level}

    faults = []
    files = []
    for path in arguments.paths:
        if not os.path.exists(path):
            faults.append(f"{path}: no such file or folder")
            continue
        if not os.path.isdir(path):
            files.append(path)
            continue
        present = sorted(name for name in os.listdir(path) if os.path.splitext(name)[1] in KINDS)
        for name in required(level):
            if name not in present:
                faults.append(f"{path}: no {name}")
        for name in present:
            named = level_of_name(name, others | {level})
            if named not in (None, level):
                faults.append(f"{os.path.join(path, name)}: file name of level {named}")
        files += [os.path.join(path, name) for name in present]

    counts = {}
    for path in files:
        if os.path.splitext(path)[1] not in KINDS:
            faults.append(f"{path}: not a view")
            continue
        problems, found = file_faults(path, level, others)
        faults += [f"{path}: {problem}" for problem in problems]
        for role, _ in found:
            counts[role] = counts.get(role, 0) + 1

    for fault in faults:
        print(f"FAIL: {fault}")
    listed = ", ".join(f"{count} {role}" for role, count in sorted(counts.items()))
    print(f"{len(files)} views read ({listed})")
    if faults:
        print(f"views_check_names: {len(faults)} faults")
        return 1
    print(f"views_check_names: every view names {level}, none another level")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
