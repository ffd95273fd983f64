Adair-DPD hand-off views
========================

The top places ``adair_dpd`` four times as a hardened block, so it gets the
block's layout, abstract, netlist, parasitics, constraints and timing views.
All of them are taken from one released layout and read back before they
are handed over. ``make handoff`` writes them to ``build/handoff/``, and the
tools that run each step are listed in ``tools/README.rst``.

================================ ==================================================
file                             content
================================ ==================================================
``adair_dpd.gds``                the layout, a copy of ``6_final.gds``
``adair_dpd.lef``                abstract with the M7 reservation left free
``adair_dpd.v``                  the final netlist, fill, decap and tap cells
                                 included
``adair_dpd_CORNER.spef``        parasitics of the routed block, one per corner
``adair_dpd_MODE_CORNER.sdc``    constraints of the mode, port delays resolved
                                 for the corner
``adair_dpd_MODE_CORNER.lib``    timing view of the mode at the corner
``readback.txt``                 what the read-back found
``crossing_endpoints.tsv``       every inter-clock endpoint at SS and FF with its
                                 slack, skew and crossing structure
================================ ==================================================

MODE is ``func`` or ``shift`` and CORNER is one of:

========= ===================== =====================
corner    kit corner            used by
========= ===================== =====================
slow      SS (0.63 V, 100 C)    setup
typical   TT (0.70 V, 25 C)     power and typical timing
fast      FF (0.77 V, 0 C)      hold
========= ===================== =====================

Intermediate files and logs go to ``build/handoff/work/``.

Which layout
------------

``HANDOFF_LAYOUT`` names the folder of the released layout, by default
``build/adair_dpd``. Make reads its ``6_final.odb``, ``.def``, ``.gds`` and
``.v`` as they stand and never rebuilds them: they are no prerequisites of
any hand-off file, so ``make -n handoff`` shows no flow stage. A stamp
(``work/layout.sha256``) holds their sha256, so the views are written again
only when the layout's content changes. To hand off a new layout, run
``make final gds`` first, or point ``HANDOFF_LAYOUT`` at a copy of it.

The figures below come from run handoff-views (``runs/handoff-views.rst``)
on the layout of commit 06236db, the one signed off in run signoff-full2.

Stream
------

``make gds`` writes the stream next to the final DEF, because sign-off reads
it there. The DEF is read in KLayout with the platform's ``asap7.lyt`` and
its layer map, and each standard cell is filled from the kit's L and SL cell
GDS, so every cell stays an instance. The LEF files are given by full path:
the ``.lyt`` names them relative to the DEF's folder, and a DEF read from
elsewhere then loses its vias with only a warning. The three fakeram masters
have no layout in the kit and stay empty cells, which sign-off treats as
black boxes. Any other placed cell without a layout stops the merge. Pins
are on datatype 251 and their labels on datatype 2, as the ``.lyt`` maps
them.

The hand-off copies ``6_final.gds`` of the released layout unchanged. In
run signoff-full2 sign-off's drc passed on that stream (258 rules on 130 of
the die's 648 windows, with 50,607 markers left out in the 16 rules that
the kit's stock blocks break too), and so did its lvs checks (158 ports
labelled on their pins, no short, none of 108,842 nets open).

LEF abstract
------------

The top's beam-weight bus runs on the M7 tracks that the block reserves
with 18 routing blockages (Adair-DPD physical flow, section Power grid and
layers). The abstract that the layout tool writes covers them with
obstructions, so ``scripts/handoff/abstract_lef.py`` cuts every M7
blockage box of the final DEF out of the M7 obstructions. It then reads the
result back and fails if any M7 shape (pin or obstruction) still overlaps
a reserved box. The layout checks' ``m7_reservation.py`` counts the tracks
that a minimum-width wire could take beside the abstract's shapes:

======================== ===================
abstract                 free M7 tracks
======================== ===================
as written by the tool   1.92%
after the cut            34.78%
======================== ===================

The blockages cover 33.51% of the tracks over the die.

Pins
----

