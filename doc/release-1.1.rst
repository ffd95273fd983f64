Adair-DPD release 1.1
=====================

Release 1.1 of ``adair_dpd`` is commit 444148d. It gates the clock of every
SRAM macro, which takes the block from 243.9 mW to 160.2 mW on the bench's
workload at TT, under the new goal of 180 mW, with every other target of
release 1.0.1 held. The ports, the host interface and every register seen
by the host are unchanged, and so is the locked testbench.

Changes
-------

In release 1.0 the kit's SRAM views charged internal power on every edge of
a macro's clock pin, busy or not, and the 32 capture banks, of which the
workload uses two, drew 68 mW that way. Release 1.1 changes:

- RTL. Each SRAM wrapper holds a clock gate (the kit's ICG) before each
  clock pin of its macro, 46 gates on 40 macros. A single-port macro's gate
  takes the macro's chip enable, and each port of a two-port macro has a
  gate with that port's enable, so a macro sees the edge of every access
  and no other. The test enable is ``scan_mode``. The capture, correlation
  engine and solver take ``scan_mode`` for it.
- Constraints. In shift, every macro gate output gets a copy of the parent
  shift clock, found by query and sourced at the gate's own clock pin, and
  the divider gates' copies are now sourced at their clock pins too, so the
  tree above each gate counts in the latency.
- Layout flow. The gates take the place of the macro leaf buffers of
  release 1.0, resized to ICGx4, and stand at the channel mouths. After the
  trees each gate is moved to the feed that centres its macro pin among the
  registers of its clock, and a divided tree that comes out earlier than the
  clk_fs tree gets root buffers after its divider gate (three each in this
  layout). The specification's sections Clocks, Power and Physical plan and
  the flow document describe this.
- Own checks. The clock report judges each macro pin against every register
  of its domain, lists each gate with its delay and the clock-pin slew, and
  gives a budget for each level. The floorplan check, on the final layout,
  holds the macro gates out of the channels and halos, and a planted fault
  moves a gate into a channel. The power split lists the share of edges that
  each gate passed and compares with release 1.0. A further bench of the
  top, ``tests/bench/adair_dpd_gates_tb.sv``, checks every macro clock pin
  against its enable, the idle aligner and the domain resets in scan mode.
- The hand-off wrapper takes the shift copies' new sources, and three
  planted faults find their place by pattern.

No gate was put on the registers of the aligner, the correlation engine or
the solver. Their registers draw 3.5 mW and their share of the trees about
1.8 mW, and they are busy for about a fifth of the workload, so gates would
save at most about 4 mW. The clk_h skew between registers and macro pins,
58.1 ps of 60 ps at SS, leaves no room for the coarse balancing of a gated
branch with 1,300 to 1,600 clock pins.

Sign-off
--------

From a clean checkout of commit 444148d, ``make release`` built every stage
from synthesis to GDS, built the hand-off views and read them back, ran the
whole sign-off with the release bars and then the project's own checks.
The run is recorded as release-1.1 (run record "Release 1.1 run"). Its
layout is byte for byte that of run signoff-record-1.1, which wrote the
record that the release compares with.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 780 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending. Setup is +40.0 ps (func, SS), hold +9.2 ps (FF), the
power 160.2 mW against the goal of 180 mW, and the static IR drop 0.58%.
At the release bars, which count the locked bench alone, control mutants
90 and 97 survive (18 of 20).

Power
-----

================================= ========= ========= ==========
part, mW                          1.0       1.1       change
================================= ========= ========= ==========
macro estimates (fixed)           111.00    111.00    0
macro Liberty power               94.62     11.64     -82.98
registers                         15.45     15.41     -0.04
clock trees                       6.95      6.27      -0.68
logic                             15.82     15.88     +0.06
total, one instance               243.85    160.19    -83.66
total, four instances             975.42    640.77    -334.65
================================= ========= ========= ==========

On the workload the gates of the two capture banks in use pass 30.3% and
31.7% of the clk_h edges, and those of the other 30 banks none or almost
none. The correlation engine's gates pass 21% and the solver's 3% of their
parent's edges (run record "Power
split of run signoff-record-1.1"). What is left is mostly the sign-off's
fixed macro estimates (111.0 mW, 69%), then the standard cells (37.6 mW, of
which the actuator takes 21.1 mW) and the macros' leakage (5.2 mW).

Clock trees
-----------

Measured by the clock report on the release layout, extracted, with the
macro clock pins among the sinks of their domain (ps):

=============================================== ======== ======== ========
item                                            SS       FF       limit
=============================================== ======== ======== ========
clk_fs insertion                                374.8             380
clk_h insertion, macro pins included            416.1             450
clk_q insertion, macro pins included            351.1             450
clk_h skew, registers                           29.2     29.6     60
clk_h skew, register and macro pin pairs        58.1     43.6     60
clk_q skew, register and macro pin pairs        44.1     33.8     60
crossing arrival difference                     30.0     28.3     60
macro gate delay, clock pin to macro pin        64 to 82          90
clock-pin slew, worst (a north bank's pin)      104.5             320
=============================================== ======== ======== ========

Each level has a budget: a register pin within the insertion limit, a
gate's clock pin no later than the earliest register of its clock, a gate
at most 90 ps to its macro, and a macro pin within 60 ps of every register
of its domain. The clock gates record gives the seven runs that set the
flow, and the budget table of the report.

Open items and known weaknesses
-------------------------------

- The clk_h skew between registers and macro pins is 58.1 ps of 60 ps at
  SS, and the clk_fs insertion 374.8 ps of 380 ps. The feed of each gate is
  chosen on the tree stage's estimate, corrected by 30 ps measured once on
  this layout (clock gates record). A later layout may need that figure
  again.
- The sign-off's mutant draw on the final RTL holds no gate enable stuck
  open, so no such mutant was proved equal in function by the sign-off. In
  an earlier draw (one gate per two-port macro), the enable of
  ``g_lane[0].u_sum_im``'s gate stuck at 1 stayed a survivor, neither caught
  nor proved. By hand, the further bench caught a read gate and a write gate
  enable stuck open, and a solver gate enable stuck closed.
- Control mutant 90 (the aligner's ``start_q`` reset value) still survives
  the sign-off's check. The further bench catches it in RTL simulation, but
  the mutant check simulates a flattened copy in which the aligner's
  monitor cannot be bound. It was proved unable to change any output of the
  aligner after release 1.0 (run mutant90-proof).
- The clock-gating checks of the gates' enables are judged by the
  sign-off's slack check, which passed in both modes at every corner, but
  the worst-path record has no group for them, so their worst paths are
  not written out.
- The further bench counts for coverage and mutants but not at a release,
  where the locked bench alone binds (control mutants 90%, limit 70%).
- The SRAM views are typical-only models, so macro timing and power are
  estimates, and the sign-off's fixed macro estimates are 69% of the power.
- Release 1.0's other weaknesses hold: equivalence in function only, one RC
  set for every corner, scan capture without constraints or patterns.
- Release 1.0.1's commit still builds its own layout. Its copy of the
  locked limits predates the power goal, so its sign-off's lock check would
  now differ from the lock (not run).
