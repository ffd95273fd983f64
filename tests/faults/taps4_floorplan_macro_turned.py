#!/usr/bin/env python3
# deliberate test bug, derivative adair_dpd_taps4: one north bank macro is turned by 180 degrees in place
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd_taps4/3_place.def"
substitute(layout, r"^(    - u_capture\.g_xbank\\\[5\\\]\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( 127290 140784 \) )FN ;$",
           r"\1S ;")
print("turned u_capture.g_xbank[5] from FN to S in %s" % layout)
