#!/usr/bin/env python3
# deliberate test bug: a chain of 16 buffers between a clk_fs leaf net and the clock pin of one register
import re
import sys

from layout_edit import read, write

layout = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/6_final.def"
register = r"u_actuator.m4_digits\[16\]$_SDFF_PP0_"
stages = 16
buffer = "BUFx2_ASAP7_75t_L"
text = read(layout)

# register place
placed = re.search(r"^    - %s \S+ \+ PLACED \( (\d+) (\d+) \)" % re.escape(register), text, re.M)
if not placed:
    sys.exit("%s: no placed component %s" % (layout, register))
x, y = placed.groups()

# the leaf net drives the first buffer instead of the register
pin = "( %s CLK )" % register
start = text.find(pin)
if start < 0 or text.find(pin, start + 1) >= 0:
    sys.exit("%s: clock pin of %s is not on exactly one net" % (layout, register))
text = text[:start] + "( fault_delay_0 A )" + text[start + len(pin):]

# buffers, on top of the register
names = ["fault_delay_%d" % index for index in range(stages)]
components = "".join("    - %s %s + PLACED ( %s %s ) N ;\n" % (name, buffer, x, y) for name in names)
nets = ["    - fault_delay_net_%d ( %s Y ) ( %s A ) + USE CLOCK ;\n" % (index, names[index], names[index + 1])
        for index in range(stages - 1)]
nets.append("    - fault_delay_net_%d ( %s Y ) %s + USE CLOCK ;\n" % (stages - 1, names[-1], pin))


def grow(text, section, added, body):
    header = re.search(r"^%s (\d+) ;$" % section, text, re.M)
    end = text.index("END %s" % section, header.end())
    return (text[:header.start()] + "%s %d ;" % (section, int(header.group(1)) + added)
            + text[header.end():end] + body + text[end:])


text = grow(text, "COMPONENTS", stages, components)
text = grow(text, "NETS", stages, "".join(nets))
write(layout, text)
print("put %d buffers before the clock pin of %s in %s" % (stages, register, layout))
