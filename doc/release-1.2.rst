Adair-DPD release 1.2
=====================

Release 1.2 is commit 185a8f5. It adds the derivative ``adair_dpd_taps4``,
the same design at TAPS = 4, as a second sign-off configuration beside the
product ``adair_dpd`` at TAPS = 3. The product is not reopened: its
synthesized netlist, final DEF, GDS and final netlist are those of release
1.1 byte for byte, and its ports, registers and locked testbench are
unchanged. A chip uses one of the two blocks, since both are module
``adair_dpd``.

The derivative
--------------

================================ ===================== =====================
item                             adair_dpd             adair_dpd_taps4
================================ ===================== =====================
memory taps                      3                     4
complex coefficients             9                     12
products a sample                54                    90
clk_h cycles a sample            18                    23
correlation lanes                3                     4
SRAM macros                      40                    42
macro clock gates                46                    50
actuator latency                 15 clk_fs cycles      15 clk_fs cycles
outline                          357.48 x 178.74 um    369.90 x 184.95 um
placed standard cells            99,000                116,710
power, workload at TT            160.2 mW              171.4 mW
================================ ===================== =====================

The specification's section on the derivative gives its size, outline,
floorplan, clock plan and power, and the interface document every value
that depends on TAPS (the ID reads 0x44500104, the coefficient addresses,
status).

Changes
-------

- RTL. The top's TAPS parameter takes the define ``ADAIR_DPD_TAPS``, 3
  where it is not defined; ``designs/adair_dpd_taps4.json`` defines it as 4.
  Nothing else in the RTL changed: its TAPS-dependent logic already stood
  in named generate blocks, and at TAPS = 4 the actuator's longer sum fits
  its existing stages, so its latency stays exactly 15 cycles.
- Constraints. The shift constraints count the macro clock gates against
  the macros' clock pins (46 or 50) in place of a fixed 46.
- Sign-off. ``signoff/adair_dpd_taps4.toml`` includes the locked limits of
  the derivative and lists eight planted faults of the project's own checks
  on the derivative's layout. ``tb/pending`` holds the derivative's open
  items; nothing of the product's is pending.
- Layout flow. Every stage script is shared; ``flow/adair_dpd_taps4/``
  holds the derivative's settings and its clock level budget. Off in the
  product's settings, the tree stage may let a macro gate climb its own
  feed, share a net with more gates and be hung on its best candidate nets
  in turn, each timed, with up to three buffers before a gate on an early
  net; the routed ECO pads early macro pins and lifts late gates on the
  extracted layout; and the route stage may build the grid again with a
  smaller grid halo round the register files before routing (run records
  "Clock trees of adair_dpd_taps4" and "Derivative IR drop: the register
  files' grid halo").
- Make. Every target takes ``CONFIG=`` (``adair_dpd`` by default); a
  derivative's layout is in ``build/CONFIG/``, its checks and hand-off
  views in folders of their own, each view file carrying its name.
- Own checks and records. A clock level report (``make clock-levels``)
  measures each tree level against the derivative's budget. The worst-path
  record has groups for the clock gates' enable paths, and for the product
  now shows the release 1.1 layout. The hand-off read-back checks each
  view's outline and TAPS.
- CI builds both layouts side by side through detailed routing, then runs
  each configuration's checks in turn (side by side beside a whole
  sign-off, they ran the machine out of memory).

Sign-off
--------

From a clean checkout of commit 185a8f5 for each configuration, ``make
release`` and ``make CONFIG=adair_dpd_taps4 release`` ran side by side (run
release-1.2, run record "Release 1.2 run"):

- ``adair_dpd``: **SIGNOFF PASS** adair_dpd: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels. Nothing pending, 12 of 12 planted
  faults caught, goals 6 of 6. The synthesized netlist, final DEF, GDS and
  final netlist are release 1.1's byte for byte (sha256 ``d8449003...``,
  ``9dbf3dd9...``, ``87659776...``, ``b04480ee...``), and every figure is
  release 1.1's: setup +40.0 ps, hold +9.2 ps, 160.19 mW. Its own checks
  and records passed, and its hand-off views read back.
