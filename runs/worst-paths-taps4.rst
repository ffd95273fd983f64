Worst paths of adair_dpd_taps4
==============================

The derivative's layout of run taps4-clock (final DEF sha256
``fbddf49c...``) has +36.3 ps of setup slack at SS and +8.0 ps of hold
slack at FF in functional mode. The path report (``make CONFIG=adair_dpd_taps4
path-report``, the scripts of commit 3ff5aed) read it with the SPEF of its whole sign-off,
run taps4-record, and wrote 6,021 paths in four sessions, about 45 minutes
beside other runs. Every mode's worst slack equals the sign-off's to
0.000 ps, every path group's to 0.1 ps, and both kinds of clock gate equal
the sign-off's slacks at their enable pins:

.. code-block:: text

   mode   corner check path group           here   sign-off     diff
   func   SS     setup worst              36.264     36.264    0.000
   func   SS     setup divider gates     181.172    181.172    0.000
   func   SS     setup macro gates       717.725    717.725    0.000
   func   FF     hold  worst               8.027      8.027    0.000
   func   FF     hold  divider gates     194.553    194.553    0.000
   func   FF     hold  macro gates        61.878     61.878    0.000
   shift  SS     setup worst            7049.250   7049.250    0.000

Setup at SS, functional mode
----------------------------

===================== ====== ===== ==== ===== ================= =====================================================
group                 slack  depth wire skew  limit             path
===================== ====== ===== ==== ===== ================= =====================================================
clock clk_fs          +36.3  15    1%   -0.5  adder tree        u_actuator.tap_re[1][0][8] to ri_low[3][21]
clock clk_h           +100.3 31    1%   8.9    adder tree        u_correlator.g_lane[3].a_re[1] to prod_re[32]
clock clk_q           +680.3 46    2%   1.5   adder tree        u_solver.state[3] to u_fma.p[62]
crossing clk_fs>clk_h +215.6 12    2%   -25.3 logic depth       u_rstgen.soft_active[0] to u_capture.arm_h
crossing clk_fs>clk_q +114.9 14    2%   -5.3  logic depth       u_rstgen.soft_active[0] to u_control.learn_error
crossing clk_h>clk_fs +222.2 8     1%   26.8  clock skew        u_rstgen.h_hold to u_capture.arm_fs
crossing clk_h>clk_q  +594.6 9     5%   19.9  logic depth       u_rstgen.h_hold to u_solver.sum_index[2]
crossing clk_q>clk_fs +114.3 9     5%   2.6   logic depth       u_ingress.read_pointer[0] to entries[3][6]
crossing clk_q>clk_h  +455.0 12    8%   -12.8 logic depth       u_rstgen.q_hold to u_aligner.ywin2[33]
input smp\_           +54.1  9     2%   -     input budget      smp_data[13] to u_ingress.in_data[13]
input fb\_            +78.0  4     34%  -     input budget      fb_data[15] to u_capture.fb_q[15]
input scan\_          +69.1  15    20%  -     input budget      scan_en to u_capture.pack_y[16]/SE
output dac\_          +94.2  7     19%  -     output budget     u_actuator.dac_valid to dac_valid
output rsp\_          +620.5 17    2%   -     output budget     u_control.word_pointer[1] to rsp_data[18]
gate enable divider   +181.2 2     0%   254.3 clock gate enable u_clkgen.phase[0] to u_gate_q ENA
gate enable macro     +717.7 5     10%  70.0  clock gate enable u_capture.x_ce[13] to g_xbank[13] ENA
===================== ====== ===== ==== ===== ================= =====================================================

The clk_fs path is the actuator's adder tree again, as in the product
(+40.0 ps there), now with a twelfth product in the sum. The clk_h and clk_q
groups of the timer's own grouping read +88.2 and +73.2 ps, both on scan_en
input paths. The divider gates' enables come from the phase counter, whose
clock arrives 254.3 ps after the gates' own, and the macro gates' from the
capture unit's bank enables.

Hold at FF, functional mode
---------------------------

===================== ====== ===== ==== ===== ========================== ====================================================
group                 slack  depth wire skew  limit                      path
===================== ====== ===== ==== ===== ========================== ====================================================
clock clk_fs          +9.2   0     0%   -0.7  no logic between registers u_actuator.ii_low[10][7] to pair_re[5][10]/SI
clock clk_h           +8.0   1     17%  -2.6  short path                 u_capture.y_wdata[20] to g_ybank[0] wd_in[20]
clock clk_q           +9.8   0     0%   -1.4  no logic between registers u_control.peak_min[15] to peak_min[3]/SI
crossing clk_fs>clk_q +20.8  2     1%   2.1   short path                 u_actuator.sat_count[29] to u_control.sat_sample[29]
crossing clk_fs>clk_h +24.7  4     1%   -15.5 clock skew                 u_capture.pack_word[6] to word_h[6]
input smp\_           +25.5  6     11%  -     input hold budget          smp_data[29] to u_ingress.in_opcode[5]
gate enable divider   +194.6 2     0%   151.9 clock gate enable          u_clkgen.phase[1] to u_gate_q ENA
gate enable macro     +61.9  1     11%  21.3  clock gate enable          u_capture.y_ce[11] to g_ybank[11] ENA
===================== ====== ===== ==== ===== ========================== ====================================================

The worst hold is a feedback bank's write data at its macro pin. The shift
mode's rows
equal the functional ones at FF to within 1.2 ps, and its 50 generated
gate clocks (``scan_gate_*``) have no register path of their own. The
report's limit classes have one weakness, as in the product's record: the
timer's is_macro reads 0 on the fakeram instances, so a path from or to a
macro is classed by its depth.
