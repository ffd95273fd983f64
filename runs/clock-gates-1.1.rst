Clock gates of release 1.1, runs gates-try1 to gates-try7
=========================================================

These seven runs took the macro clock gates from the RTL to a clock tree
that meets its targets. Each was ``make final`` on the working tree, judged
by ``scripts/clock_report.py`` on the final DEF (extracted, SS and FF) and,
for gates-try1, by ``signoff run --only power,slack,electrical,clocks,constrained``.
The flow of gates-try7 is the flow of commit e06b27a, and its layout is the
layout of runs signoff-record-1.1 and release-1.1. The earlier runs were
not committed as they stood.

Power first
-----------

gates-try1 had one gate per macro (the two-port macros with the enable
``rd_en || wr_en``), each hung like release 1.0's macro leaf buffer, one
level above the nearest register's clock net. The sign-off's power check
gave 158.85 mW on the workload, against 243.9 mW for release 1.0, so the
goal of 180 mW was met with the first layout. The macros' Liberty power
fell from 94.6 to 11.7 mW. Slack, electrical and clocks passed.

The clock report, now judging the macro pins, did not pass:

.. code-block:: text

   clk_h     registers   3270    309.0    317.2    331.1     22.1    450.0
   clk_h     macros        38    332.2    351.9    371.5     39.3        -
   FAIL: clk_fs to clk_q arrival difference 64.2 ps from u_ingress.entries[10][20]$_DFFE_PP_ to u_control.cmd_data[20]$_DFFE_PP_ is over 60.0 ps

Causes and fixes
----------------

============ ================================================ =====================================================
run          what the report showed                           cause, and the change for the next run
============ ================================================ =====================================================
gates-try1   clk_fs to clk_q difference 64.2 ps; macro pins   The tree builder gave clk_fs five levels and clk_h
             up to 40 ps after the clk_h registers            and clk_q four, and does not balance trees against
                                                              each other. A root buffer now goes after a divider
                                                              gate while its tree is more than 12 ps early. The
                                                              gates were hung two levels up to pull the pins in.
gates-try2   clk_h register skew 107.4 ps                     14 gates hung on one middle-level BUFx4, whose
                                                              edge rose to 215 ps (report of
                                                              ``clkbuf_2_2_0__0003_``), slowing its registers by
                                                              100 ps. Back to one level. The two-port gates took
                                                              105 to 113 ps into two 25 fF pins, so each port got
                                                              a gate of its own (46 gates).
gates-try3   crossings met; register and macro pairs 66.3 ps  The gate is slower than the leaf buffer it replaces
             (macro pins 371.8 to 408.1 ps, registers 341.8   (64 to 82 ps against 52 ps), so every macro pin came
             to 373.2 ps)                                     about 35 ps after its registers. Each gate is now
                                                              moved to the net, one or two levels above a nearby
                                                              register, that centres its pin on the registers.
gates-try4   11 clk_h macro pins on clk_q                     The candidate nets were not held to the gate's own
                                                              tree. Fixed.
gates-try5   pairs 60.9 ps, from its report's figures         Gates within 40 um picked far nets, whose wire the
                                                              estimate left out; reach cut to 25 um, and a move
                                                              must gain 3 ps.
gates-try6   pairs 60.5 ps                                    The tree stage's estimate put g_xbank[10]'s pin
                                                              10 ps after the middle of the register window;
                                                              extracted it was 46 ps after, and the pins that
                                                              stayed came 29 to 35 ps after. The target is now
                                                              taken 30 ps early.
gates-try7   every target met at SS and FF, both modes        (the flow of commit e06b27a)
============ ================================================ =====================================================

The skew check was changed once on the way. It now judges register pairs
and, in func, each macro pin against every register of its domain, since
no path runs from one macro to another. In shift the copies of scan_clk at
the gate outputs leave each gate's own delay out of their latency, so the
report takes them away and lets scan_clk itself reach every pin through
the open gates.

Final clock report
------------------

gates-try7 at SS, extracted (``build/checks/clock_func_slow.txt``):

.. code-block:: text

   domain    sinks      count      min     mean      max     skew    limit
   clk_fs    registers   4795    363.9    369.7    374.8     10.8    380.0
   clk_h     registers   3270    358.0    365.9    387.2     29.2    450.0
   clk_h     macros        38    333.0    391.3    416.1     83.1    450.0
   clk_h     pairs          -        -        -        -     58.1     60.0
   clk_q     registers   2125    340.1    347.3    351.1     11.0    450.0
   clk_q     macros         2    307.0    309.5    312.1      5.1    450.0
   clk_q     pairs          -        -        -        -     44.1     60.0

   domain    level                                  budget              built
   clk_h     register clock pins                  <= 450.0    358.0 to  387.2
   clk_h     macro gate clock pins                <= 358.0    257.9 to  342.3
   clk_h     macro gate delay                      <= 90.0     64.5 to   81.5
   clk_h     macro clock pins                      327-418    333.0 to  416.1
   clk_q     register clock pins                  <= 450.0    340.1 to  351.1
   clk_q     macro gate clock pins                <= 340.1    243.3 to  247.7
   clk_q     macro gate delay                      <= 90.0     63.7 to   64.3
   clk_q     macro clock pins                      291-400    307.0 to  312.1
   worst clock-pin slew 104.5 ps at u_capture.g_xbank[8].u_bank.u_macro/clk, limit 320.0 ps

   launch  capture   ends  pairs  min diff  max diff     worst    limit
   clk_fs  clk_h     3422    159      -3.0      11.3      11.3     60.0
   clk_fs  clk_q     2831   2052      17.3      29.0      29.0     60.0
   clk_h   clk_fs       6      6     -10.7      -7.6     -10.7     60.0
   clk_h   clk_q      167    234       9.2      28.6      28.6     60.0
   clk_q   clk_fs    1241   3968     -30.0     -16.4     -30.0     60.0
   clk_q   clk_h     1441   1517     -27.4     -13.4     -27.4     60.0

At FF the clk_h pairs came to 43.6 ps and the worst crossing difference to
28.3 ps. In shift the register skew was 47.1 ps (SS) and 38.7 ps (FF). The
budget of a level is what the targets leave: a register pin at most the
insertion limit, a gate's clock pin no later than the earliest register, a
gate at most 90 ps to its macro pin, and a macro pin within 60 ps of every
register of its domain.

What is thin
------------

The clk_h pairs are 1.9 ps inside the limit at SS, and the clk_fs insertion
is 5.2 ps inside its 380 ps (release 1.0: 333.7 ps). The divided trees now
carry three root buffers each, which the balance added because the tree
stage's estimate had them 78 and 97 ps early; extracted, they ended 4 ps
and 22 ps early on the mean. The 30 ps by which the estimate misjudges a
macro pin is a figure of this layout, measured once, not a property of the
tools.
