#!/usr/bin/env python3
# deliberate test bug: a 60 um M7 wire on track x = 9.616 um, inside the westmost M7 blockage
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/6_final.def"
substitute(layout, r"^(    - _0001_ \(.*\n(?:      .*\n)*?      \+ ROUTED M\d \( [^\n]*)$",
           r"\1\n      NEW M7 ( 9616 60000 ) ( * 120000 )")
print("added an M7 wire at x 9.616 um to net _0001_ in %s" % layout)
