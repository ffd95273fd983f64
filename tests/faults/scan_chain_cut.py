#!/usr/bin/env python3
# deliberate test bug: the scan input of one register in the middle of a chain is taken from its own D net
import sys

from layout_edit import substitute

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/adair_dpd/6_final.v"
substitute(netlist, r"(\\u_actuator\.m4_digits\[16\]\$_SDFF_PP0_  \(\.CLK\(\S+\),\n\s+\.QN\(\S+ \),\n"
                    r"\s+\.D\((\S+ ?)\),\n\s+\.SE\(\S+\),\n\s+\.SI\()[^)]+\)",
           r"\1\2)")
print("cut the scan chain at the SI pin of u_actuator.m4_digits[16] in %s" % netlist)
