Adair-DPD integration notes
===========================

The chip places four copies of ``adair_dpd``, one per subarray. Each copy
is a hard block of 357.48 by 178.74 um with its own clock dividers, so the
top brings only clk_fs, the scan clock, the reset and the scan controls to
its north edge and wires the data ports on the other three. The block
routes on M1 to M7 and puts nothing above M7, and its supply pins are its
M7 straps.

The notes describe the layouts of release 1.3, which commit 0d32fb5 builds.
A figure is of the layout of ``adair_dpd`` (run release-1.3) unless it is
given for the derivative. The derivative ``adair_dpd_taps4`` (run
release-1.3-taps4) has a section of its own, and the clock and crossing figures of both stand
together under Clock and crossing figures.
Positions are in um from the south-west corner of the block in its own
orientation (R0).

Placement
---------

The block is a 2:1 rectangle, wide east to west. The core is inset by
2.16 um on every side, so no standard cell of the block comes closer than
that to its edge, and only the pins and the supply straps reach it. The
block needs no halo of its own for its cells and taps.

Over the block the top may use M8 and above freely. M1 to M6 belong to the
block, and on M7 the top may use only the reserved tracks described under
M7 reservation below. The LEF abstract shows those tracks free (see the
hand-off document, LEF abstract).

We suggest placing the four copies in R0 with x origins that differ by a
multiple of 19.2 um. The supply straps and the reserved M7 bands then fall
on one 19.2 um grid across all four, so the top's M8 supply straps and its
beam-weight bus can cross every copy the same way. A mirrored copy moves
its pin edges and its reserved bands (the bands are not symmetric about
the middle of the block), and has not been checked.

Pins
----

Every signal pin sits on the die edge, 0.024 by 0.084 um, on M4 on the west
and east edges and on M5 on the north and south edges. Neighbouring pins
are at least 0.096 um apart, every second track.

============================== ====== ===== ============================== =============
ports                          dir    edge  position (um)                  layer
============================== ====== ===== ============================== =============
smp_data[31:0], smp_valid,     in     west  y from 57.564 to 69.468        M4
smp_tag
rsp_data[31:0], rsp_valid      out    west  y from 50.844 to 59.004        M4
rsp_ready                      in     west  y = 54.684                     M4
rsp_clk                        out    west  y = 49.692                     M4
dac_data[31:0]                 out    east  y from 130.236 to 141.468      M4
dac_valid                      out    east  y = 60.252                     M4
fb_data[31:0]                  in     south x from 295.548 to 323.868      M5
fb_valid                       in     south x = 225.660                    M5
clk_fs                         in     north x = 218.556                    M5
scan_clk                       in     north x = 218.652                    M5
rst_n                          in     north x = 162.780                    M5
scan_mode                      in     north x = 174.396                    M5
scan_out[7:0]                  out    north x from 140.796 to 145.020      M5
scan_in[7:0]                   in     north x from 138.876 to 139.548      M5
scan_en                        in     north x = 139.644                    M5
============================== ====== ===== ============================== =============

The smp and rsp pins are interleaved on the west edge. Note that
``dac_valid`` and ``fb_valid`` stand apart from their data buses.

Port budgets
~~~~~~~~~~~~

The block was closed against the budgets below, in ps. An input budget is
the share of the cycle that the top may take before the pin, and an output
budget the share that it may take after the pin. Both count from the clock
edge at the mean arrival of the block's registers, except the rsp ports,
which count from the rsp_clk pin. Every minimum budget is 0 ps: an input
may change at the edge it is timed against but not before, and an output
holds its value until that edge. Each input is
assumed driven by a BUFx4_ASAP7_75t_L and each output loaded with 10 fF.

============================== =========== ============== ==================
ports                          clock       func           shift
============================== =========== ============== ==================
smp_data, smp_valid, smp_tag   clk_fs      305 in         2,000 in
fb_data, fb_valid              clk_fs      271 in         2,000 in
dac_data, dac_valid            clk_fs      339 out        2,000 out
rsp_ready                      rsp_clk     1,360 in       2,000 in
rsp_data, rsp_valid            rsp_clk     1,360 out      2,000 out
scan_in, scan_en               clk_fs      203.45 in      2,000 in (scan_in)
scan_out                       clk_fs      203.45 out     2,000 out
rst_n                          none        asynchronous   not timed
scan_mode                      none        static 0       static 1
============================== =========== ============== ==================

