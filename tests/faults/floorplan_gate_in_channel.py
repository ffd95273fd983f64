#!/usr/bin/env python3
# deliberate test bug: the clock gate of north bank 5 moves into the channel beside its macro
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/6_final.def"
substitute(layout, r"^(    - u_capture\.g_xbank\\\[5\\\]\.u_bank\.u_gate\.u_icg ICG\w+ \+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)$",
           r"\g<1>139104 150120\2")
print("moved u_capture.g_xbank[5]'s clock gate to x 139.104, y 150.120 um in %s" % layout)
