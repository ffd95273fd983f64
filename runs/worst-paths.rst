Worst paths of the release 1.1 layout
=====================================

The release 1.1 layout (commit 444148d, run release-1.1, whose final DEF,
GDS and netlist are those of run signoff-record-1.1 byte for byte) has
+40.0 ps of setup slack at SS and +9.2 ps of hold slack at FF, both in
functional mode (+40.045 ps and +9.160 ps in the path report, the same as
in the sign-off). This record lists the worst path of each clock, each clock
pair, each port interface and each kind of clock gate enable behind those
two figures, and what limits each one. It replaces the record of release
1.0's layout (commit 06236db, run signoff-full2, +33.6 ps and +9.0 ps). The
product's release 1.2 layout (commit 185a8f5, run release-1.2) is this layout
byte for byte; the path report of that run wrote 5,181 paths, and its worst
slack of each mode, path group and kind of clock gate equalled the
sign-off's and the figures here (+40.045 ps, +9.160 ps; gate enables
+128.593 and +845.506 ps setup, +212.639 and +83.570 ps hold).

The SPEF and the timing reports came from a partial sign-off run of the
same layout, in which the parasitics and slack checks both passed. The path
report, with the scripts of commit 3ff5aed that add the groups "gate enable
divider" and "gate enable macro", was then run on that run's outputs::

    signoff run signoff/adair_dpd.toml -j 4 --only parasitics,slack
    make path-report SIGNOFF_OUT=<its output folder>

The report opens one timing session per mode and corner on
build/adair_dpd/6_final.def (sha256 starting 9dbf3dd9), with the sign-off's
SPEF of that corner, the committed SDC of the mode and propagated clocks,
and takes setup at SS and hold at FF. The func and shift sessions of a
corner ran side by side, on 2 threads each. The logs carry no times, but by
the times of the files it wrote the report took about 33 minutes. Each func
session took about 3 minutes and the shift sessions 18 minutes (SS) and 15
minutes (FF), because the shift constraints have a generated clock at each
of the 46 macro gates. The memory of a session was not recorded this time.

The data path runs from the launch clock pin (or the input port) to the
endpoint. Depth counts the cells on it, the launching register left out.
Wire is the share of the data path delay spent between a driver and its
loads. Skew is the launch minus the capture clock arrival, each the middle
of its early and late arrival, so a negative skew means a later capture
clock. For a gate enable the capture clock is the one at the gate's CLK pin.

Agreement with the sign-off
---------------------------

The worst slack of each mode is the sign-off's to 0.001 ps:

===== ====== ===== ============= ============= ==========
mode  corner check path report   sign-off      difference
===== ====== ===== ============= ============= ==========
func  SS     setup +40.045 ps    +40.045 ps    0.000 ps
func  FF     hold  +9.160 ps     +9.160 ps     0.000 ps
shift SS     setup +7,042.657 ps +7,042.657 ps 0.000 ps
shift FF     hold  +9.160 ps     +9.160 ps     0.000 ps
===== ====== ===== ============= ============= ==========

The worst slack of every path group is the one in the sign-off's timing
reports to their 0.1 ps, and in shift mode that includes the 46 groups of
the macro gate clocks. In func mode the sign-off's clk_h and clk_q groups
read +75.8 ps and +62.9 ps, below the clock rows further down, because a
group holds every path that its clock captures. Both are scan_en input
paths (to u_correlator.tap_line[2][7]/SE and u_solver.vec_re[139]/SE).

This needs one change to the Liberty. The clock gate's arc from CLK to
GCLK carries a condition on its enables, and once case analysis holds the
test enable, the timer drops that arc. The clocks generated at the gate
outputs then start at the gate with no source latency. In shift mode these
are scan_clk_h and scan_clk_q at the two divider gates and, on this layout,
one ``scan_gate_*`` clock at each of the 46 macro gates. The report reads
copies of the sequential Liberty, made in its output folder, in which the
open gate's arc has no condition. The closed gate's arc keeps its own. On
release 1.0's layout the kit's own files gave -31.7 ps of hold from
u_coef_bank.coef_shadow[186] to u_actuator.shadow_fs[186] in shift mode,
where the sign-off read +43.5 ps. That comparison was not repeated on this
layout, but every shift group, the 46 macro gate clocks included, agrees
with the sign-off here.

