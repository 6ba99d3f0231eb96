# usage: $PYTHON_EXE tests/cases/views_cases.py VIEWS OUTPUT
# Writes broken copies of the hand-off views into OUTPUT, one for each of the views checks.
import os
import re
import sys

views, output = sys.argv[1:3]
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


rewrite("remosaic.lef", "views_pin_moved.lef", move_pin)


# the setup arc of pix_in_valid left out of the slow model
def drop_setup(text):
    return re.sub(r'(pin\("pix_in_valid"\) \{.*?\n) *timing\(\) \{\s*related_pin : "clk_pix";\s*timing_type : setup_rising;.*?\n      \}\n',
                  r"\1", text, count=1, flags=re.S)


rewrite("remosaic_SS.lib", "views_arc_missing.lib", drop_setup)


# the fast model with no clock-to-output arc on the pixel outputs
def drop_outputs(text):
    return re.sub(r'(pin\("pix_out_[^"]*"\) \{\s*direction : output;\s*capacitance : \S+;\n) *timing\(\) \{.*?\n      \}\n',
                  r"\1", text, flags=re.S)


rewrite("remosaic_FF.lib", "views_outputs_unclocked.lib", drop_outputs)


# the hand-off constraints without the hold uncertainty of either clock
def drop_uncertainty(text):
    return re.sub(r"set_clock_uncertainty -hold \S+ \w+\n", "", text)


rewrite("remosaic_func.sdc", "views_no_hold_uncertainty.sdc", drop_uncertainty)
print(f"views_cases: broken views in {output}")
