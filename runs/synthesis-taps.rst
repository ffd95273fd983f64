First synthesis and the choice of TAPS
======================================

The first synthesis of the whole RTL (commit 777f7fb's sources, synthesis
at the slow corner with LVT flops and LVT or SLVT logic, registers kept for
the sign-off's register matching) counted the cells below. The plan budgets
85,000 placed cells, and the layout adds about 3,000 to 5,000 clock,
scan-enable, hold and repair buffers to the synthesized count.

============== ============ ============ ========
unit           TAPS = 4     TAPS = 3     plan (4)
============== ============ ============ ========
dpd_actuator   45,458       35,480       37,000
dpd_correlator 18,437       14,698       18,500
dpd_aligner    14,606       14,284       13,000
dpd_solver     9,903        8,897        14,000
dpd_ingress    2,801        2,459        2,000
dpd_capture    2,736        2,733        5,000
dpd_control    2,077        2,052        3,000
dpd_coef_bank  1,125        859          1,000
dpd_rstgen     120          116          100
top, clkgen    27           29           50
total          97,290       81,607       95,000
============== ============ ============ ========

The actuator is 23% over its plan at TAPS = 4. Its multipliers keep the
four-multiplier complex form, and every pipeline register has a synchronous
reset. TAPS = 4 would place about 101,000 cells, and TAPS = 3 about 85,000,
so the block is built at TAPS = 3, with every function kept: 9
coefficients, 54 products a sample in 18 clk_h cycles, 6 two-port macros and
40 SRAM macros in all (42 at TAPS = 4). The requirements' count of 42
macros is stated for TAPS = 4 and is not met at TAPS = 3.

Measured placed count
---------------------

The estimate of about 85,000 placed cells at TAPS = 3 was short by 13,000.
The signed-off layout (commit 06236db, run signoff-full2) places 97,916
cells. ``scripts/cell_origin.py`` sorts them by origin from the frozen
synthesis netlist and the final DEF:

    python3 scripts/cell_origin.py --synth build/adair_dpd/1_synth.v --def build/adair_dpd/6_final.def

================================== ========= =========================================
cells                              count     against the estimate
================================== ========= =========================================
synthesized (frozen netlist)       83,446    +1,839 over the first synthesis, from the
                                             RTL's timing fixes after it
kept in the layout                 80,726
hold buffers                       4,904     not in the estimate
setup repair, rebuffering          8,311     estimate had 3,000 to 5,000 for all
setup repair, gate remapping       2,539     buffers together
clock trees, scan-enable tree,     1,436
port, tie and slew buffers
placed                             97,916    +12,916 over the estimate
================================== ========= =========================================

Most of the difference is repair. The fakeram inputs need about 50 ps of
hold at every corner, which takes nearly 5,000 delay buffers, and reaching
the clk_fs period after placement took 8,311 rebuffering cells and 2,539
remapped gates (in place of 2,720 synthesized ones). The estimate had
counted only the clock and scan-enable trees and a few thousand repair
buffers. At the same ratio of 1.17, TAPS = 4 would place about 115,000
cells, so TAPS = 3 stays the nearest setting. The specification's section
Size gives the corrected plan.

First synthesis of the derivative adair_dpd_taps4
-------------------------------------------------

The derivative is the same RTL with ``ADAIR_DPD_TAPS`` defined as 4
(``designs/adair_dpd_taps4.json``). Its first synthesis (commit 47a67f6's
flow, ``make CONFIG=adair_dpd_taps4 synth``, the product's synthesis
settings) and the product's rebuild at the same commit gave the counts
below, sorted by the top-level instance in each cell's flat name. The
SRAM macros are counted in their units. The plan's column is the first
synthesis of the complete RTL at TAPS = 4 above.

============== ============ ============ ============ =======================
unit           TAPS = 4     plan (4)     TAPS = 3     TAPS = 4 over TAPS = 3
============== ============ ============ ============ =======================
u_actuator     45,428       45,458       35,481       +9,947 (one tap of
                                                      products and its sum)
u_correlator   18,691       18,437       14,725       +3,966 (30 more products
                                                      a sample)
u_aligner      14,507       14,606       14,459       +48
u_solver       9,903        9,903        8,993        +910 (12 unknowns)
u_ingress      2,792        2,801        2,807        -15
u_capture      2,765        2,736        2,905        -140
u_control      2,253        2,077        2,241        +12
u_coef_bank    1,097        1,125        850          +247 (12 coefficients)
u_rstgen       118          120          118          0
top, clkgen    28           27           30           -2
total          97,582       97,290       82,609       +14,973
============== ============ ============ ============ =======================

The derivative is 292 cells (0.3%) over the plan, most of it in the
correlator (+254) and the control unit (+176); the RTL has changed
since the plan's synthesis at commit 777f7fb, and the difference was not
traced further. The product's rebuild equals release 1.1's
synthesized netlist (sha256 ``d8449003...``). At the product's ratio of
1.17 from synthesis to placement, the derivative would place about
114,000 cells.
