Clock trees of adair_dpd_taps4
==============================

The derivative's trees were closed in eleven runs of the flow from the same
placement (die 369.90 x 184.95 um, 61%), each routed and read by the clock
report on the extracted final layout (``make CONFIG=adair_dpd_taps4 final
clock-report``, 8 threads). The settings of the last run are committed in
``flow/adair_dpd_taps4/setup.tcl`` (commit 76bbf88), and the product's
rebuild at the same commit still gives release 1.1's netlist, DEF and GDS.

The clk_fs tree needed nothing of its own. With the product's settings it
read 353.8 ps of insertion at SS, and 347.6 ps in the last run. What bound was
the clk_h skew between register and macro pins. The feedback banks east of
the middle lie under the actuator, which has no clk_h registers, so the
product's rule (hang each gate one or two levels above a register within
25 um) left their gates on feeds 60 to 150 um away and their pins up to
63 ps after the registers.

Runs
----

Skew is the worst clk_h pair of register and macro pins, from the clock
report (the middle of early and late arrival).

==== ======================================================== ======== ======== ============================================
run  change                                                   SS (ps)  FF (ps)  what the report showed
==== ======================================================== ======== ======== ============================================
1    the product's settings                                   70.5     50.5     east feedback banks late
2    reach 40 um, four gates to a net two levels up           63.4     48.1     ybank[11] to [15] fed from 100 um away
3    a gate may climb two levels of its own feed              105.5    69.7     ybank[10] to [13] 50 ps early: the delay
                                                                                from the first feed misjudged the climbed
                                                                                nets
4    each gate hung on its four best nets in turn and timed   (tree    -        the nets left a gap, about 50 ps early or
                                                              stage)            late
5    up to three buffers (BUFx4) in front of a gate on an     61.3     45.9     north banks 315 to 325 ps, four feedback
     early net, twelve nets timed                                               banks stuck late at 408 to 412 ps
6    targets 15 ps after the window's middle, six gates to    70.0     50.0     pins within 39 ps of each other, all 30 ps
     a net                                                                      after the registers
7    targets 20 ps before the middle                          71.5     47.8     registers 30 ps later, pins 320 to 424 ps
8    targets 40 ps before the middle, routed ECO pads early   -        -        the windows still counted the macro pins
     pins on the extracted layout                                               themselves
9    registers alone in the windows, ECO window 47 ps         60.1     -        ybank[13] and [14] late at 414.9 ps
10   ECO lifts a late gate one level                          -        -        the two sat on the window's edge
11   ECO window 42 ps                                         37.7     27.5     every target met
==== ======================================================== ======== ======== ============================================

Runs 4, 8 and 10 were read from the stage logs only. In run 7 the clk_h
registers came out 30 ps later than in run 6, most likely because the moves
put more gates on upper nets, whose load slows the registers below them
(this was not traced further). The tree stage's estimate was the weak
point: against the registers of their clock, a moved gate's macro pin came
out between 43 ps earlier and 12 ps later extracted than estimated, so no
target at the tree stage could centre them all.

The fix that held is two steps. The tree stage aims early, 40 ps before the
middle of the register window, so that few pins come out late. The routed
ECO then reads the extracted layout, puts one to three BUFx4 in front of
each gate whose pin is early by the window, and lifts a late gate one level
of its feed. In run 11 it padded 30 gates and lifted ybank[13] and [14],
routed 612 nets again with no router violation, and hold, which the pads
took to -17.0 ps, was repaired back to +9.2 ps. The ECO times with SS and FF
loaded, where a pin's late arrival differs from the clock report's figure
(50.0 ps there read 60.1 ps in the report), so its window is 42 ps.

Last run against the limits
---------------------------

From ``build/checks/adair_dpd_taps4/try11`` (the clock report on the final
DEF of commit 76bbf88's settings):

=============================================== ======= ======= ======= ===========
item                                            SS      FF      limit   margin
=============================================== ======= ======= ======= ===========
clk_fs insertion, latest register               347.6   207.0   380     32.4
clk_h insertion, latest register or macro pin   392.5   222.3   450     57.5
clk_q insertion, latest register or macro pin   352.4   204.8   450     97.6
clk_fs skew                                     10.9    13.8    60      46.2
clk_h skew, register and macro pin pairs        37.7    27.5    60      22.3
clk_q skew, register and macro pin pairs        35.0    28.7    60      25.0
crossing arrival difference, worst pair         35.0    23.9    60      25.0
clock pin transition, worst                     96.9    65.6    320     223.1
=============================================== ======= ======= ======= ===========

.. code-block:: text

   clk_h     registers   3634    354.8    365.2    373.4     18.6    450.0
   clk_h     macros        40    349.1    373.5    392.5     43.4    450.0
   clk_h     pairs          -        -        -        -     37.7     60.0
   clock report func slow: targets met
   clk_h     pairs          -        -        -        -     27.5     60.0
   clock report func fast: targets met
   clock report: every target met

Against the level budget
------------------------

The level budget (``flow/adair_dpd_taps4/clock_budget.toml``) was drawn
from the product's figures before the outline was fixed. ``make
CONFIG=adair_dpd_taps4 clock-levels`` on the last run meets 22 of its 36
rows and misses 14, although every limit above is met. The misses are where
the derivative's trees split their delay differently from the product's:

- the root mux takes 83.4 ps at SS against 76 planned, since the cut planned
  there (the root cell and both divider gates beside the mux) was not made;
- the clk_h and clk_q branches have three levels where the budget priced two
  at the product's delay (183.3 ps against 128 in clk_h), while their root
  cells and trunks are 40 to 45 ps faster than planned;
- the clk_h macro pins end at 392.5 ps against 380 planned, since the
  registers themselves land 3 ps later than planned.

The trial tree on the first placement was read with the clock report only
(run 1 above). Its level report was not kept, so no level figures of the
trial are given here.
