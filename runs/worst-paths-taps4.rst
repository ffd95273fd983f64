Worst paths of adair_dpd_taps4
==============================

The derivative's release layout (commit 185a8f5, run release-1.2, final DEF
sha256 ``1081a67d...``) has +44.8 ps of setup slack at SS and +9.4 ps of
hold slack at FF in functional mode. The path report (``make
CONFIG=adair_dpd_taps4 path-report``), run in the release checkout after
its sign-off, read it with that sign-off's SPEF and wrote 6,021 paths.
Every mode's worst slack equals the sign-off's to 0.000 ps, every path
group's to 0.1 ps, and both kinds of clock gate equal the sign-off's slacks
at their enable pins:

.. code-block:: text

   mode   corner check path group           here   sign-off     diff
   func   SS     setup worst              44.812     44.812    0.000
   func   SS     setup divider gates     182.658    182.658    0.000
   func   SS     setup macro gates       739.385    739.385    0.000
   func   FF     hold  worst               9.375      9.375    0.000
   func   FF     hold  clk_h                 9.7        9.6      0.1
   func   FF     hold  divider gates     193.048    193.048    0.000
   func   FF     hold  macro gates        63.519     63.519    0.000
   shift  SS     setup worst            7043.012   7043.012    0.000

The tables below list every functional-mode group with a register path,
copied from the report (``build/checks/adair_dpd_taps4/path_report.txt``)
with the flops' cell suffixes and Q and D pins left out of the path names.
An earlier record, of run taps4-clock's layout (+36.3 ps, +8.0 ps), is
replaced.

Setup at SS, functional mode
----------------------------

===================== ====== ===== ==== ===== ================= =======================================================
group                 slack  depth wire skew  limit             path
===================== ====== ===== ==== ===== ================= =======================================================
clock clk_fs          +44.8  14    1%   0.8   adder tree        u_actuator.tap_re[3][0][11] to rr_high[9][19]
clock clk_h           +90.8  29    2%   6.4   adder tree        u_correlator.g_lane[3].a_re[1] to g_lane[3].prod_re[32]
clock clk_q           +692.6 46    2%   -0.8  adder tree        u_solver.phase[0] to u_fma.p[62]
crossing clk_fs>clk_h +208.7 11    1%   -25.0 logic depth       u_rstgen.soft_active[0] to u_capture.arm_h
crossing clk_fs>clk_q +127.8 12    10%  -0.1  logic depth       u_rstgen.soft_active[0] to u_coef_bank.coef_shadow[279]
crossing clk_h>clk_fs +221.2 8     1%   26.5  clock skew        u_rstgen.h_hold to u_capture.arm_fs
crossing clk_h>clk_q  +605.0 9     6%   19.5  logic depth       u_rstgen.h_hold to u_solver.sum_index[2]
crossing clk_q>clk_fs +94.2  11    5%   2.1   logic depth       u_ingress.read_pointer[0] to entries[13][38]
crossing clk_q>clk_h  +480.6 14    8%   -20.9 logic depth       u_rstgen.q_hold to u_aligner.y_wdata[46]
input smp\_           +50.9  11    1%   -     input budget      smp_data[22] to u_ingress.in_data[22]
input fb\_            +76.1  4     34%  -     input budget      fb_data[15] to u_capture.fb_q[15]
input rsp\_           +911.0 6     9%   -     input budget      rsp_ready to u_control.word_pointer[3]
input scan\_          +67.2  12    25%  -     input budget      scan_en to u_solver.u_fma.p[6]/SE
input rst_n           +512.9 5     15%  -     reset bound       rst_n to u_rstgen.u_sync.stages[1]/SETN
output dac\_          +95.2  7     19%  -     output budget     u_actuator.dac_valid to dac_valid
output rsp\_          +614.3 17    3%   -     output budget     u_control.word_pointer[0] to rsp_data[12]
output scan\_         +152.2 2     12%  -     output budget     u_correlator.g_lane[1].prod_im[31] to scan_out[3]
gate enable divider   +182.7 2     0%   252.3 clock gate enable u_clkgen.phase[0] to u_gate_q ENA
gate enable macro     +739.4 5     11%  67.0  clock gate enable u_capture.x_ce[13] to g_xbank[13] ENA
===================== ====== ===== ==== ===== ================= =======================================================