Setup at SS
-----------

Functional mode, slack in ps:

===================== ====== ===== ==== ===== ================= =========================================================
group                 slack  depth wire skew  limit             path
===================== ====== ===== ==== ===== ================= =========================================================
clock clk_fs          +40.0  13    0%   -0.7  adder tree        u_actuator.ir_high[4][8] to pair_im[2][29]
clock clk_h           +128.5 26    1%   4.8   adder tree        u_correlator.g_lane[0].a_re[1] to prod_re[21]
clock clk_q           +621.8 56    1%   -4.6  adder tree        u_solver.state[4] to u_fma.p[37]
crossing clk_fs>clk_h +196.4 9     1%   8.3   logic depth       u_rstgen.soft_active[0] to u_capture.arm_h
crossing clk_fs>clk_q +89.3  12    11%  21.6  clock skew        u_rstgen.soft_active[0] to u_coef_bank.coef_shadow[22]
crossing clk_h>clk_fs +213.7 13    1%   -10.7 logic depth       u_rstgen.h_hold to u_capture.arm_fs
crossing clk_h>clk_q  +571.0 11    15%  25.6  clock skew        u_capture.x_wdata[59] to u_control.sat_sample[29]/SI
crossing clk_q>clk_fs +118.0 12    3%   -22.6 logic depth       u_ingress.read_pointer[1] to entries[10][32]
crossing clk_q>clk_h  +518.4 15    5%   -15.4 logic depth       u_rstgen.q_hold to u_aligner.y_addr[11]
input smp\_           +68.0  9     2%   -     input budget      smp_data[31] to u_ingress.in_opcode[1]
input fb\_            +77.8  3     30%  -     input budget      fb_data[23] to u_capture.fb_q[23]
input rsp\_           +944.2 5     4%   -     input budget      rsp_ready to u_control.word_pointer[2]
input scan\_          +62.9  8     20%  -     input budget      scan_en to u_solver.vec_re[139]/SE
input rst_n           +555.3 5     16%  -     reset bound       rst_n to u_rstgen.u_sync.stages[1]/SETN
output dac\_          +91.0  7     19%  -     output budget     u_actuator.dac_valid to dac_valid
output rsp\_          +613.9 17    4%   -     output budget     u_control.word_pointer[0] to rsp_data[2]
output scan\_         +175.0 3     19%  -     output budget     u_actuator.tap_im[0][1][1] to scan_out[0]
gate enable divider   +128.6 2     0%   284.1 clock gate enable u_clkgen.phase[0] to u_gate_q.u_icg/ENA
gate enable macro     +845.5 4     11%  44.5  clock gate enable u_capture.x_ce[14] to g_xbank[14].u_bank.u_gate.u_icg/ENA
===================== ====== ===== ==== ===== ================= =========================================================

Shift mode, slack in ps:

