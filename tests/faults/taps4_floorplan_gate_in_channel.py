#!/usr/bin/env python3
# deliberate test bug, derivative adair_dpd_taps4: the clock gate of north bank 5 moves into the channel
# between that macro (x 127.290 to 144.010 um) and north bank 6 (from x 149.010 um)
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd_taps4/6_final.def"
substitute(layout, r"^(    - u_capture\.g_xbank\\\[5\\\]\.u_bank\.u_gate\.u_icg ICG\w+ \+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)$",
           r"\g<1>145314 156360\2")
print("moved u_capture.g_xbank[5]'s clock gate to x 145.314, y 156.360 um in %s" % layout)
