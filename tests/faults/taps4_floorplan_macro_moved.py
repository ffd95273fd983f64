#!/usr/bin/env python3
# deliberate test bug, derivative adair_dpd_taps4: one north bank macro drops 2.16 um off the north edge of the core
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd_taps4/3_place.def"
substitute(layout, r"^(    - u_capture\.g_xbank\\\[5\\\]\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( 127290 )140784( \) FN ;)$",
           r"\g<1>138624\2")
print("moved u_capture.g_xbank[5] from y 140.784 to 138.624 um in %s" % layout)
