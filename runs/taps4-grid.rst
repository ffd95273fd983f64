Derivative IR drop: the register files' grid halo
=================================================

Run taps4-grid: the derivative ``adair_dpd_taps4`` rebuilt from commit
56329df with a change to its power grid only, judged by the sign-off's power
and ir checks (``signoff run signoff/adair_dpd_taps4.toml -j 4 --only
power,ir``, its own output folder) and by the clock report (``make
CONFIG=adair_dpd_taps4 clock-report``). The flow ran at 8 threads.

Cause
-----

The whole sign-off of run taps4-record read 3.21% on VDD and 4.16% on VSS,
each on one row rail, against 0.6% everywhere else. Those are the rails at
y = 76.41 um and y = 108.54 um, just below and above the central row of
register files (y = 78.48 to 106.48 um, halo 2 um). Read from the floorplan
database, the core grid's M5 straps over x = 137.6 to 224.0 um end at
y = 76.428 um, 52 nm short of the halo edge at 76.48 um, so they pass the
rail at 76.41 um (0.018 um wide) with no room for a via's enclosure, and
pdngen put no M2 to M5 via on it over the row's 92 um. The rail above is the
mirror case, 0.06 um from the halo. In the product the same rails stand
0.20 um from the halo and have their vias.

Trials
------

============================================ ============= ============= =================================
trial                                        IR VDD / VSS  placement     clock report
============================================ ============= ============= =================================
none (run taps4-record, DEF fbddf49c)        3.21 / 4.16%  -             met
register files' grid halo 1.8 um at the      not run       moved         5 targets missed at SS: clk_fs
floorplan (commit 56329df + grid change)                                 insertion 388.9 ps, clk_h 450.3
                                                                         (registers) and 483.7 (macros),
                                                                         clk_h pairs 120.3 ps, clk_h to
                                                                         clk_q 68.7 ps; FF clk_h pairs
                                                                         70.5; shift SS 87.7
the same halo, grid rebuilt before routing   0.61 / 0.61%  unchanged     met (below)
(commit ae993e5)
============================================ ============= ============= =================================

The second trial changed nothing but the grid at the floorplan, yet every
cell moved: the placer's routing estimate reads the grid (its GPL-0047
estimate differed in the third digit), and the derivative's trees, closed
on the first placement by its own settings, missed on the new one. The
third trial keeps the floorplan's grid through placement and the trees, and
at the start of the route stage removes the grid (``pdngen -ripup``) and
builds it again from ``pdn_grid.tcl`` with the register files' grid halo
at 1.8 um (``route_regfile_grid_halo``). The rows and taps keep the 2 um
halo. The placed and tree DEFs were those of run taps4-clock byte for byte
(sha256 ``54bbd9e0...`` and ``29d0c797...``), the router finished without
violations, and the final DEF is ``1081a67d...``. The product's settings
leave the halo at 2 um and the grid as built; its rebuild gave release
1.1's synthesized netlist, final DEF and netlist byte for byte
(``d8449003...``, ``9dbf3dd9...``, ``b04480ee...``).

Figures of the third trial
--------------------------

Power and IR drop (sign-off, power and ir only): 171.39 mW; worst drop
4.27 mV (0.61%) on VDD and 4.29 mV (0.61%) on VSS. The ir check then failed
only on the two rows of ``tb/pending`` that listed the old drop ("nothing
fails under the pending row"), which were removed.

Clock report, extracted, ps:

=============================================== ======== ======== ========
item                                            SS       FF       limit
=============================================== ======== ======== ========
clk_fs insertion                                348.1    207.0    380
clk_h insertion, macro pins included            391.6    223.0    450
clk_q insertion, macro pins included            351.4    203.7    450
clk_fs skew                                     10.9     14.0     60
clk_h skew, register and macro pin pairs        34.6     28.6     60
clk_q skew, register and macro pin pairs        33.3     27.5     60
crossing arrival difference, worst              35.4     25.0     60
scan_clk skew, shift                            37.2              60
=============================================== ======== ======== ========

Every target was met in both modes at SS and FF. Against run taps4-clock,
clk_h insertion moved from 392.5 to 391.6 ps, the worst skew from 37.7 to
34.6 ps and the crossing difference from 35.0 to 35.4 ps: only the routing
and the routed ECO differ.

Own checks on the same layout (``make CONFIG=adair_dpd_taps4 -k equiv
scan-shift xprop``, 199 s): EQUIVALENT, 9 scan tests passed (eight chains),
XPROP PASS after 801 cycles.
