#!/usr/bin/env python3
# deliberate test bug: every second LVT component becomes its SLVT twin
import re
import sys

from layout_edit import read, write

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/6_final.def"
text = read(layout)
swapped = 0


def swap(match):
    global swapped
    swapped += 1
    return match.group(1) + "_ASAP7_75t_SL " if swapped % 2 else match.group(0)


text = re.sub(r"^(    - \S+ (?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_L ", swap, text, flags=re.M)
if swapped < 1000:
    sys.exit("%s: only %d LVT components found" % (layout, swapped))
write(layout, text)
print("swapped %d of %d LVT components to SLVT in %s" % ((swapped + 1) // 2, swapped, layout))
