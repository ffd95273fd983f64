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

The derivative ``adair_dpd_taps4`` (TAPS = 4) is handed off the same way,
with ``make CONFIG=adair_dpd_taps4 handoff``. Its views go to
``build/handoff/adair_dpd_taps4/`` and its intermediate files to the
``work/`` folder below that. Each of its file names carries
``adair_dpd_taps4`` where the product's carries ``adair_dpd``, for example
``adair_dpd_taps4.lef``, ``adair_dpd_taps4_slow.spef``,
``adair_dpd_taps4_func_slow.lib`` and ``adair_dpd_taps4.func.views.sdc``.
The cell in every view of both is ``adair_dpd``, because a chip uses one of
the two blocks. Each Liberty library is named like its file without the
extension (``adair_dpd_func_slow``, ``adair_dpd_taps4_func_slow``).

Which layout
------------

``HANDOFF_LAYOUT`` names the folder of the released layout, by default the
configuration's flow folder (``build/adair_dpd`` or ``build/adair_dpd_taps4``).
Make reads its ``6_final.odb``, ``.def``, ``.gds`` and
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

The reset section is the one part that differs from the committed SDC. The
block bounds ``rst_n`` by one clk_fs period from the pin to the synchronizer
and to the registers that it clears at once, with clock latency ignored and
no hold check. Sign-off judges that bound (548.9, 580.4 and 601.2 ps of
slack at SS, TT and FF in run release-1.0), and it asks nothing of the top.
The pin itself is asynchronous: its release passes the two-stage
synchronizer, and ``dac_valid``, ``rsp_valid`` and the divided domains'
reset registers hold their reset value through it, because ``rst_fs`` still
holds the clk_fs domain and the divided clocks are stopped. The hand-off SDC
therefore replaces the section with ``set_false_path -from [get_ports
rst_n]``, and the flat timing and the views both leave the pin untimed.
Release 1.0 kept the bound, and its views turned it into a recovery arc
with the clock latency folded in, which read 167 to 286 ps better than the
bound.

Each hand-off SDC is then read in a plain OpenROAD session with the final
netlist, the corner's Liberty and the corner's SPEF, and any warning while
it is read fails ``make handoff``. In run handoff-views, and again in run
release-1.0.1, all six read without a warning and gave sign-off's worst
slacks of run signoff-full2 to the 0.001 ps that both print (ps):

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

Each view is written in sessions of its own, with only its corner's
Liberty loaded (LVT and SLVT, and the single view of each macro). With
several corners loaded, the timer mixes them, and a fast view can carry the
slow clock-to-output, which hides hold misses at the top. The views are
written from the hand-off SDC of their mode and corner without the
``set_driving_cell`` line, because the model would otherwise count the
input driver's delay into every arc. The func views time the data ports
against clk_fs and the shift views the scan and data ports against
scan_clk at the 10 ns shift period.

The model writer derates the setup, hold and pulse-width arcs as the
constraints say, but it leaves the 5% out of the clock-to-output arcs, the
arc from clk_fs to rsp_clk and the clock insertion, and it leaves the clock
uncertainty out of every arc. ``scripts/handoff/merge_views.py`` completes
the model:

- It scales the clock-to-output, rsp_clk and clock-insertion arcs by 1.05
  in the groups with late times and by 0.95 in those with early times (the
  groups with an ``sdf_cond``, as the file says). Every delay on such an
  arc takes the same derate in the flat check, so the scaling is exact. A
  timer takes the smaller group for early paths and the larger for late
  ones.
- The view relates every input to the clock of its pin, and the top applies
  clk_fs's setup uncertainty of 20.4 ps. Registers on clk_h and clk_q carry
  41 and 81.4 ps in the block, so in func the model is written twice more
  for the captures of clk_h and of clk_q alone, with the other trees
  stopped by a constant at the root net, and each setup arc becomes the
  larger of its own value and the capture model's value plus 20.6 or 61.0
  ps. In run release-1.0.1 that raised ``scan_in[4]`` to ``scan_in[6]`` and
  ``scan_en`` for clk_h, and ``scan_in[7]``, ``scan_en`` and ``rsp_ready``
  for clk_q.