- ``adair_dpd_taps4``: **SIGNOFF FAIL adair_dpd_taps4 (not signed off)**:
  26 passed; failed: bench, coverage, mutants, gatesim. These four are the
  open rows of ``tb/pending`` (see below), which the release bars count as
  failed; every other check passed, with 8 of 8 planted faults caught and
  goals 4 of 4. The derivative is not signed off.

================================ ================== ================================ ===============
target                           specification      adair_dpd_taps4                  status
================================ ================== ================================ ===============
setup at SS, hold at SS and FF   >= 0               +44.8 ps, +9.4 ps (FF)           met
skew within each domain          <= 60 ps           34.6 ps (SS)                     met
insertion delay, clk_fs          <= 380 ps          348.1 ps (SS)                    met
insertion delay, clk_h and clk_q <= 450 ps          391.6 and 351.4 ps (SS)          met
crossing arrival difference      <= 60 ps           35.4 ps (SS)                     met
latency, throughput              15 cycles, 1,000   15, 1,000                        met
correlation                      <= 23 clk_h cycles 23                               met
power on the workload at TT      <= 180 mW          171.39 mW                        met
static IR drop                   <= 3%              0.61%                            met
utilization, outline             61%, 2:1           60.8% placed, 369.90 x 184.95 um met
placed cells, SRAM macros        about 115,000; 42  116,710; 42                      met
SLVT share, M7 reservation       <= 35%; a third    22.8%; 33.5%                     met
DRC, LVS, equivalence            clean              pass                             met
four-state reset, scan shift     pass, eight chains pass, 8 chains                   met
testbench, gate-level simulation every run passes   8 of 10; 16 of 20                failed, pending
coverage, mutants                90%, 85%, 70%      not measured                     failed, pending
hand-off views                   read back          pass                             met
================================ ================== ================================ ===============

Own checks on the derivative's release layout, run in its release checkout
after ``make release`` stopped at the sign-off: four-state reset, scan
shift (8 chains, 9 passed), utilization, SLVT share, M7 reservation,
floorplan, clock report, crossing report (10,093 endpoints) and power split
passed; the worst-path record is run record "Worst paths of
adair_dpd_taps4". The clock level report missed 14 of its 36 budget rows.

Open items and known weaknesses
-------------------------------

- The locked testbench checks the ID reset value and the exact learning
  results against constants of TAPS = 3. At TAPS = 4 the ID reads
  0x44500104, the interface document's value, and exact learning gives 12
  coefficients and the TAPS = 4 gain, which ``python3 tb/exact_learning.py
  --taps 4`` reproduces exactly; the bench reads them as 1 and 18
  mismatches. Those two runs, their netlist runs, and coverage and mutants,
  which need every run to pass, are open in ``tb/pending`` under the
  derivative's name, so its sign-off reads OPEN, not PASS. Coverage and
  mutants were not measured on the derivative's RTL.
- The derivative's clock trees meet every limit through an ECO that pads
  early macro clock pins on the extracted layout, because the tree stage's
  estimate of a macro pin erred by up to 43 ps. The level report misses 14
  of the level budget's 36 rows while every limit is met: the budget's
  split between levels is not the one built.
- The derivative's grid is rebuilt before routing, because the placer's
  routing estimate reads the grid and a change at the floorplan moved every
  cell and broke the trees closed on the first placement. A later change to
  the derivative's floorplan or netlist may need its clock settings again.
- The derivative's sign-off configuration at commit 185a8f5 plants eight
  of the product's twelve faults; the floorplan faults that move or turn a
  macro or a gate, and the hand-off view fault, named the product's
  coordinates and file names. After the release, commit eadca24 added
  those four with the derivative's coordinates and view names, and the
  faults check alone on the release layout caught 12 of 12 (run
  taps4-faults-2, run record "Planted faults in the project's own checks").
- Release 1.1's weaknesses hold for both: typical-only SRAM views with
  estimated power, one RC set for every corner, equivalence in function
  only, scan capture without constraints or patterns, and the path report's
  classing of SRAM paths by depth.
