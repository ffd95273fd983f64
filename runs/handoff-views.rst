Hand-off views of the signed-off layout
=======================================

The hand-off views were written from the layout of commit 06236db, the one
that run signoff-full2 signed off, with the scripts of commit 1585942. The
layout was a copy of that release (``6_final.odb``, ``.def``, ``.gds`` and
``.v``, whose sha256 equal those of the release folder that sign-off read),
and the whole target ran once from an empty ``build/handoff``:

    make -j2 handoff HANDOFF_THREADS=2
    make handoff-compare SIGNOFF_DIR=<output folder of run signoff-full2>

It took 635 s of wall time on four threads, with 2.0 GB at most in one
session, and ended with ``readback: pass``. Two earlier runs of the same
target, at commit 7a3af93 (before the SPEF annotation limit) and at commit
9eba98c, took 613 s and 697 s and gave the same figures. ``make -n -B handoff`` lists no
flow stage and no stream merge.

Three faults of the earlier target showed up on the way:

- The hand-off SPEF came from the layout tool's own extraction, which gave
  170.8 pF of net capacitance where sign-off's gave 160.4 pF (6.5% more).
  The layout tool's worst SS setup slack on it read 23.9 ps, against
  sign-off's 33.6 ps. The
  extraction now runs in OpenROAD on the final DEF, and its SPEF equals
  sign-off's ``SS.spef`` on all 108,678 nets.
- The committed SDC files could not be read without sign-off's
  ``sdc.tcl``. The hand-off SDC now names the reference pin that its
  ``at_mean_arrival`` chose. In the layout tool that procedure took another
  branch and chose another pin at SS
  (``u_actuator.rr_low[5][1]$_SDFF_PP0_/CLK``), so the files are written in
  OpenROAD, where it chose sign-off's.
- With the kit's own sequential Liberty, the first read-back gave a shift
  hold slack of -55.5 ps at SS, -39.5 at TT and -31.7 at FF, against
  sign-off's +27.4, +15.6 and +9.0. Sign-off reads the clock gate's falling
  arc without its ``when`` condition, and every hand-off session now reads
  the same copies.

Constraints
-----------

Each hand-off SDC was read in a plain OpenROAD session with the final
netlist, the corner's Liberty and SPEF, without a warning. Its worst slacks
against those of run signoff-full2 (ps):

============== ======== ======== ======== ======== =====
view           setup    sign-off hold     sign-off diff
============== ======== ======== ======== ======== =====
func_slow      33.566   33.566   27.766   27.766   0.000
func_typical   136.506  136.506  15.690   15.690   0.000
func_fast      177.384  177.384  8.966    8.966    0.000
shift_slow     7079.820 7079.820 27.398   27.398   0.000
shift_typical  7271.605 7271.605 15.644   15.644   0.000
shift_fast     7375.886 7375.886 8.966    8.966    0.000
============== ======== ======== ======== ======== =====

The reference pins were sign-off's at every corner
(``sat_count[28]`` at SS, ``coef_re[4][13]`` at TT and ``coef_re[1][13]``
at FF, all in ``u_actuator``). A copy of ``adair_dpd_func_fast.sdc`` that
named an extra port (``dac_ready``) gave ``STA-0366 port 'dac_ready' not
found`` and failed the read with exit 1. A copy of the fast SPEF without
every 50th net left 2,372 of 108,840 nets without parasitics and stopped
the session with exit 1.

Timing views
------------

Each view was read as the cell of a small top with the mode's budgets, and
its worst slack at every port was compared with the flat block. The largest
difference, view minus flat, in ps:

============== ========== ========== ========== ===========
view           data and   response   rst_n      scan_en and
               scan ports ports                 scan_in
                                                setup
============== ========== ========== ========== ===========
func_slow      6.2        54.4       285.6      31.8
func_typical   4.6        57.5       211.0      39.0
func_fast      3.8        59.8       167.4      40.2
shift_slow     6.0        41.4       \-         \-
shift_typical  4.7        23.8       \-         \-
shift_fast     3.9        19.7       \-         \-
============== ========== ========== ========== ===========

The three larger groups read better in the view than flat, and the
hand-off document gives what was found of the reasons. For the response
ports it is an inference: at SS the view's clock-to-output of
``rsp_valid`` is 717.4 ps and the flat path from clk_fs 753.6 ps, which is
717.7 ps without the 5% late derate. In shift, ``scan_en`` and
``scan_mode`` are held by case analysis and ``rst_n`` is not timed, so they
have no figure.

Every port timed flat was timed in the view and the other way round. A
table with ``smp_tag`` left out of one view's ports failed the summary with
exit 1, a view cut short after 200 kB failed its read with ``STA-0164
syntax error``, and a hand-off slack raised by 1 ps failed
``handoff-compare``.

Abstract, pins and stream
-------------------------

The pin check found the 158 pins and 193 rectangles equal in the abstract,
the final DEF and the stream. Moving the pin of ``dac_data[0]`` by 0.288 um
in a copy of the abstract gave 2 faults, and in a copy of the stream 3
(the pin's rectangle missing, the moved shape on no pin, and the label on
no shape of its pin), each with exit 1. ``m7_reservation.py`` on the abstract as the layout tool wrote
it gave 1.92% of the M7 tracks free, and 34.78% after the cut, with the
blockages over 33.51%.

Not checked
-----------

The stream was not judged again by drc or lvs here: it is the same file
that run signoff-full2 judged. The views were read in OpenROAD only, not in
another timer. The wrapper compared port slacks only, not the views' clock
tree path arcs, pulse width or pin capacitance. Why the view leaves the
derate out of the response ports' arcs, and only there, was not looked
into, and neither was the cause of the ``scan_in`` setup difference in
func at TT and FF.
