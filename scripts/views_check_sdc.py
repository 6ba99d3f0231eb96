"""Fails when the hand-off constraints, read alone with the netlist and SPEF, give other worst
setup or hold slacks than the project's constraints in the same session's tool.

usage: $PYTHON_EXE scripts/views_check_sdc.py [--signoff report.json] FLAT.txt [...] -- STANDALONE.txt [...]
(each file holds lines 'slack MODE CORNER setup|hold PS'). With --signoff, each standalone figure
is also compared with the sign-off run's figure of the same mode, corner and check
(setup_slack_MODE_CORNER_ns in the figures of its report).
"""
import json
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


def signoff_slacks(path):
    figures = json.load(open(path)).get("figures", {})
    found = {}
    for key, value in figures.items():
        words = key.split("_")
        if len(words) == 5 and words[1] == "slack" and words[4] == "ns" and words[0] in ("setup", "hold"):
            found[(words[2], words[3], words[0])] = f"{float(value) * 1000:.2f}"
    if not found:
        raise SystemExit(f"views_check_sdc: no slack figures in {path}")
    return found


def main(arguments):
    signoff = None
    if arguments[:1] == ["--signoff"]:
        signoff, arguments = signoff_slacks(arguments[1]), arguments[2:]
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
        if signoff is not None and not verdict:
            signed = signoff.get(key)
            if signed is None:
                verdict, faults = "FAIL: no sign-off figure", faults + 1
            elif abs(float(value) - float(signed)) > TOLERANCE_PS:
                verdict, faults = f"FAIL: more than {TOLERANCE_PS} ps from sign-off", faults + 1
        signed_text = f"  sign-off {signoff.get(key, '-'):>9}" if signoff is not None else ""
        print(f"{' '.join(key):20} standalone {value:>9}  project {reference or '-':>9}{signed_text}  {verdict}")
    if faults:
        print(f"views_check_sdc: {faults} figures differ")
        return 1
    against = " and of the sign-off run" if signoff is not None else ""
    print(f"views_check_sdc: the standalone constraints give every worst slack within {TOLERANCE_PS} ps "
          f"of the project's constraints{against}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
