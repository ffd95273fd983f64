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
drive 10 fF. The timing views are written for the slow, typical and fast
corners, each in a session of its own, from constraints without the slow
library's driving cell. The SRAM macros have typical timing only, so paths
through them are estimates at the slow and fast corners.

Clock crossings
---------------

clk_h, clk_q and rsp_clk are gated copies of clk_fs, so every crossing
between them is timed as an ordinary synchronous path and none has a
synchronizer. The top sees only the response stream, which is timed against
rsp_clk at the west pins. ``make crossing-report`` times the block in mode
func at SS and FF, one session per corner, and lists every endpoint that a
path from another clock reaches, with its setup and hold slack and the skew
between the launch and capture registers. Each row of the list, an
endpoint's worst path from one other clock, is then given to one crossing
structure by the register names at its two ends. A row that no structure
or more than one structure takes fails the report, and so do a
missing corner, an unreadable row and negative slack, which sign-off's own
slack check also catches.

The full list goes to ``build/checks/crossing_endpoints.tsv``, and ``make
handoff`` puts a copy beside the views. Its columns are the corner, the
check, the structure, the launch and capture clocks, the slack, the skew
(launch minus capture clock arrival, blank at a port) and the endpoint's
worst slack from any clock, followed by the two pins. The summary is
committed as ``runs/crossing_report.txt``. On the layout of commit 06236db
(run signoff-full2) it found 9,137 inter-clock endpoints and put each of
their 36,590 rows in one structure, with the following worst figures in ps
(setup at SS and hold at FF, where each is lowest, and the largest skew in
size, with its sign):

=================================== ============== ======================================= ====== ===== =====
structure                           clocks         scheme                                  setup  hold  skew
=================================== ============== ======================================= ====== ===== =====
configuration FIFO                  clk_fs, clk_q  16 entries, pointers cross directly     149.2  34.3  -27.0
commit toggles and coefficient      clk_q, clk_fs  request and acknowledge toggles, shadow 352.6  43.5  -24.1
swap                                               bank held until the acknowledge
capture start and done levels       clk_q, clk_fs, arm level and static length in, gap     386.2  27.5  24.9
                                    clk_h          and done levels back
capture words                       clk_fs, clk_h  word held two clk_fs cycles, announced  414.6  20.9  16.1
                                                   by a toggle
unit start and done levels          clk_q, clk_h   start levels and static settings in,    880.5  18.6  25.3
                                                   done levels and held results back
sums read-out                       clk_q, clk_h   four-phase request and acknowledge      868.1  27.7  -21.7
response stream                     clk_q, rsp_clk packets against the forwarded clock,    651.1  66.4  (port)
                                                   rsp_ready back
saturation count                    clk_fs, clk_q  counter sampled every clk_q cycle       395.0  26.3  24.9
reset crossings                     all three      rst_n at the asynchronous pins, domain  100.8  29.9  26.4
                                                   and soft resets into other domains
scan connections                    all three      scan_en and chain links, idle in func   57.3   26.6  21.7
=================================== ============== ======================================= ====== ===== =====

The saturation count is read into the SAT_COUNT register and the capture
words are the capture's data path, so both stand as structures of their
own. Two structures have logic between the registers: the FIFO's full
flag, from ``read_pointer`` into the write enable of ``entries``, and the
solver, which takes the sums straight into its multiply-add (``sum_re``
into ``u_fma.p``). An endpoint reached by a data crossing and by a reset
crossing counts in both structures, because each row is the endpoint's
worst path from one launch clock.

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
Liberty for each corner, SPEF for each corner, the final netlist, the
constraints for each mode and the list of inter-clock endpoints.
