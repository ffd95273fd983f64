Adair-DPD physical flow
=======================

The block is laid out flat in ASAP7 as one level, ``adair_dpd``. The flow
runs in stages, each a Tcl script under ``flow/adair_dpd/`` that reads the
previous stage's database from ``build/adair_dpd/`` and writes its own
database, DEF and netlist there, with a summary in
``build/adair_dpd/reports/``. The tools that run each step are listed in
``tools/README.rst``.

============ ============================== ===============================================
make target  output                         what happens
============ ============================== ===============================================
synth        ``1_synth.v``                  synthesis at SS, LVT with SLVT, units kept apart
floorplan    ``2_floorplan.{odb,def}``      outline, macros, channels, taps, pins, grid,
                                            scan flops
place        ``3_place.{odb,def}``          global placement, scan chains, scan enable tree,
                                            port buffers, repair, legalization
cts          ``4_cts.{odb,def}``            clock trees, macro clocks, setup and hold repair
route        ``5_route.{odb,def}``          global and detailed routing
eco          ``5_eco.{odb,def}``            repair on the extracted routed layout, where
                                            anything is left to repair
final        ``6_final.{odb,def}``          fill and final checks
============ ============================== ===============================================

``python3 scripts/check_floorplan.py build/adair_dpd/3_place.def`` holds the
placed layout to the floorplan and scan targets below, and exits with 1 and
a message for each target that is missed.

Rebuilding
----------

Make redoes a stage when the content of its inputs changes, not their
dates. Each stage has a stamp, ``build/adair_dpd/stamps/<stage>.sha256``,
that holds the sha256 of its inputs: the previous stage's database (or the
RTL for synthesis), the constraints, its own script, the shared scripts
under ``flow/lib/`` with ``setup.tcl`` and ``scan.tcl``, and a line with the
platform, the tools and their thread counts. Every call of make computes the
stamps again and rewrites one only where the text differs, and each stage
depends on its stamp alone. A fresh clone or a touched file therefore leaves
the layout as it is, while a changed script redoes its stage and then every
later stage whose input database came out different.

The stages are deterministic at a fixed thread count, so a stage that is
redone from unchanged inputs writes the same database byte for byte. The
thread count is part of the stamp because another count gives another
layout.

Outline
-------

The core is sized from the synthesized netlist, so that cells, taps and
macros fill 61% of it once the flops are scan flops and placement has added
its buffers. The numbers below are those of the first run on the complete
RTL.

======================================= ====================
quantity                                value
======================================= ====================
cells after synthesis (LEF area)        11,316 um2
scan growth, 10,180 flops to SDFH       742 um2
repair growth at placement (6%)         724 um2
planned cells                           12,782 um2
planned taps                            209 um2
macros (32 + 6 + 2 at TAPS = 3)         24,599 um2
core at 61%                             61,598 um2
die (2:1)                               357.48 x 178.74 um
core (die less 2.16 um on each side)    353.16 x 174.42 um
======================================= ====================

The die height h solves (2h - 2m)(h - 2m) = A for the core area A and the
margin m, rounded to the 0.27 um row, so both the die and the core stay
close to 2:1. The margin of 2.16 um is 8 rows and 40 sites. The growth of 6%
is checked at placement: the placed layout reads 60.7%, and the clock tree,
hold repair and repair on the global routes bring it to 61.9%.

Macros
------

The macros are found by master and instance name, never by a list of
instances (``north_banks`` and the other settings in ``setup.tcl``). A
fakeram_256x64 is 16.72 by 42 um with all its pins on the west edge, so the
banks stand in back-to-back pairs: the first of a pair in R0 with its pins
to the west, the second mirrored (MY) with its pins to the east. Every
channel between two pairs then faces two pin edges.

================================== ======================================
row                                place
================================== ======================================
16 output banks (``g_xbank``)      flush with the north edge of the core
16 feedback banks (``g_ybank``)    flush with the south edge of the core
6 fakeregfile_64x64 (correlator)   one row at the centre of the core
2 fakeram7_128x64 (solver)         one pair centred at 20% of the core
                                   width from the west
================================== ======================================

A bank row is 16 x 16.72 = 267.52 um of macros, seven double channels of
5 um and two end channels of 3 um, 308.52 um in all. It is centred, which
leaves 22.3 um of rows at each end, wide enough for taps. Between the bank
rows the middle band is 174.42 - 2 x 42 = 90.42 um tall.

The halo round every macro is 2 um. Each channel (3 um at the ends of a row,
5 um between pairs) is a placement blockage over the height of the macros,
and rows stop 3 um from a macro's side, so no row piece is left in a
channel: such a piece would be under 14 um and get no tap. ``place_macro``
puts each macro's pins on the M4 tracks, which can move a macro by up to one
track (48 nm); a macro that would then leave the core goes one track inward,
so the bank rows are flush with the core edge to within 48 nm.

