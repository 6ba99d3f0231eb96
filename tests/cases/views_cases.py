# usage: $PYTHON_EXE tests/cases/views_cases.py VIEWS OUTPUT LEVEL OTHER
# Writes broken copies of the hand-off views of LEVEL into OUTPUT, one for each of the views
# checks. OTHER is another level's cell name.
import os
import re
import sys

views, output, level, other = sys.argv[1:5]
os.makedirs(output, exist_ok=True)


def rewrite(source, target, change):
    text = open(os.path.join(views, source)).read()
    changed = change(text)
    if changed == text:
        sys.exit(f"views_cases: {target} is unchanged")
    open(os.path.join(output, target), "w").write(changed)


# pix_in_valid moved from the west edge to the north edge, on M5
def move_pin(text):
    height = re.search(r"SIZE \S+ BY (\S+) ;", text).group(1)
    return re.sub(r"(PIN pix_in_valid\n.*?LAYER )M4 ;\n\s*RECT [^\n]*",
                  rf"\1M5 ;\n        RECT  100 {float(height) - 0.5:.3f} 100.072 {height} ;", text, count=1, flags=re.S)


rewrite(f"{level}.lef", "views_pin_moved.lef", move_pin)


# the setup arc of pix_in_valid left out of the slow model
def drop_setup(text):
    return re.sub(r'(pin\("pix_in_valid"\) \{.*?\n) *timing\(\) \{\s*related_pin : "clk_pix";\s*timing_type : setup_rising;.*?\n      \}\n',
                  r"\1", text, count=1, flags=re.S)


rewrite(f"{level}_SS.lib", "views_arc_missing.lib", drop_setup)


# the fast model with no clock-to-output arc on the pixel outputs
def drop_outputs(text):
    return re.sub(r'(pin\("pix_out_[^"]*"\) \{\s*direction : output;\s*capacitance : \S+;\n) *timing\(\) \{.*?\n      \}\n',
                  r"\1", text, flags=re.S)


rewrite(f"{level}_FF.lib", "views_outputs_unclocked.lib", drop_outputs)


# the hand-off constraints without the hold uncertainty of either clock
def drop_uncertainty(text):
    return re.sub(r"set_clock_uncertainty -hold \S+ \w+\n", "", text)


rewrite(f"{level}_func.sdc", "views_no_hold_uncertainty.sdc", drop_uncertainty)


# the abstract, the netlist, the slow model and the constraints under the other level's name
def other_macro(text):
    return re.sub(rf"^(MACRO|  FOREIGN|END) {level}\b", rf"\1 {other}", text, flags=re.M)


def other_module(text):
    return re.sub(rf"^module {level}\b", f"module {other}", text, count=1, flags=re.M)


def other_cell(text):
    return re.sub(rf'^(  cell \("){level}("\))', rf"\g<1>{other}\2", text, count=1, flags=re.M)


def other_design(text):
    return re.sub(rf"^current_design {level}$", f"current_design {other}", text, count=1, flags=re.M)


rewrite(f"{level}.lef", "views_other_name.lef", other_macro)
rewrite("6_final.v", "views_other_name.v", other_module)
rewrite(f"{level}_SS.lib", "views_other_name.lib", other_cell)
rewrite(f"{level}_func.sdc", "views_other_name.sdc", other_design)
print(f"views_cases: broken views in {output}")