The top connects to the abstract's pins and the chip's stream merge sees
the stream's, so the two must agree with the layout. ``pin_check.py`` reads the
PINS section of the final DEF, the pins of the abstract and the pin shapes
(datatype 251) and labels (datatype 2) of the stream, and compares them by
pin name, layer and rectangle in DEF units from the die's corner. It fails
on a pin that is missing from one of the three, on a rectangle that differs,
on a pin of another use (signal, power, ground), on a pin shape of the
stream that is no pin of the DEF, and on a label that lies on no shape of
its own pin. In run handoff-views all 158 pins and 193 rectangles agreed,
and a copy of the abstract or of the stream with the pin of ``dac_data[0]``
moved by 0.288 um failed the check.

Parasitics
----------

The SPEF is extracted from the final DEF with the platform's
``rcx_patterns.rules``, after the values of the platform's ``setRC.tcl`` are
put on the cut layers, which the technology LEF leaves without resistance.
This is the extraction that sign-off runs, and in run handoff-views the file
equalled sign-off's ``SS.spef`` of run signoff-full2 on every one of the
108,678 nets (160.42 pF in all). The rules hold a single model, so the three
corner files are copies of one extraction.

Constraints
-----------

The committed SDC files count the port budgets from the mean clock arrival
at the block's registers, through sign-off's procedure ``at_mean_arrival``
(in its ``sdc.tcl``). A copy of them can't be read without that file, and
the procedure's answer depends on the layout and the corner.
``scripts/handoff/constraints.tcl`` therefore reads the final netlist and
the corner's SPEF, runs the committed SDC with sign-off's ``sdc.tcl`` and
keeps each answer. The hand-off SDC is the committed one with the
``source`` line gone and each answer written out, for example at the slow
corner:

.. code-block:: tcl

   # clk_fs reaches its registers at 324.3 ps on average, and the reference pin is the one nearest to that.
   set clock_fs [list -clock clk_fs -reference_pin [get_pins {u_actuator.sat_count[28]$_SDFFE_PP0P_/CLK}]]

The register nearest to the mean differs from corner to corner, so there is
one file for each mode and corner. The response ports count from the edge of
the forwarded clock, which clocks no register inside the block. In run
handoff-views the reference pins were those of sign-off in run
signoff-full2:

======== ================================================ ============
corner   reference pin of clk_fs and scan_clk             mean clk_fs
                                                          arrival
======== ================================================ ============
slow     ``u_actuator.sat_count[28]$_SDFFE_PP0P_/CLK``    324.3 ps
typical  ``u_actuator.coef_re[4][13]$_SDFFE_PP0P_/CLK``   238.8 ps
fast     ``u_actuator.coef_re[1][13]$_SDFFE_PP0P_/CLK``   190.0 ps
======== ================================================ ============

Each hand-off SDC is then read in a plain OpenROAD session with the final
netlist, the corner's Liberty and the corner's SPEF, and any warning while
it is read fails ``make handoff``. In run handoff-views all six read without
a warning and gave sign-off's worst slacks of run signoff-full2 to the
0.001 ps that both print (ps):

========= ========== ========== ======== ========
corner    func setup func hold  shift    shift
                                setup    hold
========= ========== ========== ======== ========
slow      33.566     27.766     7079.820 27.398
typical   136.506    15.690     7271.605 15.644
fast      177.384    8.966      7375.886 8.966
========= ========== ========== ======== ========

``make handoff-compare SIGNOFF_DIR=...`` makes this comparison against the
output folder of a sign-off run and fails beyond 0.5 ps.

The kit gives the clock gate's falling arc a ``when`` condition, which the
timer does not follow once ``scan_mode`` ties the test enable to 1: with the
kit's own sequential Liberty, shift hold read -55.5 ps at SS. Sign-off reads
copies without that condition, and every session of the hand-off does the
same (``work/lib/``). The top must read its ASAP7 sequential cells the same
way to see these slacks.

Timing views
------------

Each view is written in a session of its own, with only its corner's
Liberty loaded (LVT and SLVT, and the single view of each macro). With
several corners loaded, the timer mixes them, and a fast view can carry the
slow clock-to-output, which hides hold misses at the top. The views are
written from the hand-off SDC of their mode and corner without the
``set_driving_cell`` line, because the model would otherwise count the
input driver's delay into every arc. The func views time the data ports
against clk_fs and the shift views the scan and data ports against
scan_clk at the 10 ns shift period.