============================== ======== ===== ==== ===== ================= ======================================================
group                          slack    depth wire skew  limit             path
============================== ======== ===== ==== ===== ================= ======================================================
clock scan_clk                 +9,082.3 13    0%   -0.7  adder tree        u_actuator.ir_high[4][8] to pair_im[2][29]
clock scan_clk_h               +8,513.1 26    1%   4.8   adder tree        u_correlator.g_lane[0].a_re[1] to prod_re[21]
clock scan_clk_q               +7,690.5 56    1%   -4.6  adder tree        u_solver.state[4] to u_fma.p[37]
crossing scan_clk>scan_clk_h   +9,302.5 4     18%  0.8   logic depth       u_capture.pack_x[63] to y_select[2]/SI
crossing scan_clk>scan_clk_q   +9,316.9 5     2%   24.9  clock skew        u_ingress.entries[6][16] to u_control.cmd_data[16]
crossing scan_clk_h>scan_clk_q +8,996.1 11    15%  25.6  clock skew        u_capture.x_wdata[59] to u_control.sat_sample[29]/SI
crossing scan_clk_q>scan_clk   +9,160.2 12    3%   -22.6 logic depth       u_ingress.read_pointer[1] to entries[10][32]
crossing scan_clk_q>scan_clk_h +9,440.4 5     1%   -18.3 logic depth       u_control.capture_length[12] to u_aligner.length_q[12]
input smp\_                    +7,411.3 9     2%   -     input budget      smp_data[31] to u_ingress.in_opcode[1]
input fb\_                     +7,387.2 3     30%  -     input budget      fb_data[23] to u_capture.fb_q[23]
input rsp\_                    +7,372.9 5     4%   -     input budget      rsp_ready to u_control.word_pointer[2]
input scan\_                   +7,409.9 3     23%  -     input budget      scan_in[2] to u_actuator.ir_low[6][19]/SI
output dac\_                   +7,472.3 7     19%  -     output budget     u_actuator.dac_valid to dac_valid
output rsp\_                   +7,042.7 17    4%   -     output budget     u_control.word_pointer[0] to rsp_data[2]
output scan\_                  +7,420.7 3     19%  -     output budget     u_actuator.tap_im[0][1][1] to scan_out[0]
gate enable divider            +9,170.8 2     0%   284.1 clock gate enable u_clkgen.phase[0] to u_gate_q.u_icg/ENA
gate enable macro              +9,001.2 10    3%   104.0 clock gate enable u_solver.state[0] to u_factor_re.u_gate.u_icg/ENA
============================== ======== ===== ==== ===== ================= ======================================================

rsp_clk has no register path of its own. It times only the response ports,
which appear as rsp\_ above, and no pair of rsp_clk with another clock has
a register at both ends. In shift mode every setup slack is at least
+7,042.7 ps (rsp_data[2] against scan_rsp_clk), the register paths are the
functional ones timed at 10 ns, scan_clk_h has no path into scan_clk, and
rst_n has no bound.

The report also lists a clock row for each of the 46 ``scan_gate_*`` clocks,
and every one reads "no register path", because each clocks only its own
macro. The macro paths show instead as crossings into those clocks (46,
worst +8,487.4 ps from u_solver.state[3] to u_solver.u_factor_re.u_macro pin
addr_in[6], 17 cells) and out of them (40, since the clocks of the six write
gates of the correlator's two-port macros have no path out, worst +8,531.1
ps from the rdata_out[1] pin of u_correlator.g_lane[1].u_sum_re.u_macro to
wr_re[62], 28 cells).

The three clocks are each limited by arithmetic. The clk_fs path is still
stage 9 of the actuator, where eight partial products of two taps are summed
into pair_im, here into bit 29 of pair 2. It crosses four full adders of the
carry-save tree (two of them through both outputs), an inverter, an AND and
a majority gate, and then a carry chain of six gates to bit 29. Seven of the
13 cells are SLVT and six are LVT, nearly all of drive strength 1. Wire is
0.4% of its 586 ps (2.5 ps), the two registers stand about 19 um apart, and
the capture clock arrives 0.7 ps after the launch clock. The clk_h path is
the complex multiply of correlator lane 0, from the operand register a_re[1]
into prod_re[21] (26 cells, 14 of them adder cells, in 1,139 ps of a 1,356
ps period). The clk_q path ends in the product of the solver's multiply-add
and starts at its state register (56 cells in 1,976 ps of a 2,713 ps
period). Of the ports, the scan enable is again the tightest in functional
mode. Its input delay is 30% of the clk_fs period (203.5 ps), and its buffer
tree to the SE pins of the solver spends 20% of the path on wire.

Hold at FF
----------

Functional mode, slack in ps:

===================== ====== ===== ==== ===== ========================== =========================================================
group                 slack  depth wire skew  limit                      path
===================== ====== ===== ==== ===== ========================== =========================================================
clock clk_fs          +9.2   0     0%   -1.2  no logic between registers u_actuator.ri_low[8][14] to ir_low[8][10]/SI
clock clk_h           +9.4   0     0%   -0.7  no logic between registers u_correlator.sum_im[12] to sum_im[19]/SI
clock clk_q           +9.2   0     0%   -2.2  no logic between registers u_solver.vec_re[50] to vec_re[264]/SI
crossing clk_fs>clk_h +9.6   1     0%   7.4   short path                 u_capture.pack_word[1] to word_h[1]
crossing clk_fs>clk_q +16.5  1     0%   14.1  short path                 u_actuator.sat_count[3] to u_control.sat_sample[3]
crossing clk_h>clk_fs +52.4  7     1%   -11.4 clock skew                 u_rstgen.h_hold to u_capture.pack_last
crossing clk_h>clk_q  +22.5  1     5%   8.9   short path                 u_correlator.cycles[21] to u_control.corr_cycles_seen[21]
crossing clk_q>clk_fs +42.8  5     7%   -17.4 clock skew                 u_rstgen.q_hold to u_actuator.commit_ack_tgl
crossing clk_q>clk_h  +31.3  3     2%   -8.2  short path                 u_control.peak_min[2] to u_aligner.pmin_q[2]
input smp\_           +17.3  6     6%   -     input hold budget          smp_data[29] to u_ingress.in_opcode[5]
input fb\_            +34.3  4     22%  -     input hold budget          fb_data[1] to u_capture.fb_q[1]
input rsp\_           +99.4  3     9%   -     input hold budget          rsp_ready to u_control.word_pointer[0]
input scan\_          +15.7  3     21%  -     input hold budget          scan_in[6] to u_correlator.g_lane[0].b_re[8]/SI
output dac\_          +53.4  2     3%   -     output hold budget         u_actuator.dac_data[23] to dac_data[23]
output rsp\_          +87.2  11    4%   -     output hold budget         u_control.packets[0][44] to rsp_data[12]
output scan\_         +98.4  3     35%  -     output hold budget         u_solver.u_rsqrt.remainder[13] to scan_out[7]
gate enable divider   +212.6 2     0%   174.5 clock gate enable          u_clkgen.phase[1] to u_gate_q.u_icg/ENA
gate enable macro     +83.6  1     12%  19.7  clock gate enable          u_capture.y_ce[1] to g_ybank[1].u_bank.u_gate.u_icg/ENA
===================== ====== ===== ==== ===== ========================== =========================================================

Shift mode, slack in ps:

============================== ====== ===== ==== ===== ========================== =========================================================
group                          slack  depth wire skew  limit                      path
============================== ====== ===== ==== ===== ========================== =========================================================
clock scan_clk                 +9.2   0     0%   -1.2  no logic between registers u_actuator.ri_low[8][14] to ir_low[8][10]/SI
clock scan_clk_h               +9.4   0     0%   -0.7  no logic between registers u_correlator.sum_im[12] to sum_im[19]/SI
clock scan_clk_q               +9.2   0     0%   -2.2  no logic between registers u_solver.vec_re[50] to vec_re[264]/SI
crossing scan_clk>scan_clk_h   +9.6   1     0%   7.4   short path                 u_capture.pack_word[1] to word_h[1]
crossing scan_clk>scan_clk_q   +16.5  1     0%   14.1  short path                 u_actuator.sat_count[3] to u_control.sat_sample[3]
crossing scan_clk_h>scan_clk_q +22.5  1     5%   8.9   short path                 u_correlator.cycles[21] to u_control.corr_cycles_seen[21]
crossing scan_clk_q>scan_clk   +61.8  8     2%   -15.0 clock skew                 u_ingress.read_pointer[4] to cfg_overflow
crossing scan_clk_q>scan_clk_h +31.3  3     2%   -8.2  short path                 u_control.peak_min[2] to u_aligner.pmin_q[2]
input smp\_                    +16.3  6     6%   -     input hold budget          smp_data[29] to u_ingress.in_opcode[5]
input fb\_                     +33.3  4     22%  -     input hold budget          fb_data[1] to u_capture.fb_q[1]
input rsp\_                    +99.4  3     9%   -     input hold budget          rsp_ready to u_control.word_pointer[0]
input scan\_                   +14.7  3     21%  -     input hold budget          scan_in[6] to u_correlator.g_lane[0].b_re[8]/SI
output dac\_                   +53.4  2     3%   -     output hold budget         u_actuator.dac_data[23] to dac_data[23]
output rsp\_                   +87.2  11    4%   -     output hold budget         u_control.packets[0][44] to rsp_data[12]
output scan\_                  +98.4  3     35%  -     output hold budget         u_solver.u_rsqrt.remainder[13] to scan_out[7]
gate enable divider            +212.6 2     0%   174.5 clock gate enable          u_clkgen.phase[1] to u_gate_q.u_icg/ENA
gate enable macro              +83.6  1     12%  19.7  clock gate enable          u_capture.y_ce[1] to g_ybank[1].u_bank.u_gate.u_icg/ENA
============================== ====== ===== ==== ===== ========================== =========================================================

rst_n has no hold check. Shift mode has the same register paths with the
same slacks, except that scan_clk_h has no path into scan_clk and the worst
path from scan_clk_q into scan_clk is +61.8 ps (against +42.8 ps from
u_rstgen.q_hold in func). The smp\_, fb\_ and scan\_ input rows are 1.0 ps
lower, since there those inputs count from scan_clk, and the rsp\_ input,
the outputs and the gate rows are the same. Of the 46 ``scan_gate_*``
clocks, every clock row again reads "no register path". The crossings into
them are the macros' input hold checks, worst +13.8 ps from
u_capture.y_wdata[0] to the wd_in[0] pin of
u_capture.g_ybank[2].u_bank.u_macro (one cell, 32% wire), and the crossings
out of them have +156.6 ps or more.

The worst hold paths of all three clocks are scan hops, where one flop's
output drives the next flop's SI pin with nothing between. For the clk_fs
hop the two flops stand about 2 um apart, so the data path is the launching
flop's 29.7 ps from clock to output and 0.1 ps of wire. Against it stand the
hold time of 6.2 ps, the 8 ps of hold uncertainty and 6.4 ps of skew. The
early launch clock arrives at 202.3 ps and the late capture clock at
234.6 ps, and reconvergence pessimism removal gives back 25.9 ps of the
difference. The mean arrivals at the two flops differ by 1.2 ps, so about
5.2 ps of the 6.4 ps is the derate on the part of the two clock paths that
they do not share. The register-to-register crossings now come as close as
+9.6 ps (u_capture.pack_word[1] to word_h[1], one cell from clk_fs into
clk_h), and the ports have 15.7 ps or more in func mode and 14.7 ps or more
in shift mode, with their minimum delays of zero.

Clock gate enables
------------------

The two divider gates (u_clkgen.u_gate_h and u_gate_q) take their enables
from the phase counter u_clkgen.phase, through two cells. Their setup slack
of +128.6 ps is small for a 163 ps path because the gates' CLK pins sit on
the root mux output ahead of the clk_fs tree, so the phase register's clock
arrives 284.1 ps after the gate's own. The same lead gives the hold check
+212.6 ps. The 46 macro gates take theirs from the capture unit's x_ce and
y_ce (one flop per bank), the correlation engine's sum_rd and sum_wr and the
solver's state. In func mode the capture banks are the worst, +845.5 ps from
x_ce[14] through four cells in clk_h, and the solver's gates have about
+1.9 ns in clk_q. In shift mode every clock is 10 ns, so the solver's path
from state[0] through ten cells to the u_factor_re gate becomes the worst at
+9,001.2 ps. The worst hold in both modes is y_ce[1] to its bank's gate, one
cell and +83.6 ps.