In shift the budgets count from scan_clk, and the rsp ports from the copy
of scan_clk that leaves on rsp_clk. The scan port budgets in the functional
mode are 30% of the clk_fs period. ``scan_en`` must be held at 0 in the
functional mode and at 1 in shift. ``rst_n`` is asynchronous, and the top
times no arc at it. Inside the block it is bounded by one clk_fs period
from the pin to the synchronizer and to the registers that it clears at
once, which sign-off judges, and the hand-off SDC and the views leave it
untimed (see Reset).

The timing views carry the block's own clock insertion in their arcs, so
the top's timer sees the real pin-to-pin timing. The insertion and skew
are given under Clock and crossing figures.

Timing views
~~~~~~~~~~~~

The views already hold the 5% derates of the block's constraints, late and
early, and the extra setup uncertainty of clk_h and clk_q on the inputs
that those clocks capture. The top applies no derate to the block's arcs
and only its own uncertainty of clk_fs. It defines rsp_clk on the block's
rsp_clk pin as clk_fs with edges {1 2 9}, because the views relate the
response stream to clk_fs, and adds the multicycle paths of
``adair_dpd.func.views.sdc`` (in ``build/handoff/``, from
``constraints/``) with the names of its own clocks:

.. code-block:: tcl

   set_multicycle_path -setup -start 4 -from [get_clocks clk_fs] -to [get_clocks rsp_clk]
   set_multicycle_path -hold -start 3 -from [get_clocks clk_fs] -to [get_clocks rsp_clk]
   set_multicycle_path -setup -end 4 -from [get_clocks rsp_clk] -to [get_clocks clk_fs]
   set_multicycle_path -hold -end 3 -from [get_clocks rsp_clk] -to [get_clocks clk_fs]

Inside the block both ends of these paths are clk_q registers, which hold
each word for a whole clk_q period, so four clk_fs cycles for setup and
three for hold are what the flat timing of the block gives them. The
read-back of the views uses exactly these lines. In shift, rsp_clk carries
scan_clk undivided and needs no multicycle path.

The views read at most 4.7 ps better than the flat block at any port, and
up to 36.3 ps worse at the response ports, where the flat check takes back
the derate on the clock tree that launch and capture share (hand-off
document, Timing views).

Clocks
------

========= ============ ========== ================================================
clock     period (ps)  pin        source
========= ============ ========== ================================================
clk_fs    678.168      clk_fs     the chip's sample PLL (1474.56 MHz)
clk_h     1356.337     none       clock gate in the block, clk_fs divided by 2
clk_q     2712.674     none       clock gate in the block, clk_fs divided by 4
rsp_clk   2712.674     rsp_clk    clk_q, forwarded beside the response stream
scan_clk  10000        scan_clk   the tester, in shift only (100 MHz)
========= ============ ========== ================================================

A clock mux at the root of the block selects clk_fs, or scan_clk while
``scan_mode`` is 1. The clk_fs tree and the two clock gates that make clk_h
and clk_q all hang on that root, so the three trees start one cell after
it. The top therefore drives one clock pin per mode and builds no divided
clock of its own.

rsp_clk is an output. It is taken from a leaf of the clk_q tree through two
buffers to the pin, so it rises with the registers that launch
``rsp_data`` and ``rsp_valid``. The receiver samples ``rsp_data`` and
``rsp_valid`` on the rising edge of rsp_clk and drives ``rsp_ready`` from
that edge. The rsp wires and rsp_clk should be routed together to the
receiver, because the budgets of 1,360 ps (half the period) count from the
rsp_clk pin. After ``rst_n`` is asserted, rsp_clk stops low until the
dividers restart (see Reset for its last edge), and in shift it carries
scan_clk.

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
worst slack from any clock, followed by the two pins. Every row falls in
one of these ten structures:

=================================== ============== =======================================
structure                           clocks         scheme
=================================== ============== =======================================
configuration FIFO                  clk_fs, clk_q  16 entries, pointers cross directly
commit toggles and coefficient      clk_q, clk_fs  request and acknowledge toggles, shadow
swap                                               bank held until the acknowledge
capture start and done levels       clk_q, clk_fs, arm level and static length in, gap
                                    clk_h          and done levels back
capture words                       clk_fs, clk_h  word held two clk_fs cycles, announced
                                                   by a toggle
unit start and done levels          clk_q, clk_h   start levels and static settings in,
                                                   done levels and held results back
sums read-out                       clk_q, clk_h   four-phase request and acknowledge
response stream                     clk_q, rsp_clk packets against the forwarded clock,
                                                   rsp_ready back
saturation count                    clk_fs, clk_q  counter sampled every clk_q cycle
reset crossings                     all three      rst_n at the asynchronous pins, domain
                                                   and soft resets into other domains
