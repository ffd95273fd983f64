Power split of adair_dpd_taps4 against the product
==================================================

The derivative's release layout (commit 185a8f5, run release-1.2, final
DEF sha256 ``1081a67d...``, that of run taps4-record-2) gave 171.4 mW for
one instance on the workload at TT, 685.6 mW for four, against the goal of
180 mW. ``make CONFIG=adair_dpd_taps4 power-split``, run in the release
checkout after its sign-off, split that sign-off's power folder, and every
split adds up to the sign-off's 171.388 mW within 0.1%. The product's column
is release 1.1's split (run record "Power split of run
signoff-record-1.1"), on the same workload; the product's release 1.2
layout is release 1.1's byte for byte and its split again added up to
160.191 mW. An earlier split of run taps4-record's layout (before the
grid change of run taps4-grid) read 171.325 mW.

===================== ============ ================ ========
split                 adair_dpd    adair_dpd_taps4  change
===================== ============ ================ ========
unit u_capture        103.05       102.75           -0.30
unit u_correlator     20.20        27.25            +7.05
unit u_actuator       21.09        24.49            +3.40
unit clock trees      6.18         7.36             +1.18
unit u_solver         4.01         4.27             +0.26
unit u_aligner        3.43         2.99             -0.44
unit the rest         2.24         2.28             +0.04
domain clk_fs         15.38        17.97            +2.59
domain clk_h          124.18       130.81           +6.63
domain clk_q          4.76         5.04             +0.28
domain rest (logic)   15.88        17.57            +1.69
category clock tree   6.27         7.46             +1.19
category registers    15.41        17.65            +2.24
category logic        15.88        17.57            +1.69
category macros       122.64       128.71           +6.07
macro estimates       111.00       115.00           +4.00
macro Liberty power   11.64        13.71            +2.07
total                 160.19       171.39           +11.20
goal                  180.00       180.00
margin to the goal    19.81        8.61
===================== ============ ================ ========

Most of the rise is the correlation engine's. Its eight register files
draw 24.18 mW against the product's six at 17.85 mW, 4.0 mW of it the fixed
estimates of the two new ones, and its registers and logic draw 0.7 mW
more. The actuator's fourth tap adds 3.4 mW and the larger trees 1.2 mW.
The aligner draws 0.44 mW less; the cause of that was not traced. The 32 banks are
unchanged.

Each macro gate passes its parent's edges only on the accesses of its
macro or port. The correlation engine's read and write gates pass 22.2 to
22.4% of the clk_h edges, the solver's 5.5% of clk_q, and an idle feedback bank's none, so it draws its
leakage of 0.13 mW alone. The gates themselves draw 0.069 mW in all.

No Vt or sizing recovery and no unit gate were needed, so the derivative
keeps the product's settings there.
