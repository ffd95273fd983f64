Worst paths of run signoff-full2
================================

The layout of commit 06236db passed the whole sign-off in run signoff-full2
with +33.6 ps of setup slack at SS and +9.0 ps of hold slack at FF. This
record lists the worst path of each clock, each clock pair and each port
interface behind those two figures, and what limits each one.

The paths were read by the path report. It opens one timing session per
mode and corner on the final DEF, with the sign-off's own SPEF of that
corner, the committed SDC of the mode and propagated clocks, and takes setup
at SS and hold at FF::

    make path-report SIGNOFF_OUT=<outputs of the whole sign-off>

The four sessions took 5 minutes, two at a time on 4 threads each, and a
session held about 2.2 GB once the layout was read. The data path runs from
the launch clock pin (or the input port) to the endpoint. Depth counts the
cells on it, the launching register left out. Wire is the share of the data path delay spent between a driver
and its loads. Skew is the launch minus the capture clock arrival, each the
middle of its early and late arrival, so a negative skew means a later
capture clock.

Agreement with the sign-off
---------------------------

The worst slack of each mode is the sign-off's to 0.001 ps, and the worst
slack of every path group is the one in the sign-off's timing reports to
their 0.1 ps.

====== ====== ===== ============== ============= ===============
mode   corner check path report    sign-off      difference
====== ====== ===== ============== ============= ===============
func   SS     setup +33.566 ps     +33.566 ps    0.000 ps
func   FF     hold  +8.966 ps      +8.966 ps     0.000 ps
shift  SS     setup +7,079.820 ps  +7,079.820 ps 0.000 ps
shift  FF     hold  +8.966 ps      +8.966 ps     0.000 ps
====== ====== ===== ============== ============= ===============

This needed one change to the Liberty. The clock gate's arc from CLK to
GCLK carries a condition on its enables, and once case analysis holds the
test enable, the timer drops that arc. The clocks generated at the gate
outputs (scan_clk_h and scan_clk_q in shift mode) then start at the gate
with no source latency. With the kit's own files, the first run gave -31.7 ps
of hold from u_coef_bank.coef_shadow[186] to u_actuator.shadow_fs[186] in
shift mode, where the sign-off reads +43.5 ps, and 129.7 ps less setup slack
on scan_in[6]. The report now reads copies of the sequential Liberty, made in
its output folder, in which the open gate's arc has no condition. The
closed gate's arc keeps its own. With these, both paths agree with the
sign-off.

Setup at SS
-----------

Functional mode, slack in ps:

===================== ====== ===== ==== ===== ============= ==================================================
group                 slack  depth wire skew  limit         path
===================== ====== ===== ==== ===== ============= ==================================================
clock clk_fs          +33.6  18    1%   2.3   adder tree    u_actuator.ir_low[0][15] to pair_im[0][26]
clock clk_h           +97.0  29    1%   -10.0 adder tree    u_aligner.op[3] to prod[4][29]
clock clk_q           +228.5 60    2%   -3.7  adder tree    u_solver.acc_re[6] to u_fma.p[61]
crossing clk_fs>clk_h +236.1 10    1%   2.4   logic depth   u_rstgen.soft_active[0] to u_capture.toggle_h
crossing clk_fs>clk_q +100.8 13    10%  19.9  logic depth   u_rstgen.soft_active[0] to u_coef_bank.coef_shadow[63]
crossing clk_h>clk_fs +282.5 8     1%   -0.2  logic depth   u_rstgen.h_hold to u_capture.arm_fs
crossing clk_h>clk_q  +319.8 15    9%   21.7  clock skew    u_capture.x_wdata[59] to u_solver.vec_im[327]/SI
crossing clk_q>clk_fs +149.2 11    5%   -24.0 logic depth   u_ingress.read_pointer[1] to entries[11][31]
crossing clk_q>clk_h  +404.1 16    5%   -16.6 logic depth   u_rstgen.q_hold to u_aligner.m_new[26]
input smp\_           +87.9  8     4%   -     input budget  smp_data[31] to u_ingress.in_opcode[0]
input fb\_            +107.1 3     33%  -     input budget  fb_data[2] to u_capture.fb_q[2]
input rsp\_           +852.6 9     6%   -     input budget  rsp_ready to u_control.word_pointer[3]
input scan\_          +57.3  11    27%  -     input budget  scan_en to u_solver.b_im[3]/SE
input rst_n           +548.9 4     23%  -     reset bound   rst_n to u_rstgen.u_sync.stages[0]/SETN
output dac\_          +109.5 5     20%  -     output budget u_actuator.dac_valid to dac_valid
output rsp\_          +651.1 16    2%   -     output budget u_control.word_pointer[0] to rsp_data[24]
output scan\_         +148.2 5     18%  -     output budget u_actuator.coef_re[4][9] to scan_out[0]
===================== ====== ===== ==== ===== ============= ==================================================

