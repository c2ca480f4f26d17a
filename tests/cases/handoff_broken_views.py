# ============================================================================
# handoff_broken_views.py : hand-off views with one fault each
# ============================================================================

# Input of the failing cases of make handoff-check-abstract, -netlist and
# -gds. From the project's root, with the output outside the repository:
#
#   klayout -zz -rd source=build/flow/handoff -rd target=/tmp/broken \
#       -r tests/cases/handoff_broken_views.py
#   make -k handoff-check-abstract handoff-check-netlist handoff-check-gds \
#       HANDOFF_CHECK_DIR=/tmp/broken HANDOFF_CHECK_OUT=/tmp/broken_check
#
# Each of the three must stop with exit status 1 and print these lines,
# among others:
#
#   handoff readback: fault: pin cmd3_valid is on the south edge, not the west edge
#   handoff readback: fault: the abstract obstructs M8, which the top's supply mesh must cross
#   handoff readback: fault: pin rst_n of the slow model has no setup arc from clk
#   handoff readback: fault: pin scan_en of the typical model has no hold arc from clk
#   handoff readback: FAIL (5 faults in the abstract and the models, the first: pin cmd3_valid is on the south edge, not the west edge)
#   handoff netlist: the netlist has no port scan_en
#   handoff netlist: the netlist has a port scan_enable that the abstract does not
#   handoff netlist: FAIL (2 faults)
#   handoff gds: pin clk has no label
#   handoff gds: FAIL (2 faults)
#
# The GDS check also finds that the label of cmd3_valid is not where the
# faulty abstract puts its pin. The source views must come from a hand-off
# stage whose abstract obstructs the whole outline; the abstract of run r08
# left the south 1.876 um open and adds 7 faults of its own.

import os
import re
import shutil
import sys

import pya

source = globals().get("source", "")
target = globals().get("target", "")
if not source or not target:
    sys.exit("handoff_broken_views: give -rd source=DIR -rd target=DIR")
os.makedirs(target, exist_ok=True)
name = "kauri_qm"


def rewrite(suffix, old, new, count=1):
    text = open(os.path.join(source, name + suffix)).read()
    changed, found = re.subn(old, new, text, count=count, flags=re.DOTALL)
    if found != count:
        sys.exit(f"handoff_broken_views: {suffix} does not have the expected text")
    open(os.path.join(target, name + suffix), "w").write(changed)


# Abstract: one command pin moved to the south edge, M8 obstructed
rewrite(".lef", r"(PIN cmd3_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", r"\g<1>100 0 100.024 0.2")
text = open(os.path.join(target, name + ".lef")).read()
if "  OBS\n" not in text:
    sys.exit("handoff_broken_views: the abstract has no obstruction")
text = text.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", 1)
open(os.path.join(target, name + ".lef"), "w").write(text)

# Slow model: the setup arc of rst_n removed
rewrite("_slow.lib", r'(pin\("rst_n"\) \{.*?)timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;'
                     r'\s*rise_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}'
                     r'\s*fall_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}', r"\g<1>")

# Typical model: the hold arc of scan_en removed
rewrite("_typical.lib", r'(pin\("scan_en"\) \{.*?)timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;'
                        r'\s*rise_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}'
                        r'\s*fall_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}', r"\g<1>")
shutil.copy(os.path.join(source, name + "_fast.lib"), os.path.join(target, name + "_fast.lib"))

# Netlist: scan_en renamed
text = open(os.path.join(source, name + ".v")).read()
text, found = re.subn(r"\bscan_en\b", "scan_enable", text)
if found < 2:
    sys.exit("handoff_broken_views: the netlist has no port scan_en")
open(os.path.join(target, name + ".v"), "w").write(text)

# GDS: the label of clk removed
layout = pya.Layout()
layout.read(os.path.join(source, name + ".gds"))
top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(pya.Shapes.STexts)):
        if shape.text_string == "clk":
            shape.delete()
            removed += 1
if removed != 1:
    sys.exit(f"handoff_broken_views: {removed} labels of clk, not one")
layout.write(os.path.join(target, name + ".gds"))

print(f"handoff_broken_views: faulty views written to {target}")
