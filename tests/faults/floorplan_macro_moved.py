#!/usr/bin/env python3
# deliberate test bug: one north bank macro drops 2.16 um off the north edge of the core
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/3_place.def"
substitute(layout, r"^(    - u_capture\.g_xbank\\\[5\\\]\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( 121080 )134544( \) FN ;)$",
           r"\g<1>132384\2")
print("moved u_capture.g_xbank[5] from y 134.544 to 132.384 um in %s" % layout)