- It gives the cell the die's area, from the final DEF's ``DIEAREA``. The
  writer puts in the area of the block's cells and macros, 37,637.949 um2
  on the product's layout against a die of 63,895.9752 um2, and a top that
  budgets area from the Liberty view would then count the block too small.

Each view is checked against the block. A small top instantiates
``adair_dpd`` as the view's cell, with the abstract for its pins, and gets
the budgets of the mode from the hand-off SDC. A delay that counted from the
reference pin counts from the clock port instead, moved by that pin's clock
arrival, late on the late side and early on the early side, which is how
the flat check counts it. Derates are left out, because the view holds
them. In func the top adds the multicycle paths of
``adair_dpd.func.views.sdc`` (integration notes, Timing views) as they
stand. The worst slack at each port is then compared with the flat timing
of the final netlist and SPEF under the hand-off SDC. For an output, the
difference in slack is the difference in clock-to-output.

In run release-1.0.1, the worst slack of each port group, flat and in the
view (ps):

func

============ ====== ================= ================= =================
ports        check  slow              typical           fast             
============ ====== ================= ================= =================
dac_data     hold   107.5 / 108.9     74.9 / 76.3       55.4 / 56.4
dac_data     setup  153.6 / 153.2     205.3 / 204.8     234.4 / 233.9
dac_valid    hold   168.4 / 169.8     128.5 / 129.7     104.6 / 105.4
dac_valid    setup  109.5 / 108.9     160.9 / 160.1     186.8 / 186.2
fb_data      hold   31.9 / 34.0       23.1 / 24.8       19.5 / 21.2
fb_data      setup  107.1 / 104.1     170.3 / 167.3     204.9 / 202.3
fb_valid     hold   103.9 / 109.7     78.1 / 82.7       61.6 / 65.0
fb_valid     setup  124.0 / 121.8     197.7 / 194.8     236.0 / 233.4
rsp_data     hold   158.0 / 129.8     101.3 / 81.5      66.4 / 50.5
rsp_data     setup  651.1 / 622.9     842.9 / 816.3     947.2 / 926.5
rsp_ready    hold   200.5 / 173.2     144.8 / 126.1     115.8 / 101.9
rsp_ready    setup  852.6 / 824.3     967.6 / 947.9     1028.3 / 1014.2
rsp_valid    hold   199.6 / 171.8     127.1 / 107.5     83.1 / 68.7
rsp_valid    setup  945.4 / 917.4     1056.1 / 1037.0   1120.6 / 1106.4
scan_en      hold   59.8 / 62.0       45.4 / 47.6       40.4 / 42.5
scan_en      setup  57.3 / 57.0       136.5 / 135.4     177.4 / 175.9
scan_in      hold   31.9 / 34.3       30.4 / 32.5       26.6 / 28.3
scan_in      setup  173.6 / 175.2     238.7 / 238.3     268.4 / 267.3
scan_out     hold   142.7 / 144.1     98.3 / 99.6       72.5 / 73.5
scan_out     setup  148.2 / 147.8     228.5 / 228.2     273.6 / 273.2
smp_data     hold   31.2 / 31.2       17.9 / 17.4       12.0 / 11.6
smp_data     setup  87.9 / 89.2       165.6 / 166.8     207.7 / 208.7
smp_tag      hold   51.6 / 51.7       29.7 / 29.4       19.8 / 19.5
smp_tag      setup  159.8 / 161.3     217.5 / 218.8     248.1 / 249.2
smp_valid    hold   54.8 / 54.9       31.4 / 31.1       21.0 / 20.7
smp_valid    setup  156.3 / 157.7     214.7 / 216.0     245.3 / 246.5
============ ====== ================= ================= =================

shift