The clk_fs path is the actuator's adder tree again, as in the product
(+40.0 ps there), now with a twelfth product in the sum. The worst path
into the divided clocks is an input: ``scan_en`` into the solver's
multiplier at +67.2 ps, the figure that the timer's own clk_q group
reports. The divider gates' enables come from the phase counter, whose
clock arrives 252.3 ps after the gates' own, and the macro gates' from the
capture unit's bank enables.

Hold at FF, functional mode
---------------------------

===================== ====== ===== ==== ===== ========================== =========================================================
group                 slack  depth wire skew  limit                      path
===================== ====== ===== ==== ===== ========================== =========================================================
clock clk_fs          +9.4   0     0%   -0.6  no logic between registers u_actuator.ii_low[10][7] to pair_re[5][10]/SI
clock clk_h           +9.7   0     0%   -0.3  no logic between registers u_aligner.xword[1] to xword[15]/SI
clock clk_q           +9.7   0     0%   -1.4  no logic between registers u_control.peak_min[15] to peak_min[3]/SI
crossing clk_fs>clk_h +23.1  5     2%   -14.7 clock skew                 u_capture.pack_word[10] to word_h[10]
crossing clk_fs>clk_q +20.8  2     1%   2.0   short path                 u_actuator.sat_count[29] to u_control.sat_sample[29]
crossing clk_h>clk_fs +66.6  4     4%   16.5  short path                 u_rstgen.h_hold to u_capture.pack_last
crossing clk_h>clk_q  +24.6  2     0%   15.7  short path                 u_capture.gap_h to u_control.capture_gap_seen
crossing clk_q>clk_fs +50.8  3     10%  -1.0  short path                 u_coef_bank.coef_shadow[212] to u_actuator.shadow_fs[212]
crossing clk_q>clk_h  +34.3  3     4%   -14.7 clock skew                 u_control.capture_length[3] to u_aligner.length_q[3]
input smp\_           +26.0  6     10%  -     input hold budget          smp_data[31] to u_ingress.in_opcode[1]
input fb\_            +53.6  3     55%  -     input hold budget          fb_data[5] to u_capture.fb_q[5]
input rsp\_           +110.6 3     21%  -     input hold budget          rsp_ready to u_control.word_pointer[0]
input scan\_          +31.7  2     38%  -     input hold budget          scan_in[7] to u_coef_bank.coef_shadow[26]/SI
output dac\_          +52.1  2     6%   -     output hold budget         u_actuator.dac_data[14] to dac_data[14]
output rsp\_          +83.7  10    6%   -     output hold budget         u_control.packets[0][22] to rsp_data[22]
output scan\_         +72.9  1     34%  -     output hold budget         u_control.corr_cycles_seen[5] to scan_out[7]
gate enable divider   +193.0 2     0%   150.5 clock gate enable          u_clkgen.phase[1] to u_gate_q ENA
gate enable macro     +63.5  1     12%  22.0  clock gate enable          u_capture.y_ce[11] to g_ybank[11] ENA
===================== ====== ===== ==== ===== ========================== =========================================================

The worst hold paths of all three clocks are scan hops with no logic
between the registers. The shift mode's rows equal the functional ones at
FF to within 1.3 ps, and its 50 generated gate clocks (``scan_gate_*``)
have no register path of their own. The report's limit classes have one
weakness, as in the product's record: the timer's is_macro reads 0 on the
fakeram instances, so a path from or to a macro is classed by its depth.