rsp_clk has no register path of its own. It times only the response ports,
which appear as rsp\_ above, and no pair of rsp_clk with another clock has a
register at both ends. In shift mode every setup slack is at least
+7,079.8 ps (rsp_data[24] against scan_rsp_clk), and the register paths are
the functional ones timed at 10 ns.

The three clocks are each limited by arithmetic. The clk_fs path is stage 9
of the actuator, where eight partial products of two taps are summed into
pair_im. It crosses four full adders of the carry-save tree, each followed
by an inverter, and then a carry chain of ten gates to bit 26. The logic is
all SLVT and nearly all of drive strength 1. Wire is 1% of its 580 ps, the
two registers stand 27 um apart, and the clock arrives 2.3 ps later at the
launching register. The clk_h path runs from the aligner's operation
register through the operand selection and the multiplier into prod[4].
The clk_q path is the product of the solver's multiply-add (60 cells in
2,370 ps of a 2,712 ps period). Of the ports, the scan enable is the
tightest in functional mode. Its budget is 30% of the
clk_fs period, and its buffer tree to the SE pins of the solver spends 27%
of the path on wire.

Hold at FF
----------

Functional mode, slack in ps:

===================== ====== ===== ==== ===== ========================== ===============================================
group                 slack  depth wire skew  limit                      path
===================== ====== ===== ==== ===== ========================== ===============================================
clock clk_fs          +9.0   0     1%   0.0   no logic between registers u_actuator.ir_low[3][21] to pair_im[1][18]/SI
clock clk_h           +9.4   0     0%   -0.9  no logic between registers u_aligner.z_re[2] to op[3]/SI
clock clk_q           +9.3   0     0%   -0.9  no logic between registers u_control.regularization[23] to [25]/SI
crossing clk_fs>clk_h +20.9  2     0%   5.7   short path                 u_capture.pack_x[26] to word_x_h[26]
crossing clk_fs>clk_q +26.3  1     0%   20.1  short path                 u_actuator.sat_count[4] to u_control.sat_sample[4]
crossing clk_h>clk_fs +53.9  4     3%   -6.4  short path                 u_rstgen.h_hold to u_capture.gap_fs
crossing clk_h>clk_q  +18.6  1     0%   12.9  short path                 u_correlator.cycles[14] to u_control.corr_cycles_seen[14]
crossing clk_q>clk_fs +43.5  4     17%  -14.9 clock skew                 u_coef_bank.coef_shadow[186] to u_actuator.shadow_fs[186]
crossing clk_q>clk_h  +26.9  2     2%   -5.5  short path                 u_control.energy_min[21] to u_aligner.emin_q[21]
input smp\_           +12.0  5     9%   -     input hold budget          smp_data[30] to u_ingress.in_opcode[5]
input fb\_            +19.5  2     40%  -     input hold budget          fb_data[30] to u_capture.fb_q[30]
input rsp\_           +115.8 3     19%  -     input hold budget          rsp_ready to u_control.word_pointer[0]
input scan\_          +26.6  1     51%  -     input hold budget          scan_in[5] to u_correlator.g_lane[1].a_im[5]/SI
output dac\_          +55.4  2     6%   -     output hold budget         u_actuator.dac_data[7] to dac_data[7]
output rsp\_          +66.4  9     6%   -     output hold budget         u_control.packets[2][35] to rsp_data[3]
output scan\_         +72.5  1     25%  -     output hold budget         u_ingress.write_pointer_seen[3] to scan_out[7]
===================== ====== ===== ==== ===== ========================== ===============================================