Unit fences
-----------

The middle band is meant to run west to east as ingress and control,
solver, aligner, correlator and actuator. Left free, the placer put the
aligner east of the correlator, so the aligner is held between the solver's
macros and the correlator's (x from 89.51 to 148.66 um, over the middle
band), and ``dpd_clkgen`` in a 20 by 10 um box under the middle of the
north row, below the clock pins. Other cells may share both boxes. The
fences are made after the scan swap, which makes new instances, and are
removed before the clock trees: left standing, they kept the tree buffers
out, and the aligner's leaf buffers stood 40 um from their flops, with
clock slews up to 67 ps at TT against the limit of 60. The mean places of
the units came out as follows (x from the west edge of the die).

============== ======== ========
unit           cells    mean x
============== ======== ========
ingress        2,798    21 um
control        2,235    60 um
solver         8,773    88 um
aligner        14,253   118 um
capture        2,484    152 um
correlator     15,002   195 um
coef_bank      845      244 um
actuator       35,881   254 um
============== ======== ========

``dpd_clkgen`` (7 cells) sits at x = 169 um, y = 125 um, under the clock
pins.

Pins
----

=============================================================== ==================================
ports                                                           edge
=============================================================== ==================================
``smp_*``, ``rsp_*`` (rsp_clk, rsp_data, rsp_valid, rsp_ready)  west
``dac_*``                                                       east
``fb_*``                                                        south
``clk_fs``, ``scan_clk``, ``rst_n``, ``scan_*``                 north, within 40 um of the middle
=============================================================== ==================================

Pins are on M4 on the west and east edges and on M5 on the others. The
north pins sit above ``dpd_clkgen``.

Power grid and layers
---------------------

Signals route on M2 to M7, the clock trees from M4 up. The grid has M1 and
M2 rails on every row, M5 straps (0.12 um at a 5.4 um pitch) and M6 straps
(0.288 um at 2.7 um) over the core and the macros, and M7 straps that are
the block's supply pins. The macros' supply bars on M4 join the M5 straps
that pass over them. Each register file (fakeregfile_64x64) also has a grid
of its own with M5 straps at 1.8 um, joined to its M4 bars and to the M6
straps.

The static drop on VDD must stay under 3% (21 mV of 0.7 V). The drop is
worst at the six register files in the middle of the core, because each
draws about 6.1 mW (8.7 mA) through its 18 M4 supply bars, which are 8.36
um long. With only the core straps, a register file sat under one VDD
strap of M5, so its whole current went through that strap's 18 vias to M4
and its five vias to M6, and then along M6 from M7 straps up to 10 um
away. That layout dropped 22.1 mV (3.16%) at
``u_correlator.g_lane[1].u_sum_im.u_macro``, where the average over the
block was 1.2 mV. The register files' own M5 straps give each of them four
VDD straps in place of the core's one, so the current is spread over four
times the vias, and the denser M6 halves the current of each M6 strap.
With both, the worst drop is 8.4 mV (1.20%) on VDD and 7.4 mV (1.06%) on
VSS, still at the register files. The M6 straps take twice the share of M6
that they did at 5.4 um. The router finished without violations, but the
clk_fs setup slack fell by 14 to 16 ps on the routed and final layouts.

In pdngen the core's M5 straps stop about 50 nm short of a grid's halo, so
a row rail that runs less than about 0.1 um outside the halo gets no M2 to
M5 via where it passes a macro row. The product's rails stand 0.20 um above
and below the register files' halo. In the derivative's taller core they
stand 0.06 and 0.07 um from it, so the two rails next to the central row had
no via over the row's 92 um, and the whole sign-off of run taps4-record read
3.21% on VDD and 4.16% on VSS there, against 0.6% everywhere else. The
derivative's route stage (``route_regfile_grid_halo`` of 1.8 um) removes the
grid and builds it again with the register files' grid halo 0.2 um smaller,
so that the straps reach past those rails; the rows and taps keep the 2 um
halo. It does so after the trees and not at the floorplan, because the
placer's routing estimate reads the grid: built so from the floorplan, every
cell moved and the trees that the derivative's settings close missed by up
to 60 ps (clk_h skew 120 ps at SS). The product leaves its grid as built.

