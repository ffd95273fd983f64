Adair-DPD integration notes
===========================

The chip places four copies of ``adair_dpd``, one per subarray. Each is a
hard block with its own clock dividers, so the top only brings clk_fs, the
scan clock and the reset to its north edge and wires the data ports on the
other three.

Placement and pins
------------------

The block is a 2:1 rectangle, wide east to west, about 357 by 179 um (the
exact outline is in the LEF abstract). The sample input and the response
stream are on the west edge, the DAC output on the east edge, the
observation feedback on the south edge, and the clock, reset and scan pins
on the north edge near its middle. Pins are on M4 (west and east) and M5
(north and south).

The block routes signals on M2 to M7 and puts nothing above M7. Its VDD and
VSS pins are the M7 straps, 0.544 um wide, a VDD and a VSS strap every
19.2 um. Between the straps, evenly spaced blocks of M7 tracks are kept
free for the beam-weight bus that the top routes over the block. The LEF
abstract shows those tracks free, so the top's router can use them.

Clocks and reset
----------------

========== ============================================================
signal     what the top provides
========== ============================================================
clk_fs     1474.56 MHz from the sample PLL; the block divides it by 2
           and 4 itself
scan_clk   100 MHz in scan shift, static otherwise
rst_n      asynchronous, active low, at least 2 ns; the block
           synchronizes its release
scan_mode  static: 0 in function, 1 in scan shift
========== ============================================================

rsp_clk is an output: clk_q forwarded beside the response stream. The
response receiver samples ``rsp_data`` and ``rsp_valid`` and drives
``rsp_ready`` on rsp_clk. rsp_clk stops low while ``rst_n`` is asserted.

Timing budgets
--------------

The port budgets are the specification's, counted from the mean clock
arrival at the block's registers:

============================= ============================== ===========
ports                         clock                          budget
============================= ============================== ===========
smp_data, smp_valid, smp_tag  clk_fs                         305 ps input
fb_data, fb_valid             clk_fs                         271 ps input
dac_data, dac_valid           clk_fs                         339 ps output
rsp_data, rsp_valid, rsp_ready rsp_clk                       1,360 ps in and out
every timed port in shift     scan_clk                       2 ns in and out
============================= ============================== ===========

Every input is assumed driven by a BUFx4_ASAP7_75t_L and every output to
drive 10 fF. The timing views are written for both modes at the slow,
typical and fast corners, each in a session of its own, from the hand-off
constraints without the driving cell. The SRAM macros have typical timing only, so paths
through them are estimates at the slow and fast corners.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, about 1,272 flops
each, through every register but the ten that ``rst_n`` clears or sets at
once. The scan flops have only an inverted output, so a chain of n flops
returns its input inverted n times. In shift mode (``scan_mode`` = 1,
``scan_en`` = 1) scan_clk drives all three trees through the block's root
mux.

Power
-----

The block's static IR drop is judged with the feed on its M7 straps, so the
top's own drop down to M7 comes on top of it and the two share the 3%
budget. The SRAMs are taken at 3 mW for each 256x64, 2 mW for each 64x64
two-port and 1.5 mW for each 128x64 (111 mW for the 40 macros), which are
estimates.

Views
-----

``make handoff`` writes into ``build/handoff/``: the GDS, the LEF abstract,
the final netlist, SPEF for each corner, and constraints and Liberty for
each mode and corner, and reads each of them back. ``make crossing-report`` writes the crossing
report, which lists each path group between clk_fs, clk_h, clk_q and
rsp_clk with its worst slack and the clock skew of its worst path.
