#!/usr/bin/env python3
# deliberate test bug: dac_valid leaves the east edge for the west edge at the same height
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/3_place.def"
substitute(layout, r"^(    - dac_valid \+ NET dac_valid .*\n.*\n.*\n\s+\+ PLACED \( )\d+( \d+ \) N ;)$",
           r"\g<1>42\2")
print("moved port dac_valid to x 0.042 um in %s" % layout)
