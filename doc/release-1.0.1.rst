Adair-DPD release 1.0.1
=======================

Release 1.0.1 of ``adair_dpd`` is commit 592dacd. It hands off the layout
of release 1.0 unchanged, with timing views that no longer read better than
the block. The RTL, the constraints of the block and the layout flow are
those of release 1.0, and the final DEF, GDS and netlist keep their sha256.

Changes
-------

The model writer of the layout tool derates the setup and hold arcs as the
constraints say, but it leaves the 5% out of the clock-to-output arcs, the
forwarded clock's arc and the clock insertion, and it leaves the clock
uncertainty out of every arc. The views of release 1.0 therefore read up to
60 ps better than the flat block at the response ports, and up to 40 ps at
the scan inputs, whose chains start on clk_h and clk_q registers with a
larger uncertainty than clk_fs. Release 1.0 did not flag the data outputs,
because its read-back counted their budgets from the middle of the
reference pin's early and late clock arrivals, which made up for the
missing derate. The changes:

- ``scripts/handoff/merge_views.py`` scales the clock-to-output,
  forwarded-clock and clock-insertion arcs of each view by 1.05 in the late
  groups and 0.95 in the early ones. In func, it raises the setup arcs into
  clk_h and clk_q registers by those clocks' larger setup uncertainty (20.6
  and 61.0 ps over clk_fs), from models written for their captures alone
  with the other clock trees stopped.
- The hand-off SDC declares ``rst_n`` asynchronous with a false path, so the
  views carry no arc there. The block's bound of one clk_fs period stays in
  the block's own constraints and is judged by sign-off.
- The response stream's multicycle paths for a top that uses the views are
  a hand-off file, ``adair_dpd.func.views.sdc``, which the read-back uses as
  it stands.
- The read-back compares every port of every view with the flat block,
  counting output budgets as the flat check does, and fails where a view
  reads better by more than 1% of the period of the port's clock. The
  sign-off's faults check plants a view without the derate on one arc, and
  the read-back rejects it.
- ``make signoff`` builds the hand-off views before the sign-off run, whose
  faults check reads them, so ``make release`` is now that target with the
  release bars.

The integration notes changed in the ports' budget table (``rst_n``), the
new section Timing views and the section Reset.

Sign-off
--------

From a clean checkout of commit 592dacd, ``make release`` built every stage
from synthesis to GDS, built the hand-off views and read them back, ran the
whole sign-off with the release bars and then the project's own checks.
The run is recorded as release-1.0.1 (run record "Release 1.0.1 run").

.. code-block:: text

   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending. The faults check caught all eleven planted faults,
with the new optimistic view among them, and the record check found the 18
main figures within 2% of run signoff-full2's. Every sign-off figure equals
that of release 1.0 (setup +33.6 ps, hold +9.0 ps, IR drop 1.20%, power
243.9 mW), and so do the own checks' reports. The read-back passed: no port
of any of the six views reads better than the flat block by more than its
bar, the largest gain being 6.2 ps at a hold check of ``fb_data[2]``. The
whole run took 5,105 s.

Hand-off files
--------------

The files of release 1.0, and ``adair_dpd.func.views.sdc``. Every Liberty
view is new. The hand-off SDC files differ from release 1.0 only in their
reset section, and their worst slacks are the same.

Known weaknesses
----------------

- The views read up to 6.2 ps better than the flat block at the hold
  checks of ``fb_data[2]`` and ``fb_valid``, under the bar of 6.8 ps, for
  a reason not found. They read 14 to 41 ps worse at the response ports,
  because the flat check takes back the derate on the clock tree that the
  clk_q launch and the rsp_clk capture share.
- The views' pulse-width and minimum-period arcs of the clock pins are the
  writer's. Only port slacks were compared with the block.
- Eight buffers (``_1327_`` to ``_1334_``) with their input tied low and no
  load stay in the released layout, with no function.
- The weaknesses of release 1.0 other than its timing views still hold
  (release note of release 1.0): typical-only SRAM timing and estimated
  macro power, one RC set, equivalence in function only, scan capture
  unconstrained, power at one corner and workload, and a hold margin of
  9.0 ps at FF.
