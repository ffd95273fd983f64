Derivative clock levels against the level budget
================================================

The level budget of ``adair_dpd_taps4`` (``flow/adair_dpd_taps4/clock_budget.toml``)
was drawn from the product's clock report before the derivative's outline was
fixed, to plan its trial tree. It splits each tree into levels and gives each
level an arrival and a delay. It is a planning aid, not a limit: the
requirements bound insertion delay, skew and the arrival difference at
crossings, and the clock report meets every one of those on the release 1.2
layout with 24 ps or more to spare (run release-1.2). This record keeps the
level report of that layout as plan against built.

The report was made by ``scripts/clock_levels.py`` with the budget (the
command of ``make CONFIG=adair_dpd_taps4 clock-levels``) on the derivative's
layout of commit 9551ee1 (run taps4-record-3), whose final DEF is that of
release 1.2 byte for byte (sha256 ``1081a67d...``). It checks 36 budget rows
and misses 14, the same count as on the release layout in run release-1.2::

    clock levels: FAIL, 14 budget rows missed of 36 checked, 0 other failures

Rows that differ
----------------

Times in ps, func mode, extracted; SS is the slow corner and FF the fast one.

======== ============ ============== ================ ======================================
corner   domain       level          built / budget   cause
======== ============ ============== ================ ======================================
SS       clk_fs       root mux       84.4 / 76        the planned 12 ps cut (root cell and
                                                      both divider gates beside the mux) was
                                                      not made; the mux drives a 91.5 um net
                                                      at the product's delay (84.9)
SS       clk_fs       root cell      arr 128.0 / 126  arrival only: its own delay is 43.7
                                                      against 50, so it carries the mux's
                                                      8.4 ps
SS       clk_h        branches       182.5 / 128      three levels where the budget priced
                                                      two; the root cell and trunk are 44 ps
                                                      earlier than planned (141.8 against
                                                      186), so the arrival misses by 10.3
SS       clk_h        leaves         arr 373.5 / 368, carries the branches' 10.3 ps; the
                                     dly 59.2 / 55    slowest leaves were not split
SS       clk_h        registers      arr 374.5 / 370, follows the leaves; the longest leaf
                                     dly 5.1 / 4      to pin wire adds 5.1 ps
SS       clk_h        macro gates    arr 391.6 / 380, the latest pins (the ybank[7] and [8]
                                     dly 80.8 / 75    gates, clock pins at 327.8) hang from
                                                      the late branch ends; the routed ECO
                                                      pads early pins up to the window
SS       clk_q        branches       145.8 / 113      three levels where the budget priced
                                                      two; arrival 306.7 against 300, with
                                                      the root cell and trunk 26 ps early
FF       clk_fs       root mux       41.5 / 37        as at SS
FF       clk_fs       root cell      arr 68.8 / 68    as at SS (own delay 27.4 against 32)
FF       clk_h        branches       112.5 / 80       as at SS
FF       clk_h        leaves         arr 219.7 / 218  as at SS
FF       clk_h        registers      arr 220.8 / 220, as at SS
                                     dly 5.0 / 4
FF       clk_h        macro gates    dly 47.7 / 45    the gate of xbank[1] to its macro pin;
                                                      arrival 223.0 is within the budget
FF       clk_q        branches       87.8 / 72        as at SS
======== ============ ============== ================ ======================================

The fast rows of the budget are the product's fast figures scaled by each
slow row's ratio, so a slow miss repeats at FF by construction. The 22 rows
that are met include every trunk, every root cell of clk_h and clk_q, the
clk_fs branches, leaves and registers, and every clk_q leaf, register and
macro gate row.

What the limits read
--------------------

On the same layout the clock report (run release-1.2) reads clk_fs insertion
348.1 ps against 380, clk_h and clk_q 391.6 and 351.4 ps against 450, skew
34.6 ps against 60 and the crossing arrival difference 35.4 ps (SS) and
25.0 ps (FF) against 60. The levels that miss the budget therefore cost
nothing against the requirements, and the budget is kept as the trial's plan
rather than as a target. Each of the 14 rows above is a split of delay
between levels that differs from the plan, not a limit missed.