Each view is checked against the block. A small top instantiates
``adair_dpd`` as the view's cell, with the abstract for its pins, and gets
the budgets of the mode from the hand-off SDC. A delay that counted from the
reference pin counts from the clock port instead, moved by that pin's clock
arrival (late for input setup, early for input hold, the middle of the two
for outputs), and derates are left out, because the view already holds
them. The view relates the response ports to clk_fs, so in func the top
gives those paths 4 cycles for setup and 3 for hold, as the clk_q registers
behind them have. The worst slack at each port is then compared with the
flat timing of the final netlist and SPEF under the hand-off SDC. For an
output, the difference in slack is the difference in clock-to-output. Func
at the slow corner, run handoff-views (ps):

============ ========= ========= ======== ======== ==========
ports        flat      view      flat     view     largest
             setup     setup     hold     hold     difference
                                                   in a view
============ ========= ========= ======== ======== ==========
smp_data     87.9      89.2      31.2     31.2     1.6
fb_data      107.1     104.1     31.9     34.0     6.0
dac_data     153.6     153.0     107.5    106.2    2.1
scan_in      173.6     175.2     31.9     34.3     31
scan_out     148.2     154.4     142.7    143.2    6.2
scan_en      57.3      89.1      59.8     62.0     40
rsp_data     651.1     693.8     158.0    182.9    43
rsp_ready    852.6     907.0     200.5    194.2    60
rsp_valid    945.4     974.3     199.6    227.2    29
rst_n        548.9     834.6     \-       \-       286
============ ========= ========= ======== ======== ==========

The last column is the largest difference, either way, of the group's
signals (for example ``dac_valid`` beside ``dac_data``) over all six views
and both checks. ``readback.txt`` lists every view.

The data and scan ports agree within 6.2 ps, except for three groups:

- ``rsp_data`` and ``rsp_valid`` read 14 to 43 ps better in the view than
  flat, in setup and hold and in both modes, and ``rsp_ready`` 54 to 60 ps
  better in func setup (within 9 ps otherwise). At the slow corner the
  view's clock-to-output of ``rsp_valid`` is 717.4 ps, where the flat path
  from clk_fs takes 753.6 ps. That is the flat path without its 5% late
  derate (753.6 / 1.05 = 717.7 ps), so the view seems to carry no derate on
  the arcs of the response ports. The top should keep 5% of those arcs as
  margin on the response stream, whose budgets leave more than 650 ps of
  setup slack and 66 ps of hold slack flat.
- ``rst_n`` has a bound of one clk_fs period that ignores clock latency.
  The view folds the latency into its recovery arc, so the bound reads 167
  to 286 ps better there. The release of ``rst_n`` is synchronized inside
  the block and judged by sign-off, so the top treats the pin as
  asynchronous.
- ``scan_en`` setup in func reads 32 to 40 ps better in the view. It fans
  out to every scan flop, and the view likely loses the slew that the
  driving cell gives on that routed net. ``scan_in`` setup in func reads 16
  and 31 ps better at the typical and fast corners, for a reason not found.
  Flat, both keep more than 57 ps of setup slack.

Read-back
---------

``make handoff`` ends by reading every view once in a plain session, and
writes the result to ``build/handoff/readback.txt``. A view that can't be
read, a hand-off SDC that gives a warning, or a pin check that fails makes
the target fail.

============== ============================ ==================================
view           read in                      checked
============== ============================ ==================================
GDS            KLayout                      pin shapes and labels against the
                                            DEF and the abstract
LEF abstract   OpenROAD, and the pin check  the wrapper links to it, pins
                                            against the DEF and the GDS
netlist, SPEF  OpenROAD                     fails beyond 0.5% of the nets
                                            without parasitics (199 drivers
                                            without a load, spare adder
                                            outputs among them, have none)
SDC            OpenROAD                     no warning, worst slacks
Liberty        OpenROAD                     read without a warning, and the
                                            wrapper times every port
============== ============================ ==================================

The whole target took 613 to 697 s on four threads in the three runs of
run handoff-views.
