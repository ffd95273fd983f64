#!/usr/bin/env python3
# deliberate test bug: every INVx1 of the placed layout is upsized to INVx13
import sys

from layout_edit import substitute

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/3_place.def"
count = substitute(layout, r"^(    - \S+ )INVx1(_ASAP7_75t_S?L )", r"\1INVx13\2", expected=None)
print("upsized %d inverters in %s" % (count, layout))
