IR drop over the two-port macros
================================

Run signoff-full1 failed one electrical target of its own layout:

    FAIL  ir   fail drop/VDD: 3.1637 % (at most 3), 22.1 mV at
               u_correlator.g_lane[1].u_sum_im.u_macro (174.56, 89.328)

The average drop on VDD was 1.23 mV, so the worst was local. The check's
current file (``ir/VDD.current.csv``) shows why. Exactly one core VDD M5
strap crosses that register file (8.36 um wide, x from 170.38 to 178.74 um,
strap at 175.45 um), so the macro's 8.7 mA (6.1 mW at the run's activity)
all went through that strap's 18 vias down to the macro's M4 supply bars
(0.5 to 0.68 mA each), through its two vias up to M6 (1.4 to 1.5 mA each),
and along M6 from the M7 straps at 167.8 and 187.0 um. Each piece is a few
millivolts with the kit's resistances, and together they make the 22 mV.

Commit 16a720a gives the register files a macro grid of their own, M5
straps at a 1.8 um pitch joined to M4 and M6, so four VDD straps cross each
macro, and halves the pitch of the core M6 straps to 2.7 um. An estimate
with macro currents alone went from 27.6 mV to 16.4 mV with the macro grid
alone and to 8.6 mV with both changes. The layout rebuilt with both was
judged by the sign-off command's power and IR checks:

    signoff run signoff/adair_dpd.toml -D layout=build/ir_try1 --only power,ir -j 4

======== ======================= ======================
net      signoff-full1 (89ffc89) ir_try1 (16a720a grid)
======== ======================= ======================
VDD      22.1 mV, 3.16%          8.38 mV, 1.20%
VSS      17.0 mV, 2.42%          7.44 mV, 1.06%
power    243.7 mW                243.9 mW
======== ======================= ======================

The denser M6 takes routing tracks: the flow's reading of the routed clk_fs
setup slack went from +40.1 ps to +23.9 ps, with hold at +9.3 ps, no router
violation, and the M7 blockages unchanged at 33.5% of the tracks.