============ ====== ================= ================= =================
ports        check  slow              typical           fast             
============ ====== ================= ================= =================
dac_data     hold   107.5 / 108.9     74.9 / 76.1       55.4 / 56.2
dac_data     setup  7534.8 / 7534.4   7586.6 / 7586.0   7615.7 / 7615.2
dac_valid    hold   168.4 / 169.8     128.5 / 129.6     104.6 / 105.4
dac_valid    setup  7490.7 / 7490.1   7542.1 / 7541.0   7568.0 / 7567.5
fb_data      hold   28.1 / 30.4       20.8 / 22.7       18.6 / 20.5
fb_data      setup  7416.6 / 7413.4   7481.3 / 7478.3   7517.3 / 7514.5
fb_valid     hold   100.1 / 106.0     75.9 / 80.6       60.6 / 64.2
fb_valid     setup  7433.4 / 7431.2   7508.7 / 7505.7   7548.3 / 7545.6
rsp_data     hold   158.0 / 126.1     101.3 / 79.7      66.4 / 49.7
rsp_data     setup  7079.8 / 7047.5   7271.6 / 7242.1   7375.9 / 7353.9
rsp_ready    hold   200.5 / 169.5     144.8 / 123.6     115.8 / 100.8
rsp_ready    setup  7281.4 / 7249.4   7396.3 / 7374.6   7457.0 / 7441.9
rsp_valid    hold   199.6 / 167.8     127.1 / 105.6     83.1 / 67.8
rsp_valid    setup  7374.1 / 7342.2   7484.8 / 7462.9   7549.3 / 7533.9
scan_in      hold   28.1 / 30.5       28.2 / 30.3       25.7 / 27.5
scan_in      setup  7415.5 / 7417.0   7496.3 / 7497.6   7543.3 / 7543.8
scan_out     hold   142.7 / 144.1     98.3 / 99.3       72.5 / 73.5
scan_out     setup  7393.9 / 7393.5   7474.2 / 7473.5   7519.3 / 7518.7
smp_data     hold   27.4 / 27.4       15.6 / 15.2       11.1 / 10.8
smp_data     setup  7431.3 / 7432.5   7510.6 / 7511.7   7554.0 / 7554.9
smp_tag      hold   47.8 / 48.0       27.5 / 27.2       18.8 / 18.6
smp_tag      setup  7503.3 / 7504.8   7562.5 / 7563.9   7594.4 / 7595.5
smp_valid    hold   51.0 / 51.2       29.2 / 28.9       20.1 / 19.9
smp_valid    setup  7499.8 / 7501.4   7559.7 / 7561.1   7591.7 / 7592.7
============ ====== ================= ================= =================

Over all 1,806 port checks, the views read between 41.0 ps worse and 6.2 ps
better than flat. The largest gains are at the hold checks of ``fb_data[2]``
and ``fb_valid`` (5.8 to 6.2 ps), under the 6.8 ps bar of clk_fs, and
release 1.0 showed the same at ``fb_valid``. The response ports read 14 to 41 ps worse,
because flat the clk_q launch and the rsp_clk capture share the clock tree
down to its second buffer, and the timer takes back the derate on that
common part (28.7 ps at the slow corner). The view's two arcs share nothing
that the top can see.

The views of release 1.1 (run release-1.1), from the gated layout, read
back as well. Their hand-off SDC gave sign-off's worst slacks of run
signoff-record-1.1 (func +40.045 ps setup at SS, +9.160 ps hold at FF), and
the worst port of each group read between 40.7 ps worse (``rsp_data``
setup, shift, SS) and 3.9 ps better (``scan_in`` hold, shift, SS) than
flat. The tables above stay those of run release-1.0.1. In shift, the hand-off
SDC now sources each gate's copy of scan_clk at the gate's clock pin, and
the wrapper at the top, which sees none of these pins, makes the forwarded
clock from the scan_clk port instead.

The views handed off are those of release 1.3 (runs release-1.3 and
release-1.3-taps4), which read back as well. Their hand-off SDC gave the
sign-off's worst slacks (``adair_dpd``: func +34.689 ps setup at SS,
+7.525 ps hold at FF; ``adair_dpd_taps4``: +27.789 and +7.271 ps), and the
worst port of each group read between 36.3 ps worse (``rsp_data`` setup,
shift, SS) and 4.7 ps better (``scan_in`` hold, func, SS) than flat in the
product, and between 41.2 ps worse (``rsp_data`` setup, shift, SS) and 2.1
ps better (``smp_valid`` setup, shift, SS) in the derivative.