scan connections                    all three      scan_en and chain links, idle in func
=================================== ============== =======================================

The saturation count is read into the SAT_COUNT register and the capture
words are the capture's data path, so both stand as structures of their
own. Two structures have logic between the registers: the FIFO's full
flag, from ``read_pointer`` into the write enable of ``entries``, and the
solver, which takes the sums straight into its multiply-add (``sum_re``
into ``u_fma.p``). An endpoint reached by a data crossing and by a reset
crossing counts in both structures, because each row is the endpoint's
worst path from one launch clock.

Clock and crossing figures
--------------------------

The clock and crossing reports of the release 1.3 layouts read as below,
those of ``adair_dpd`` in run release-1.3 and those of ``adair_dpd_taps4``
in run release-1.3-taps4. Insertion is from the clk_fs pin to the latest register
or macro clock pin of the domain, and skew counts each macro pin against
every register of its domain. Figures are in ps at SS, with the FF figure
beside them where it was recorded. The crossing setup slack is the lowest
at SS and the hold slack the lowest at FF.

============================================ ====================== ======================
item                                         adair_dpd              adair_dpd_taps4
============================================ ====================== ======================
clk_fs insertion                             332.5 (FF 194.1)       366.9 (FF 217.7)
clk_h insertion                              378.6 (FF 220.4)       401.6 (FF 239.6)
clk_q insertion                              341.0 (FF 198.4)       369.5 (FF 215.9)
skew within a domain, worst                  55.1 (clk_h; FF 40.9)  43.6 (clk_h; FF 40.7)
clk_h skew, registers alone                  26.5 (FF 24.1)
crossing arrival difference, worst           30.3 (FF 19.1)         26.3 (FF 16.0)
inter-clock endpoints, in ten structures     9,198                  10,154
crossing setup slack, worst                  +76.6                  +66.9
crossing hold slack, worst                   +13.7                  +24.5
crossing skew, largest in size               30.3                   26.3
============================================ ====================== ======================

Reset
-----

``rst_n`` is asynchronous and active low. Its minimum low time is 2 ns.
Asserting it clears ``dac_valid`` and ``rsp_valid`` at once and sets the
divided domains' reset registers. ``dac_data`` is a synchronous register,
so it can take one more value on the first clk_fs edge after ``rst_n`` is
asserted and is 0 from the second. rsp_clk stops low from that first
edge, which can still raise it once, with ``rsp_valid`` at 0. Most
registers of the block have a synchronous reset, so clk_fs must be running
when ``rst_n`` is released.

The top needs no recovery or removal check at ``rst_n``, and the views have
no arc there. The release passes the two-stage synchronizer, and the
registers that ``rst_n`` clears or sets at once hold their reset value
through it: ``dac_valid`` because ``rst_fs`` holds its input at 0 for at
least 4 more clk_fs cycles, ``rsp_valid`` and the divided domains' reset
registers because clk_h and clk_q stay stopped until the synchronizer
releases. Any release time is therefore safe, and the release sequence
below starts from the first clk_fs edge that sees ``rst_n`` high.

The release goes through a two-stage synchronizer on clk_fs. The dividers
then restart, and every domain is held in reset until the fourth edge of
its own clock. Counted in clk_fs edges, edge 1 being the first that sees
``rst_n`` high:

====== ===================================================================
edge   what happens
====== ===================================================================
2      the synchronizer releases, and the phase counter starts on edge 3
4      first clk_h edge
6      clk_fs domain out of reset, first clk_q and rsp_clk edge
10     clk_h domain out of reset (fourth clk_h edge)
18     clk_q domain out of reset (fourth clk_q edge), about 12.2 ns after the release
====== ===================================================================

The first rsp_clk edge 6 cycles after the release is what the bench's
workload run printed in run signoff-full2. The other edges follow from the
sequence and were not measured. While a domain is in reset its ports take
no transfer, so the top should send samples only after edge 6, and
configuration packets only after edge 18.

Soft resets of one domain are requested in-band (see the interface
document, Configuration packets) and need nothing from the top. A soft
reset holds the clk_fs domain for 32 clk_fs cycles, and clk_h and clk_q for
the 16 and 8 cycles of their own clocks that start in that span. While
``scan_mode`` is 1, ``rst_n`` has no effect.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They hold all
10,196 scan flops, every register but the ten that ``rst_n`` clears or sets
at once. The flops are chained by place within each clock domain, so a
chain crosses domains only where one domain ends.