A third of the M7 tracks stay free for the top's bus. The M7 grid repeats
every 19.2 um (300 tracks of 64 nm) with a VDD and a VSS strap, 0.544 um
wide and 9.6 um apart. In each gap from a VDD strap to the next VSS strap a
routing blockage covers whole tracks in the middle of the gap. The die of
357.48 um holds 5,586 tracks and ends part way through a period, so 18
blockages of 100 tracks would cover only 32.2% of them. ``pdn.tcl`` widens
the blockages one track at a time, from ``m7_blockage_tracks``, until they
cover a third of the die's tracks, and stops with an error if a blockage
would come within a track pitch of a strap. At this die that gives 18
blockages of 104 tracks (6.656 um), 1,872 tracks or 33.51%, with 1.23 um
to the VDD strap and 1.2 um to the VSS strap. ``python3
scripts/m7_reservation.py --def build/adair_dpd/6_final.def`` counts the
blocked and free tracks of the final layout. The M6 to M7 vias are given a
cut pitch of 0.34 by 0.08 um, because the default arrays stand 34 nm apart
where the rules ask for 45.

Taps
----

A tap cell (TAPCELL_ASAP7_75t_L) is placed with a distance of 25 um, which
tapcell staggers from row to row, and the same cell ends each row piece.
Every cell is then within 30 um of a tap on both its wells.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive,
keeping its name and connections, with SE on ``scan_en``. The registers
that ``rst_n`` clears or sets at once (the synchronizer, ``dac_valid``,
``rsp_valid`` and the ``rst_h`` and ``rst_q`` registers) are DFFASRHQN
cells, which have no scan twin, and are also named in ``scan.tcl`` so that
they stay out. After the first global placement the scan flops are ordered
by clock net, largest domain first, and within a domain in serpentine bands
of 10.8 um, then cut into 8 chains of 1,274 or 1,275 flops (1,470 or 1,471 at
TAPS = 4) from
``scan_in[i]`` to ``scan_out[i]``. SDFH has only QN, so every stage inverts
the shifted bit; a chain of n flops returns the scan-in value inverted n
times.

``scan_en`` gets its own tree: SE pins are grouped by place under BUFx4
buffers (at most 24 pins each), and these under BUFx12f buffers (at most 8)
until one buffer is left at the port. The tree's nets are kept from
placement repair, which would otherwise string the buffers into a chain.
The run at TAPS = 3 built 585 buffers in 4 levels.

Clocks
------

The root mux in ``dpd_clkgen`` selects clk_fs or scan_clk. The root drives
three loads: a BUFx12f that starts the clk_fs tree, and the clock gates of
clk_h and clk_q, so all three trees start one cell after the root. The tree
builder gets the three nets behind these cells, a skew limit of 30 ps, LVT
buffers and wire values of M5.

