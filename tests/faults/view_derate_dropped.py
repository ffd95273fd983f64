#!/usr/bin/env python3
# deliberate test bug: the late clock-to-output arcs of dac_valid lose their 5% derate
import re
import sys

view = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/adair_dpd_func_slow.lib"
text = open(view).read()
pin = re.search(r'^\s*pin\("dac_valid"\)\s*\{.*?^    \}\n', text, re.M | re.S)
if not pin:
    sys.exit("%s has no pin dac_valid" % view)
changed = 0


def undo(group):
    global changed
    body = group.group(0)
    if "sdf_cond" in body or "rising_edge" not in body:
        return body
    changed += 1
    return re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)",
                  lambda table: table.group(1) + re.sub(r"-?\d+\.\d+", lambda number: "%.2f" % (float(number.group(0)) / 1.05),
                                                        table.group(2)), body)


block = re.sub(r"^\s*timing\(\)\s*\{.*?^      \}\n", undo, pin.group(0), flags=re.M | re.S)
if not changed:
    sys.exit("%s: dac_valid has no late clock-to-output arc" % view)
open(view, "w").write(text[:pin.start()] + block + text[pin.end():])
print("divided %d late arcs of dac_valid by 1.05 in %s" % (changed, view))