=============== ======== =================================================
chains          flops    ``scan_out`` after the chain is full
=============== ======== =================================================
0, 2, 4, 6      1,274    the bit shifted in 1,274 cycles earlier
1, 3, 5, 7      1,275    the inverse of the bit shifted in 1,275 cycles
                         earlier
=============== ======== =================================================

The scan flop has only an inverted output, so each flop inverts the bit
and a chain of odd length returns it inverted. To shift, the top holds
``scan_mode`` = 1 and ``scan_en`` = 1 and runs scan_clk at up to 100 MHz.
The root mux then passes scan_clk to all three trees, both clock gates are
held open and the phase counter holds its state.

The shift test of run release-1.3 shifted a pattern through all eight
chains of the final netlist and found every bit where this table puts it.
Only shift is constrained and tested. A capture mode has no constraints,
and no test patterns were made.

Power
-----

One instance draws 159.9 mW on the bench's workload run, 639.5 mW for
four (release 1.0: 243.9 and 975.4 mW). The figures are for the functional
mode at the typical corner (TT, 0.70 V, 25 C) with the TT extraction of the
final layout, and the activity of the workload run, in which a sample
enters every clk_fs cycle and the block learns twice (captures of 256 and
512 samples) over 83.5 us. Glitch power is not counted, and no other corner
or workload was run. The figures are those of the sign-off of run
release-1.3, split by ``make power-split`` in the same run.

Every SRAM macro clock pin has a clock gate that passes an edge only when
the macro or port is accessed, so an idle macro draws its leakage alone.
Macro power is still mostly the specification's estimate. The sign-off adds
3 mW for each 256x64 bank, 2 mW for each 64x64 two-port macro and 1.5 mW
for each 128x64 (111.0 mW in all) to what the kit's SRAM views give
(11.6 mW, of which 5.2 mW is leakage), so the 40 macros come to 122.6 mW,
77% of the block. The SRAM views are typical-only models of no real memory,
so the macro share is an estimate either way. A radio that learns more
often, or with captures longer than 512 samples, clocks more banks and
draws more.

A clock tree row holds the buffers, clock gates, the root mux and the
divider of that clock. A register or macro behind a clock gate is counted
on the divided clock.

=========== ========== ========= ====== ============ ============
domain      tree cells registers macros mW, one      mW, four
=========== ========== ========= ====== ============ ============
clk_fs      234        4,793     0      15.64        62.55
clk_h       241        3,270     38     124.18       496.73
clk_q       126        2,141     2      4.77         19.09
scan_clk    1          0         0      0.00         0.00
other logic                             15.28        61.13
total       602        10,204    40     159.88       639.51
=========== ========== ========= ====== ============ ============

============================ ========= ====== ========== ==========
unit                         registers macros mW, one    mW, four
============================ ========= ====== ========== ==========
u_capture                    671       32     102.91     411.65
u_actuator                   3,689     0      20.85      83.40
u_correlator                 1,573     6      20.15      80.58
clock tree buffers           0         0      6.40       25.58
u_solver                     1,290     2      4.02       16.09
u_aligner                    1,337     0      3.33       13.32
u_ingress                    777       0      1.72       6.89
u_control                    617       0      0.29       1.18
u_coef_bank                  221       0      0.10       0.41
u_rstgen                     29        0      0.06       0.23
u_clkgen                     0         0      0.04       0.17
no unit (unloaded buffers)   0         0      0.00       0.00
total                        10,204    40     159.88     639.51
============================ ========= ====== ========== ==========

A cell without a unit prefix, such as a repair or hold buffer, is counted
in the unit whose cells it drives. The clock tree buffers are a row of
their own, and a macro's clock gates count in the macro's unit.

============ ========== ========== ======
category     mW, one    mW, four   share
============ ========== ========== ======
clock tree   6.48       25.93      4.1%
registers    15.48      61.91      9.7%
logic        15.28      61.13      9.6%
macros       122.64     490.54     76.7%
total        159.88     639.51     100%
============ ========== ========== ======

``make power-split`` repeats the split on the power folder of a later
whole sign-off.

Power grid
----------

The supply pins are the block's M7 straps, 0.544 um wide, from y = 2.151 to
176.589 um. There are 18 VDD straps centred at x = 14.16 + 19.2k um (k = 0
to 17) and 19 VSS straps at x = 4.56 + 19.2k um (k = 0 to 18). Below them
the block has its own M5 and M6 straps and M1 and M2 rails, and the
register files have a denser M5 grid of their own.