Every macro clock pin has a clock gate of its own (release 1.1). The gates'
clock pins are taken off their nets before the trees are built, because
the builder would otherwise put the gates and macros on a tree of their
own, clocked well before the registers. Once the trees stand, each gate is
resized to ICGx4, placed just outside its macro's edge that faces the core,
in line with the clock pin (at the channel's mouth for a north bank), and
fed from the net above the leaf buffer of the nearest register of its own
tree, the place of release 1.0's macro buffer. The gate is slower than a
leaf buffer, so with the parasitics estimated each gate is then moved to
the net, one or two levels above a register within 25 um, that puts its
macro pin nearest the middle of its clock's register window taken 30 ps
early, since this estimate puts macro pins about 30 ps early against
extraction. At most two gates share a net two levels up. The clock gates
record (runs gates-try1 to gates-try7) gives the runs that set these
values.

The builder does not balance the three trees against each other. While the
mean clock arrival at a divided domain's registers is more than 12 ps
earlier than at the clk_fs registers, a BUFx12f goes after that domain's
divider gate, three at most. The release 1.1 layout has three on each.

The derivative ``adair_dpd_taps4`` reads ``flow/adair_dpd_taps4/setup.tcl``
after the product's settings and changes only the macro gates. Its feedback
banks east of the middle have no clk_h register within 25 um, so a gate
there may take a net up to 40 um away, climb two levels of its own feed, and
share a net two levels up with five others. Each gate is hung on its twelve
best candidate nets in turn and timed there with the parasitics estimated
again (``clock_macro_gate_measure``), and a net that comes too early may
take up to three BUFx4 in front of the gate (``clock_macro_gate_pad``). The
target lies 40 ps before the middle of the register window, because against
extraction this estimate put the derivative's macro pins between 43 ps too
early and 12 ps too late. The routed ECO completes the job on the extracted
layout (see ECO). The product times its twelve best candidates in the
same way, and keeps the other steps off: with the taken delay alone, its
capture banks' gates, slower into their clock pins than the rest, put a
macro pin 61.2 ps after the earliest clk_h register.

After the trees the constraints are read again, so that the port budgets
count from the registers' mean clock arrival. Repair then runs at SS and FF
together, once on the placement and once on the global routes.

Timing
------

Each stage is timed at SS with the 5% derates and the uncertainties of the
constraints; placement with ideal clocks, the later stages with the trees,
and the ECO and the last stage on extracted wires. Hold is read with SS and
FF loaded. The run of commit 06236db (the grid of commit 16a720a) gave:

=================== ========== ========== ========== ========== =========
stage               clk_fs     clk_h      clk_q      rsp_clk    hold
=================== ========== ========== ========== ========== =========
placed              -28.9      +48.7      +5.1       +694.4
trees, repaired     +2.0       +4.6       +2.0       +654.7     +10.0
global routes,      +18.2      +56.2      +22.5      +637.4     +10.0
repaired
ECO, extracted      +24.2      +75.4      +60.7      +627.2     +9.3
final, extracted    +23.9      +74.9      +61.5      +626.7     +9.3
=================== ========== ========== ========== ========== =========

Slacks are in ps, worst setup slack of each clock's path group. At
placement one setup repair runs before the timing is read, because the
timing-driven placer can leave long strings of small inverters on select
nets (one such string made a clk_h path 576 ps late). The routed layout has
no router violation. Before the denser grid of commit 16a720a the routed
clk_fs slack read +40.1 ps (sign-off +46.9 ps); the M6 straps at half the
pitch take routing tracks and cost about 16 ps.

On the global routes, hold is repaired before setup. Hold repair also pads
ends that already meet the hold margin, and it spends their setup slack down
to about the setup margin. In the run before the M7 blockages were widened,
setup was repaired first, and hold repair then took ``u_ingress.in_data[20]``
from +18.2 to +51.4 ps of FF hold and from +92.9 to +19.7 ps of SS setup on
the global routes. Extraction reads such port paths up to 20 ps worse than
the global routes, so the final layout had -1.6 ps there, with 11 hold
buffers on the path and +79 ps of FF hold. The same layout routed again with
hold repaired first gave the following.

=============== ========== ========== ========== ========= ==============
order           clk_fs     clk_h      clk_q      hold      cells (um2)
=============== ========== ========== ========== ========= ==============
setup, hold     -1.6       +67.4      +46.1      +5.2      13,569.4
hold, setup     +24.4      +60.9      +53.7      +9.3      13,567.8
=============== ========== ========== ========== ========= ==============

The repair on the global routes keeps 15 ps of setup margin for the
extraction. The buffers that placement put in for slew are repaired again
with 10% margin, because the routed wires are longer than the placement's
estimate and left them up to 30 ps over the 320 ps limit. The scan enable
tree is kept from placement repair but freed from the clock tree step on,
so that hold repair can pad the SE pins of registers that their tree clocks
late.

ECO
---

The ECO stage (``eco.tcl``) extracts the routed layout and reads the
constraints again, so that the port budgets count from the mean clock
arrival on the extracted wires. It then looks for what is left to repair:
setup slack under ``eco_setup_margin`` (10 ps), hold slack under 0, and
slew or capacitance limits that fail. Where there is none, it checks the
placement and writes the routed layout unchanged. Otherwise it repairs in
one round.

1. ``global_route -start_incremental``.
2. ``repair_design`` where a slew or capacitance limit fails, with 5%
   margin.
3. ``repair_timing -setup`` to the margin where setup is short, and
   ``repair_timing -hold`` only where hold fails. Hold repair is not run
   otherwise, because it pads ends that meet hold narrowly as well (14 hold
   buffers in one trial).
4. ``detailed_placement`` with every cell that kept its master locked, so
   that only new and resized cells move.
5. The wires of every net whose pins changed or moved are removed.
6. ``global_route -end_incremental`` and ``detailed_route``, which routes
   those nets again and keeps the rest.

For the derivative (``eco_macro_gate_window`` above 0) the ECO first
reads each macro clock pin against the registers of its clock. A pin that is
more than the window (42 ps) before the latest register gets BUFx4 in front
of its gate, one at a time, up to three, while the next one still leaves it
within the window of the earliest register. A pin later than that is moved
one level up its feed first. The ECO then goes on as above, with hold read
again, since the pads delay the macros' clocks. In run taps4-clock it padded
30 gates, moved two, and routed 612 nets again with no router violation.

Fill and the final reports follow in the final stage, which reads
``5_eco.odb``. In the run above the ECO found one slew miss at a hold
buffer (386 ps against the 320 ps limit), put one buffer in, routed two nets
again with no router violation, and left the slacks as they were. Run again
on its own output, it found nothing to repair and wrote the same DEF and
netlist byte for byte.