rst_n has no hold check. Shift mode has the same register paths with the
same slacks, and its input rows differ by under 1 ps (smp\_ +11.1, fb\_
+18.6, scan\_ +25.7), since there the inputs count from scan_clk.

The worst hold paths of all three clocks are scan hops, where one flop's
output drives the next flop's SI pin with nothing between. For the clk_fs
hop the two flops stand about 2 um apart, so the data path is the
launching flop's 30.3 ps from clock to output and 0.2 ps of wire. Against it
stand the hold time of 6.1 ps, the 8 ps of hold uncertainty and 7.4 ps of
skew. The early launch clock arrives at 176.1 ps and the late capture clock
at 203.6 ps, and reconvergence pessimism removal gives back 20.1 ps of the
difference. The mean arrivals at the two flops differ by under 0.1 ps, so
the 7.4 ps left is the derate on the part of the two clock paths that they
do not share. The register-to-register crossings have 18.6 ps or more, and
the ports 12.0 ps or more with their minimum delays of zero.

What we would try next
----------------------

On the worst setup path we would try useful skew before touching the
arithmetic. The paths that start at pair_im[0][26] have +70.8 ps at SS, and
the worst from any pair_im register has +64.0 ps (pair_re was not read), so
a capture clock later by about 20 ps on the pair_im registers would lift the
worst clk_fs path to about +50 ps and leave the next stage over +40 ps. The
cost is hold into those registers. The design's worst hold path ends at
pair_im[1][18]/SI with +9.0 ps, so the scan hops into stage 9 would need a
hold buffer on SI first. Resizing helps less, because the path is already
SLVT and has no wire to win back, and only the x1 full adders that drive
three loads are worth upsizing. If skew is not enough, adding the high and
low products of each part in stage 8 takes one carry-save level off this
path, but that is an RTL change.

On the worst hold path we would raise the hold margin of the routed ECO
from 2 ps to 12 ps. The flow repairs hold with a 10 ps margin after the
clock tree and after routing, but the ECO uses 2 ps, and the sign-off's
extraction leaves 9.0 ps. The paths that would get buffers are scan
hops whose SI input has over 500 ps of setup slack at SS (+555.3 ps on
pair_im[1][18]/SI), so a buffer there costs only area, and it cannot move
a functional path.

What was not checked
--------------------

The report takes setup at SS and hold at FF only. Setup at TT and FF and
hold at SS and TT, which the sign-off also times (hold at SS is +27.8 ps),
are not read. The limit column comes from rules on the path's own figures,
in this order: a reset bound, a port, an SRAM at either end, a wire share
of 40% or more, a clock gate enable, three or more adder cells, and a skew
over 20 ps. The sentences above were checked against the full path reports
of the two worst paths. Pulse width, recovery (apart from the rst_n bound)
and removal are not listed.

The report fails where it cannot read a corner. Without FF.spef beside
SS.spef it stopped before any session with exit status 1::

    FAIL: no parasitics for the corner: .../onecorner/FF.spef

Given SPEF files cut off at 60 MB, both sessions stopped with exit status 2
and the report with exit status 1::

    FAIL: paths_func_slow did not finish (exit 2), see .../paths_func_slow.log
      [ERROR STA-1670] .../badspef/SS.spef line 2038146, syntax error
      FAIL: cannot read .../badspef/SS.spef: STA-1670
    path report: FAIL
