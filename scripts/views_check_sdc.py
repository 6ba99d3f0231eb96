"""Fails when the hand-off constraints, read alone with the netlist and SPEF, give other worst
setup or hold slacks than the project's constraints in the same session's tool.

usage: $PYTHON_EXE scripts/views_check_sdc.py FLAT.txt [...] -- STANDALONE.txt [...]
(each file holds lines 'slack MODE CORNER setup|hold PS')
"""
import sys

TOLERANCE_PS = 3.0


def slacks(paths):
    found = {}
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["slack"]:
                found[tuple(words[1:4])] = words[4]
    return found


def main(arguments):
    if "--" not in arguments:
        print(__doc__)
        return 2
    split = arguments.index("--")
    flat, standalone = slacks(arguments[:split]), slacks(arguments[split + 1:])
    if not standalone:
        print("FAIL: no standalone figures")
        return 1
    faults = 0
    for key, value in sorted(standalone.items()):
        reference = flat.get(key)
        if reference is None or "none" in (value, reference):
            verdict, faults = "FAIL: no figure to compare", faults + 1
        elif abs(float(value) - float(reference)) > TOLERANCE_PS:
            verdict, faults = f"FAIL: more than {TOLERANCE_PS} ps apart", faults + 1
        else:
            verdict = ""
        print(f"{' '.join(key):20} standalone {value:>9}  project {reference or '-':>9}  {verdict}")
    if faults:
        print(f"views_check_sdc: {faults} figures differ")
        return 1
    print(f"views_check_sdc: the standalone constraints give every worst slack within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