The block's static IR drop was judged with the supply held on every M7
strap over its whole length, at the power above. It came to 4.09 mV (0.58%)
on VDD and 3.66 mV (0.52%) on VSS (run release-1.3; release 1.0: 1.20% and
1.06%). The specification allows 3% per rail for the whole path, and the
sign-off judged the block alone against that same 3%, so the top's own drop
from its supply to the block's M7 straps must stay under 2.42% (16.9 mV) on
VDD and 2.48% (17.3 mV) on VSS. Each instance draws 228 mA at 0.70 V on
the workload, 914 mA for four. The top should connect every strap, with
vias spread along it, because the block's figure assumes them all fed.

M7 reservation
--------------

A third of the M7 tracks over the block are kept for the top's beam-weight
bus. The block holds 18 routing blockages over its full height, from
x = 6.336 + 19.2k to 12.96 + 19.2k um (k = 0 to 17), each between a VSS
strap and the VDD strap east of it. They cover 1,872 of the 5,586 M7 tracks
over the block (33.5%), and no wire or via of the block touches them (run
release-1.3). Outside these bands the top puts nothing on M7 over the
block. Its supply reaches the block's M7 straps through vias from M8.

Spacing between instances
-------------------------

Every edge has pins, so the copies cannot abut. The gap between two copies
has to carry the top's wires to the pins that face it and to the pins of
the neighbour. As an estimate from the pin counts (not from a routed top),
two copies side by side put the 33 east pins of one and the 69 west pins
of the other into the same gap. Turned onto M5 at one wire every second
track, 102 wires take about 9.8 um, so we suggest a gap of at least 10 um
plus whatever the top's own buffers need there. The north edge has 21 pins
and the south edge 33, so copies stacked north to south need less.

Estimates and limits
--------------------

These figures rest on estimates or on views that are not final:

* The three SRAM masters (fakeram_256x64, fakeregfile_64x64,
  fakeram7_128x64) have a single typical timing view, which the sign-off
  uses at the slow and fast corners with 10% derates. Paths into and out
  of the macros are estimates at SS and FF.
* Macro power is the specification's estimate added to the same typical
  views, as described under Power. The IR drop was computed at that power.
* The macros have no layout. They are empty cells in the stream, so DRC
  and LVS treat them as black boxes, and the real memories must be merged
  and checked before tape-out.
* The extraction rules have one model, so the SPEF of the three corners
  is one extraction and corners differ only in their cell libraries.
* The spacing between instances is derived from pin counts and was not
  routed.

The derivative adair_dpd_taps4
------------------------------

The derivative ``adair_dpd_taps4`` is the same design at TAPS = 4 (the
specification's section Derivative at TAPS = 4). It is module ``adair_dpd``
too, with the same ports, clocks, modes, resets, constraints and register
map, so a chip uses one of the two blocks, never both. Its registers
differ only in the values that depend on TAPS (the interface document's
section Values that depend on TAPS), among them the ID, which reads
0x44500104.

============================== ===================== =====================
item                           adair_dpd             adair_dpd_taps4
============================== ===================== =====================
outline                        357.48 x 178.74 um    369.90 x 184.95 um
area                           63,896 um2            68,413 um2
SRAM macros                    40                    42
placed standard cells          97,565                115,450
power, workload at TT, one     159.9 mW              170.6 mW
power, four instances          639.5 mW              682.6 mW
views                          ``build/handoff/``    ``build/handoff/adair_dpd_taps4/``
============================== ===================== =====================

The derivative's figures are those of its release sign-off on its release
1.3 layout (run release-1.3-taps4, SIGNOFF PASS with the release bars).
Its static IR drop is 0.61% on each rail, judged as for the product. Its pins are on the same edges and layers, in the same order, but their
positions follow the larger outline (``dac_data`` on the east edge from
y = 135.036 to 142.620 um, ``fb_data`` on the south edge from x = 277.980
to 341.820 um, for example), so they are taken from its own LEF. Each of
its view files carries the configuration's name (``adair_dpd_taps4.lef``,
``adair_dpd_taps4_func_slow.lib`` and so on), and the read-back checks that
every view has its outline and TAPS.

Views
-----

``make handoff`` writes into ``build/handoff/``: the GDS, the LEF abstract,
the final netlist, SPEF for each corner, constraints and Liberty for each
mode (func and shift) and corner, and the list of inter-clock endpoints. It
then reads each of them back. The timing views are written one mode and
corner to a session, from the hand-off constraints without the driving
cell, with the derates of the constraints merged into the arcs. A view
that reads better than the flat block at any port by more than 1% of the
period of the port's clock fails the read-back. How each view is made and
checked is in the hand-off document (Adair-DPD hand-off views).