Release 1.0's views read up to 60 ps better than flat at the response
ports, 40 ps at ``scan_en`` and 31 ps at ``scan_in``, for the missing
derate and the missing uncertainty of the divided clocks. Its read-back
counted the output budgets from the middle of the reference pin's early
and late arrivals, 24 ps earlier than the flat check at SS, which hid the
missing derate at the data outputs.

Read-back
---------

``make handoff`` ends by reading every view once in a plain session, and
writes the result to ``build/handoff/readback.txt``. A view that can't be
read, a hand-off SDC that gives a warning, a pin check that fails, a port
timed on one side only, or a port whose view slack exceeds the flat one by
more than 1% of the period of the clock that its delays count from (6.8 ps
at clk_fs, 27.1 ps at rsp_clk, 100 ps at scan_clk) makes the target fail.
The sign-off's faults check plants an optimistic view (``view_derate_dropped``
divides the late arcs of ``dac_valid`` by 1.05), and the read-back then
reports ``func_slow: dac_valid setup reads 25.4 ps better in the view than
flat``.

============== ============================ ==================================
view           read in                      checked
============== ============================ ==================================
GDS            KLayout                      pin shapes and labels against the
                                            DEF and the abstract, outline,
                                            sum macros
LEF abstract   OpenROAD, and the pin check  the wrapper links to it, pins
                                            against the DEF and the GDS,
                                            outline
netlist, SPEF  OpenROAD, and the pin check  fails beyond 0.5% of the nets
                                            without parasitics, sum macros
                                            and correlator lanes
SDC            OpenROAD                     no warning, worst slacks
Liberty        OpenROAD, and the pin check  read without a warning, and the
                                            wrapper times every port, outline
============== ============================ ==================================

The pin check (``work/pin_check.txt``, copied into ``readback.txt``) also
compares the outline and the correlator of each configuration. The LEF
``SIZE``, the bounding box of the stream's top cell and the cell area of
every Liberty view must agree with the final DEF's ``DIEAREA`` to one DEF
unit (1 nm, and for the area one unit on the width and on the height).
TAPS is taken from the configuration's design description, from the define
``ADAIR_DPD_TAPS`` in its ``defines``, or 3 where it has none, as in the
RTL. The correlator has two sum macros in each lane (``u_sum_re`` and
``u_sum_im``), so the netlist and the stream must each hold exactly 2 x
TAPS instances of ``fakeregfile_64x64``. The netlist must also have
instances in lane TAPS - 1 and none in lane TAPS, where a lane's instances
are named ``u_correlator.g_lane[N].*``. A missing file, a statement of the
netlist or a line of ``pin_check.txt`` that can't be read, and a missing
section all fail the read-back.

=================================== ==================== ======================================
check                               adair_dpd            adair_dpd_taps4, trial layout
=================================== ==================== ======================================
outline (um)                        357.480 x 178.740    369.900 x 184.950
TAPS                                3 (``design.json``)  4 (``designs/adair_dpd_taps4.json``)
``fakeregfile_64x64`` in each view  6                    8
correlator lanes in the netlist     0 to 2               0 to 3
=================================== ==================== ======================================

Read with ``design.json`` against the derivative's views, the check reports
``the netlist holds 8 fakeregfile_64x64 instances, 6 at TAPS = 3`` and the
same of the stream, and with the product's netlist among the derivative's
views it reports ``the netlist has no instance in u_correlator.g_lane[3]``.

The SPEF leaves 199 drivers without parasitics, because none of them drives
a wire: 151 outputs of full adders whose carry or sum is not used (141 CON
and 10 SN, in the actuator), 40 read data bits of the two
``fakeram7_128x64`` macros of the solver's factor memories
(``u_solver.u_factor_re`` and ``u_factor_im``, ``rd_out[44]`` to
``rd_out[63]``), which the 44-bit words leave unconnected, and 8 buffers
(``_1327_`` to ``_1334_``) whose input is tied low and whose output has no
load. None of them is on a clock net, so the clock report stands as it is.
The 8 buffers serve no function; they came from synthesis and stay in the
released layout.
