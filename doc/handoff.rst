Adair-DPD hand-off views
========================

The top places ``adair_dpd`` as a hardened block, so it gets the block's
layout, abstract, timing views and parasitics, all taken from the final
layout (``build/adair_dpd/6_final.*``). ``make handoff`` writes them to
``build/handoff/``, and ``make gds`` writes only the stream. The tools that
run each step are listed in ``tools/README.rst``.

=========================== ===============================================
file                        content
=========================== ===============================================
``adair_dpd.gds``           the layout, a copy of ``6_final.gds``
``adair_dpd.lef``           abstract with the M7 reservation left free
``adair_dpd_slow.lib``      timing view at SS (0.63 V, 100 C)
``adair_dpd_typical.lib``   timing view at TT (0.70 V, 25 C)
``adair_dpd_fast.lib``      timing view at FF (0.77 V, 0 C)
``adair_dpd_CORNER.spef``   parasitics of the routed block, one per corner
``adair_dpd.v``             the final netlist
``adair_dpd.func.sdc``,     the constraints of both modes, as committed
``adair_dpd.shift.sdc``
``crossing_endpoints.tsv``  every inter-clock endpoint at SS and FF with its
                            slack, skew and crossing structure
=========================== ===============================================

The views depend on the flow's final stage, so make first brings the
layout up to date. ``HANDOFF_LAYOUT`` points the target at a copy of the
layout instead, for example while the flow is rewriting
``build/adair_dpd``. Intermediate files and logs go to
``build/handoff/work/``.

Stream
------

The final DEF is read in KLayout with the platform's ``asap7.lyt`` and its
layer map, and each standard cell is filled from the kit's L and SL cell
GDS, so every cell stays an instance. The LEF files are given by full path:
the ``.lyt`` names them relative to the DEF's folder, and a DEF read from
elsewhere then loses its vias with only a warning. The three fakeram
masters have no layout in the kit and stay empty cells, which sign-off
treats as black boxes. Any other placed cell without a layout stops the
merge. Pins are on datatype 251 and their labels on datatype 2, as the
``.lyt`` maps them.

The stream is written as ``build/adair_dpd/6_final.gds``, because sign-off
reads it beside the final DEF, and copied to the hand-off folder. Its drc
and lvs checks pass on it as it is, so the pin shapes need no copy to
another datatype:

=========== ======== ============================================================
check       time     items
=========== ======== ============================================================
drc         1,204 s  ``gds/wires``, ``gds/cells`` and ``deck`` (258 rules, 0
                     markers judged) pass
lvs         173 s    ``gds/wires``, ``gds/cells``, ``wells``, ``devices``,
                     ``ports`` (158), ``shorts`` and ``opens`` (109,304 nets) pass
=========== ======== ============================================================

The drc deck ran on 130 of the die's 648 windows of 10 um, and left out
48,079 markers in the 16 rules that the kit's stock blocks break too.

LEF abstract
------------

The top's beam-weight bus runs on the M7 tracks that the block reserves
with 18 routing blockages (Adair-DPD physical flow, section Power grid and
layers). The abstract that the layout tool writes covers them with
obstructions, so ``scripts/handoff/abstract_lef.py`` cuts every M7
blockage box of the final DEF out of the M7 obstructions. It then reads the
result back and fails if any M7 shape (pin or obstruction) still overlaps
a reserved box.

The layout checks' own ``m7_reservation.py`` counts the tracks that a
minimum-width wire could take beside the abstract's shapes:

======================== ===================
abstract                 free M7 tracks
======================== ===================
as written by the tool   1.88%
after the cut            33.46%
======================== ===================

The blockages cover 32.22% of the tracks over the die.

Timing views
------------

Each view is written in a session of its own, with only its corner's
Liberty loaded (LVT and SLVT, and the single view of each macro). With
several corners loaded, the timer mixes them, and a fast view can carry the
slow clock-to-output, which hides hold misses at the top.

The views are of the functional mode, from its SDC without the
``set_driving_cell`` line. The model would otherwise count the input driver's delay into every
arc, and the top would read hold from the block as better than it is. The
clocks are propagated, and the port budgets count from the mean clock
arrival of this layout, as in sign-off.

Each session also prints the worst slack of the block at its corner. The
current layout gave (ps):

========= ======= ====== ==================================
corner    setup   hold   ``clk_fs`` to ``dac_data[0]`` rise
========= ======= ====== ==================================
slow      5.25    20.07  414
typical   114.14  16.43  299
fast      171.81  5.21   234
========= ======= ====== ==================================

The last column is the first entry of the view's table, at the least clock
slew and load.

Parasitics
----------

The SPEF is extracted from the final layout with the platform's
``rcx_patterns.rules``. The technology LEF gives the cut layers no
resistance, so the values of the platform's ``setRC.tcl`` are set on them
first. The rules file holds one model, so the three corners share one
extraction, and the three files are copies of it.