The sign-off times these enables as ordinary setup and hold checks at each
gate's ENA pin (its timing/MODE/CORNER/sta.tsv), and the timer files them
under the capture clock's path group, so neither side has a gated clock
group. The report finds the enables by pin instead, and compares its worst
row of each kind with the sign-off's worst slack at the same pins. The
record's gate rows agree with them to 0.000 ps::

    func   SS     setup divider gates     128.593    128.593    0.000
    func   SS     setup macro gates       845.506    845.506    0.000
    func   FF     hold  divider gates     212.639    212.639    0.000
    func   FF     hold  macro gates        83.570     83.570    0.000
    shift  SS     setup divider gates    9170.825   9170.825    0.000
    shift  SS     setup macro gates      9001.168   9001.168    0.000
    shift  FF     hold  divider gates     212.639    212.639    0.000
    shift  FF     hold  macro gates        83.570     83.570    0.000

What we would try next
----------------------

On the worst setup path, useful skew on the pair registers buys less than
it would have on release 1.0's layout. In the sign-off's endpoint slacks at
SS, the worst clk_fs path that does not end at a pair register has
+45.9 ps (u_actuator.square_q_mid[9] to m2_digits[7], stage 3), and the
worst out of a pair register has +67.6 ps (pair_im[3][2] to round_im[22]).
A capture clock later by about 6 ps on the pair registers would lift the
worst clk_fs path to the stage 3 figure and no further. The six LVT cells on
the path are the cheaper step, because SLVT keeps their footprint at the
cost of some leakage, and the wire has nothing to give back. If that is not
enough, adding the high and low products of each part in stage 8 takes one
carry-save level off this path, but that is an RTL change.

On the worst hold path we would raise the hold margin of the routed ECO
from 2 ps to 12 ps. The flow repairs hold with a 10 ps margin after the
clock tree and after routing, but the ECO uses 2 ps, and the sign-off's
extraction leaves 9.2 ps. In the sign-off's func timing at FF, 321
endpoints have less than 12 ps of hold. Of these, 313 are SI pins and 8 are
D pins of the clk_fs to clk_h crossing registers u_capture.word_h and
word_y_h, and none has less than +469.3 ps of setup at SS (word_h[5]/D), so
a buffer there costs only area and cannot make a setup path critical.

What was not checked
--------------------

The report takes setup at SS and hold at FF only. Setup at TT and FF and
hold at SS and TT, which the partial sign-off also timed (hold at SS is
+20.7 ps in func and +16.8 ps in shift), are not read. The limit column
comes from rules on the path's own figures, in this order for setup: a
reset bound, a port, a clock gate enable, an SRAM at either end, a wire
share of 40% or more, three or more adder cells and a skew over 20 ps. For
hold the order is a port, a clock gate enable, a capture clock more than
10 ps late and no logic between the registers. The timer's is_macro property
reads 0 on the fakeram instances, so no path is classed "SRAM read" or
"SRAM input setup", and a path from a macro output is classed like a
register path by its adders, skew or depth instead. The sentences above on
the worst clk_fs setup and hold paths were checked against the sign-off's
full path reports of those two paths. Pulse width, recovery (apart from the
rst_n bound) and removal are not listed.

The report fails where it cannot read a corner. The two cases below were
seen with release 1.0's layout and were not repeated for this record.
Without FF.spef beside SS.spef it stopped before any session with exit
status 1::

    FAIL: no parasitics for the corner: .../onecorner/FF.spef

Given SPEF files cut off at 60 MB, both sessions stopped with exit status 2
and the report with exit status 1::

    FAIL: paths_func_slow did not finish (exit 2), see .../paths_func_slow.log
      [ERROR STA-1670] .../badspef/SS.spef line 2038146, syntax error
      FAIL: cannot read .../badspef/SS.spef: STA-1670
    path report: FAIL
