# Adair-DPD

Adair-DPD is the digital predistorter of one subarray of a millimeter-wave
radio front end, in ASAP7 at 1474.56 MHz. A memory polynomial of orders 1, 3
and 5 predistorts the transmit samples at clk_fs, and an identification loop
on the divided clocks clk_h and clk_q captures the actuator output and the
observed feedback, aligns them, accumulates the indirect-learning
correlations and solves for new coefficients, which swap in on a frame
marker. The block is one flat level, `adair_dpd`, built at TAPS = 3. The same
sources build a derivative at TAPS = 4, `adair_dpd_taps4`, as a second
sign-off configuration of the same module (`signoff/adair_dpd_taps4.toml`);
a chip uses one of the two.

![Placement of the release 1.3 layout (commit 0d32fb5, run release-1.3), standard cells coloured by unit: the actuator in the east and in the north-west, the correlation engine round the register files at the centre, the aligner west of them, the solver in the south-west and south of the centre, ingress and control in the west, and the SRAM banks along the north and south edges](runs/placement.png)

Standard cells are coloured by unit; buffers without a unit prefix take the unit most common on their nets, and the clock tree counts with clock generation (`make placement-picture`). The routed layout of the same release with its grid is in [runs/layout_routed.png](runs/layout_routed.png).

**Release 1.3** is commit 0d32fb5, runs release-1.3 (product) and
release-1.3-taps4 (derivative) ([runs/release-1.3.rst](runs/release-1.3.rst),
release note [doc/release-1.3.rst](doc/release-1.3.rst)). It mends six
behaviours of the RTL of release 1.2.1 that broke the interface document
and the specification in both configurations: a refused COMMIT with
CLEAR_STATUS in one COMMAND left COEF_REFUSED set; the learn event of a run
ended by a COMMAND that also carries CLEAR_STATUS showed no outcome;
SAT_COUNT, CFG_OVERFLOW, BAD_OPCODE and CORR_CYCLES followed the soft
resets of clk_fs and clk_h; ABORT did not release the host's ownership
while its commit was pending; the swap's acknowledge ended the pending
commit one clk_q cycle before it released the owner; and the aligner's E_x
left out the last word of the search window. The bench's new run
`test=status` and new checks of `test=errors` fail on the RTL of release
1.2.1 and pass on the mended RTL in both configurations (run status-mend,
[runs/status-mend.rst](runs/status-mend.rst)). Both layouts are new and
come from the committed flow alone; the product's tree stage now times
the twelve best candidate feeds of each macro clock gate, as the
derivative's does. No ECO script or metal patch was made on the layouts
of releases 1.1 and 1.2, so none is kept for them: the flow's routed ECO
stage, which pads early macro clock pins in the derivative, is part of
every build. From clean checkouts of commit 0d32fb5, `make release` gave
**SIGNOFF PASS adair_dpd: 30 passed** (4 with nothing to judge, nothing
pending, 13 of 13 planted faults caught, goals 7 of 7) and `make
CONFIG=adair_dpd_taps4 release` gave **SIGNOFF PASS adair_dpd_taps4: 30
passed** (the same counts). Both sets of hand-off views read back, and
every own check passed (four-state reset, scan shift, utilization, SLVT
share, M7 reservation, floorplan and scan, clock report, crossing report,
power split and path report). The derivative's rows of `runs/signoff.csv`
were renewed on its new layout (commit 56a3517); the product's are still
those of the release 1.1 layout, and its record check found each figure of
the new layout within its bound of them (2%, and 2% of the period for a
slack). The tables below give the figures of
these two layouts.

**Release 1.2.1** is commit 9551ee1, run release-1.2.1
([runs/release-1.2.1.rst](runs/release-1.2.1.rst), release note
[doc/release-1.2.1.rst](doc/release-1.2.1.rst)). One testbench now serves
both configurations: every run is told the build's TAPS by the plusarg
`+taps=N` of the configuration's design description, checks the ID
register against it at start-up, and takes its exact learning results from
tables for TAPS = 2 to 5 that `tb/exact_learning.py` generates. Neither
layout changed. From two clean checkouts of commit 9551ee1, `make release`
gave the product's synthesized netlist, final DEF, GDS and final netlist of
release 1.1 byte for byte and **SIGNOFF PASS adair_dpd: 30 passed** (4 with
nothing to judge, nothing pending, 13 of 13 planted faults caught), and
`make CONFIG=adair_dpd_taps4 release` gave the derivative's synthesized
netlist, final DEF, GDS and final netlist of release 1.2 byte for byte and
**SIGNOFF PASS
adair_dpd_taps4: 30 passed** (4 with nothing to judge, nothing pending, 13
of 13 planted faults caught, goals 7 of 7). Both sets of hand-off views read
back. The derivative's coverage and mutants were measured for the first time: lines
and branches 100%, mutants 100% and control mutants 90% by the top-level
bench alone (bars 90%, 85% and 70%). A bench told the other
configuration's TAPS is a planted fault of each sign-off, and both caught
it. The derivative's rows of `runs/signoff.csv` come from its whole run
with `--record` on the same commit (run taps4-record-3,
[runs/taps4-record-3.rst](runs/taps4-record-3.rst), SIGNOFF PASS), whose
figures equal the rows already recorded. The bench's checks, the range
runs at TAPS = 2 and 5 and the new checks seen to fail are in
[runs/bench-taps.rst](runs/bench-taps.rst).

The derivative's figures below are of its release 1.3 layout (final DEF
sha256 `1049d4df...`), from the sign-off and own checks of run
release-1.3-taps4 at commit 0d32fb5. Every row is met; nothing of the
derivative is open or pending. The clock rows give their margin to the
requirements' limits:

![Placement of the derivative adair_dpd_taps4 (release 1.3 layout, commit 0d32fb5, run release-1.3-taps4), coloured by unit as above: 369.90 x 184.95 um, the eight register files as four pairs in the central row, the actuator in the east and along the south, the correlation engine north of the register files and in the north-west, the aligner west of centre, the solver and ingress and control in the west](runs/placement-taps4.png)

| target | specification | adair_dpd_taps4 | by | status |
|---|---|---|---|---|
| setup at SS, hold at SS and FF | >= 0 | +27.8 ps (SS); hold +7.3 ps (FF) | signoff slack | met |
| skew within each domain, macro clock pins included | <= 60 ps | 43.6 ps (clk_h, SS), 34.9 (clk_q), 19.9 (clk_fs); FF 40.7 at most | scripts/clock_report.py | met, 16.4 ps to spare |
| insertion delay, clk_fs | <= 380 ps | 366.9 ps (SS) | scripts/clock_report.py | met, 13.1 ps to spare |
| insertion delay, clk_h and clk_q | <= 450 ps | 401.6 and 369.5 ps (SS, macro pins included) | scripts/clock_report.py | met, 48.4 ps to spare |
| clk_fs to divided-clock arrival difference at crossings | <= 60 ps | 26.3 ps (SS), 16.0 ps (FF) | scripts/clock_report.py | met, 33.7 ps to spare |
| inter-clock paths | listed, slack >= 0 | 10,154 endpoints in 10 structures; setup +66.9 ps (SS), hold +24.5 ps (FF), skew at most 26.3 ps | scripts/crossing_report.py | met |
| latency, throughput | 15 cycles exactly, 1,000 a kcycle | 15, 1,000 | bench figures, signoff goals | met |
| correlation engine | exactly 23 clk_h cycles a sample | 23 | bench figure, signoff goals | met |
| power, one instance on the workload (TT) | <= 180 mW | 170.6 mW; 682.6 mW for four | signoff power and goals | met |
| static IR drop per rail | <= 3% | 0.61% on VDD and on VSS | signoff ir | met |
| die area | 68,350 to 68,450 um2 | 68,413 um2 | signoff goals | met |
| outline | 2:1 at 61% | 369.90 x 184.95 um, 60.6% placed, 62.1% final | scripts/utilization.py, signoff placement | met |
| placed cells, SRAM macros | about 115,000; 42 | 115,450; 42 | signoff placement, signoff macros | met |
| SLVT share, M7 reservation | <= 35%; a third | 27.6%; 33.5% under blockages, 52.9% free | scripts/vt_share.py, scripts/m7_reservation.py | met |
| DRC, LVS, equivalence | clean | pass (signoff drc, lvs, equiv); `make equiv` EQUIVALENT (CI on a clean clone of 0d32fb5, which rebuilt the same netlist) | signoff, make equiv | met |
| testbench, gate-level simulation | every run passes | 11 of 11; 22 of 22 | signoff bench, gatesim | met |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 100% and 90% | signoff coverage, mutants | met |
| four-state reset, scan shift | pass, eight chains | XPROP PASS; 8 chains of 1,470 and 1,471 flops | make xprop, make scan-shift | met |
| own checks seen to fail | each fails on a planted fault | 13 of 13 caught, the bench told TAPS = 3 among them | signoff faults | met |
| hand-off views | each read back, outline and TAPS checked | all read back; outline 369.90 x 184.95 um and TAPS 4 in every view; worst port of each group at most 2.1 ps better than flat, up to 41.2 ps worse | make CONFIG=adair_dpd_taps4 handoff | met |
| worst-path record with the clock gates' enable groups | listed | run release-1.3-taps4, 6,021 paths ([runs/release-1.3.rst](runs/release-1.3.rst)): gate enables +188.2 and +620.3 ps setup (SS), +188.9 and +71.1 ps hold (FF), each equal to the sign-off's | scripts/path_report.py | met |

The derivative's clock level budget was the trial tree's planning aid, not
a limit. Its report is kept as a record of plan against built, with the
cause of each of the 14 rows of 36 that differ
([runs/taps4-clock-levels.rst](runs/taps4-clock-levels.rst)).

**Release 1.2** is commit 185a8f5, run release-1.2
([runs/release-1.2.rst](runs/release-1.2.rst), release note
[doc/release-1.2.rst](doc/release-1.2.rst)). It added the derivative at
TAPS = 4, `adair_dpd_taps4`: 12 coefficients, 90 products a sample in 23
clk_h cycles, 42 SRAM macros and 50 macro clock gates, laid out by the same
flow with settings of its own (`flow/adair_dpd_taps4/`). The product was
unchanged and gave **SIGNOFF PASS** on its release 1.1 layout. The
derivative gave **SIGNOFF FAIL (not signed off)**: bench, coverage, mutants
and gatesim failed on the testbench's TAPS = 3 constants (the ID reset
value and the exact learning results), while every other target was met.

**Release 1.1** is commit 444148d, run release-1.1
([runs/release-1.1.rst](runs/release-1.1.rst), release note
[doc/release-1.1.rst](doc/release-1.1.rst)). Every SRAM macro clock pin now
has a clock gate that passes an edge only when the macro or port is
accessed (46 gates on 40 macros), which takes the block from 243.9 mW to
160.2 mW on the workload at TT (640.8 mW for four instances), under the new
goal of 180 mW. The gates stand in the place of release 1.0's macro leaf
buffers, sized ICGx4, and the clock tree flow hangs each where it centres
its macro pin among the registers of its clock. No gate was put on the
registers of the aligner, correlation engine or solver: the power split
shows at most about 4 mW to gain (run record "Power split of run
signoff-record-1.1"). From a clean checkout of it, `make release` gave
**SIGNOFF PASS** (30 passed, 4 with nothing to judge, nothing pending, 12
of 12 planted faults caught), the power goal met at 160.2 mW, every other
target held, the own checks passed, and the hand-off views read back.

**Release 1.0.1** is commit 592dacd, run release-1.0.1
([runs/release-1.0.1.rst](runs/release-1.0.1.rst), release note
[doc/release-1.0.1.rst](doc/release-1.0.1.rst)). It hands off the layout of
release 1.0 byte for byte, with new timing views. The layout tool's model
writer leaves the constraints' derates out of the clock-to-output arcs and
the clock uncertainty out of every arc, so each view is now completed by
script: its clock-to-output and clock-insertion arcs are scaled by the
derates, and the setup arcs into clk_h and clk_q carry those clocks' larger
uncertainty. The response stream's multicycle paths for the top are a
hand-off file, `rst_n` is declared asynchronous in the hand-off SDC, and
the read-back fails where a view reads better than the flat block by more
than 1% of the period of the port's clock. From a clean checkout of it,
`make release` gave **SIGNOFF PASS** (30 passed, 4 with nothing to judge,
nothing pending, 11 of 11 planted faults caught), with every sign-off
figure and own check equal to release 1.0's, and the read-back passed: over
1,806 port checks in six views, the views read between 41.0 ps worse and
6.2 ps better than flat.

**Release 1.0** is commit 8dfd4bc. From a clean checkout of it, `make
release` built the layout, and the whole sign-off with the release bars
(`signoff run signoff/adair_dpd.toml --release`) gave **SIGNOFF PASS**: 30
checks passed and 4 had nothing to judge (frozen, antenna, rebuilt, levels),
with nothing pending. The project's own checks passed on the same layout,
and `make handoff` built every hand-off view and read each one back (run
release-1.0, [runs/release-1.0.rst](runs/release-1.0.rst); release note
[doc/release-1.0.rst](doc/release-1.0.rst)). The release layout is byte for
byte the layout of commit 06236db, which run signoff-full2 signed off. The
requirements' 85,000 placed cells and 42 SRAM macros were estimates at TAPS
= 4, and the specification's section Size gives the plan at TAPS = 3, which
the layout meets.

Every figure below is of the product's release 1.3 layout (final DEF
sha256 `d3b1f6cb...`), from the sign-off and own checks of run release-1.3
at commit 0d32fb5.

| target | specification | measured | by | status |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | >= 0 | +34.7 ps (func); +6,991.3 ps (shift) | signoff slack | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +7.5 ps (FF, both modes) | signoff slack | met |
| skew within each domain, macro clock pins included | <= 60 ps | 55.1 ps (clk_h registers and macro pins, SS), registers alone 26.5 ps; clk_q 30.3, clk_fs 17.2; FF 40.9 at most | scripts/clock_report.py | met, 4.9 ps to spare |
| insertion delay, clk_fs | <= 380 ps | 332.5 ps (SS) | scripts/clock_report.py | met, 47.5 ps to spare |
| insertion delay, clk_h and clk_q | <= 450 ps | 378.6 and 341.0 ps (SS, macro pins included) | scripts/clock_report.py | met, 71.4 ps to spare |
| clk_fs to divided-clock arrival difference at crossing registers | <= 60 ps at SS and FF | 30.3 ps (SS), 19.1 ps (FF) | scripts/clock_report.py | met |
| clock-pin slew | <= 60 ps at TT (sign-off); PDK's 320 ps | 23.5 ps at TT at registers; 99.1 ps at SS at a macro pin | signoff clocks, scripts/clock_report.py | met |
| inter-clock paths, each with slack and skew | listed, slack >= 0 | 9,198 endpoints in 10 structures; setup +76.6 ps (SS), hold +13.7 ps (FF), skew at most 30.3 ps | scripts/crossing_report.py | met |
| actuator port-to-port latency | <= 16 clk_fs cycles | 15 | bench figure | met |
| actuator throughput | 1,000 samples per 1,000 cycles | 1,000 | bench figure | met |
| correlation engine | exactly 18 clk_h cycles a sample at TAPS = 3 (one complex multiply-accumulate per lane and cycle) | 18 | bench figure, signoff goals | met |
| power, one instance on the workload (TT) | <= 180 mW | 159.9 mW, of which 111.0 mW fixed macro estimates; 639.5 mW for four | signoff power and goals, scripts/power_split.py | met |
| resets at minimum length, alone and together, from a random start, in each cycle of a transfer | every case checked | pass | test=resets, tb/README.rst | met |
| status, ownership and registers across COMMAND bits and soft resets (interface document) | every case checked | pass | test=status, tb/README.rst | met |
| SLVT share | <= 35% of cells | 22.2% | scripts/vt_share.py | met |
| outline | 2:1 at 61% | 357.48 x 178.74 um, 60.7% placed, 62.0% final | scripts/utilization.py, signoff placement | met |
| die area, fixed at RTL freeze | 63,800 to 63,900 um2 | 63,896 um2 | signoff goals | met |
| placed cells | about 98,000 at TAPS = 3 (85,000 was an estimate at TAPS = 4) | 97,565 | signoff placement, scripts/vt_share.py | met |
| SRAM macros | 40 at TAPS = 3 (42 was an estimate at TAPS = 4) | 40, each clock pin gated (46 gates) | signoff macros, scripts/check_floorplan.py | met |
| signal layers | M1 to M7 | nothing above M7 | signoff routing | met |
| M7 tracks kept for the top | one third | 33.5% under blockages, 55.0% free | scripts/m7_reservation.py | met |
| static IR drop per rail | <= 3% | VDD 0.58%, VSS 0.52% | signoff ir | met |
| DRC, LVS, equivalence, gate-level simulation | clean | pass; gate-level 22 of 22 | signoff drc, lvs, equiv, gatesim | met |
| testbench | every run passes | 11 of 11 | signoff bench | met |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 100% and 90% by the top-level bench alone, which binds at a release | signoff coverage, mutants | met |
| four-state reset, scan shift | pass, eight chains | XPROP PASS; 8 chains of 1,274 and 1,275 flops | make xprop, make scan-shift | met |
| own checks seen to fail | each fails on a planted fault | 13 of 13 caught, the bench told TAPS = 4 among them | signoff faults | met |
| clock-gating checks of the gates' enables, worst paths in the worst-path record | met at SS and FF in both modes, listed | setup +212.2 ps (divider gates) and +876.0 ps (macro gates) at SS, hold +180.3 and +66.1 ps at FF, each equal to the sign-off's; 5,181 paths by the path report of run release-1.3 ([runs/release-1.3.rst](runs/release-1.3.rst)) | signoff slack, scripts/path_report.py | met |
| hand-off views | each read back; no port of a timing view better than flat by more than 1% of its clock's period | all read; constraints give sign-off's slacks exactly; worst port of each group at most 4.7 ps better than flat (bars 6.8, 27.1 and 100 ps), up to 36.3 ps worse | make handoff | met |

Earlier runs and their causes and fixes are in [runs/runs.rst](runs/runs.rst).

## Status

Release 1.3 (commit 0d32fb5) is the release handed off, in both
configurations, with SIGNOFF PASS for each (runs release-1.3 and
release-1.3-taps4). The tables above and the integration notes give its
layouts. Nothing is open: `tb/pending`, the project's one pending list (the
sign-off allows one, so no `signoff/pending` exists), is empty, and no
target of either table is unmet.

Known weaknesses, each described in the release note:

- The product's clk_h skew between registers and macro pins is 55.1 ps of
  60 ps at SS. The tree stage picks each macro gate's feed from the timed
  delays of its twelve best candidates; on the RTL before the mend of
  release 1.3 the same flow gave 61.2 ps until that measure was taken in
  (run record "Status, ownership, register resets and the aligner's E_x"),
  so a change of the netlist can move this figure by several ps.
- The product's hold slack is +7.5 ps at FF and the derivative's +7.3 ps,
  against release 1.1's +9.2 ps and release 1.2's +9.4 ps.
- No gate enable stuck open was in the sign-off's mutant draw on the final
  RTL, so none was proved equal in function by the sign-off; in an earlier
  draw one stayed a survivor. The further bench
  (`tests/bench/adair_dpd_gates_tb.sv`) catches such mutants by hand, and
  counts for coverage and mutants except at a release.
- At a release, where only the top-level bench counts, control mutants 90
  (the aligner's `start_q` reset value) and 97 (`~scan_mode` stuck at 1 in
  the clk_fs domain reset) survive, 18 of 20 caught against a bar of 14, in
  both configurations, which draw the same mutants. The further bench
  catches 97 in every run, and 90 in RTL simulation only; after release
  1.0, mutant 90 was proved unable to change any output of the aligner
  (run mutant90-proof, [runs/mutants.rst](runs/mutants.rst)), and the same
  proof passes at TAPS = 4 ([runs/bench-taps.rst](runs/bench-taps.rst)).
- The timing views read up to 4.7 ps better than the flat block at the
  worst port of a group and up to 36.3 ps worse at the response ports,
  which lose the flat check's credit for the clock tree shared by launch
  and capture (hand-off document, Timing views).
- The SRAM macros have typical-only timing, derated by 10%, and their power
  rests on the specification's estimates, 111.0 of the 159.9 mW; one RC set
  serves every corner.
- The project's own equivalence run (`make equiv`) proves function only,
  with the RTL's unknowns as don't-care, and the sign-off's rtl check
  compares 2,498 of its 34,135 points in the product and 3,106 of 39,130 in
  the derivative by 20,000 random cycles, not by proof (run release-1.3).
- Scan capture has no constraints and no patterns; only shift is closed and
  tested.
- The path report classes no path as "SRAM read" or "SRAM input setup",
  because the timer's is_macro reads 0 on the fakeram instances; such paths
  are classed by depth.
- The derivative's clock trees meet the limits through an ECO that pads
  early macro clock pins on the extracted layout, because the tree stage's
  estimate of a macro pin erred by up to 43 ps (runs/taps4-clock.rst).
- The testbench passes at TAPS = 3 and 4, the two configurations. Built at
  the ends of the range that the requirements accept, it fails 3 of 10 runs
  at TAPS = 2 and 1 of 10 at TAPS = 5, each on a bench constant that holds
  at TAPS = 3 and 4 only, not on the RTL (run taps-range at commit
  9551ee1, before `test=status` was added; see "Limits of the TAPS range"
  below and runs/bench-taps.rst).

### Limits of the TAPS range

The requirements accept TAPS from 2 to 5, and two configurations are built
and signed off (3 and 4). Built at the ends of the range, the RTL gives the
ID, latency and correlation cycles that the specification gives (0x44500102
and 14 clk_h cycles a sample at TAPS = 2, 0x44500105 and 27 at TAPS = 5),
and the exact learning runs match their tables, but the testbench misses
four runs, each on a constant of its own that holds at TAPS = 3 and 4 only
(run taps-range, commit 9551ee1, [runs/bench-taps.rst](runs/bench-taps.rst)):

| run | TAPS | cause |
|---|---|---|
| test=errors | 2 and 5 | the capture lengths that must be refused or taken (60, 62, 76, 78) are fixed; L_min depends on TAPS and is 60 and 76 at TAPS = 2, 69 and 79 at TAPS = 5 |
| test=errors | 2 | the impulse case expects ZERO_GAIN, but at TAPS = 2 the gain sums start at n = 1, take in the impulse and end on PIVOT, as the reference model does |
| test=ownership | 2 | the refused host write goes to COEF[7], which does not exist when N = 6, so the write is ignored and nothing is refused |
| test=learning +delay=19.7 | 2 | the linear-loop bound of 10 units on higher-order parts was set at TAPS = 3; a two-tap fit gives 20, in the RTL and in a double-precision model alike |

A build at TAPS = 2 or 5 therefore needs those bench constants derived from
TAPS before it can be signed off. These misses do not hold release 1.3, which builds TAPS = 3 and 4 alone.

The design is one flat level, so the sign-off's levels check and flat
timing across a hierarchy do not apply: every path is timed in the one
layout.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests and the unit tests, writes the
testbench's exact learning tables again and compares them with the
committed file (`make tables`), then builds the layouts of both
configurations side by side at full size through detailed routing, and
then, for each configuration in turn, the four-state reset check, the
sign-off command's lock, design, bench, coverage and mutant checks, the
floorplan check, the sign-off command's early checks on the placed layout
(constraints and taps), its checks of the routed layout (structure,
placement, macros, grid, routing, parasitics and slack), the equivalence of
the routed netlist with the RTL, and the scan shift through every chain.
The constraint audits of the routed layout (constrained, sdc, exceptions)
are left out of CI, since they run single-threaded for about an hour a
configuration; `make routed` alone, and every whole sign-off, runs them.

On a clean clone of commit 0d32fb5 (release 1.3), with an empty HOME,
`bash .ci/run` passed in 5,527 s (92 min 7 s), under the limit of 180
minutes, while the ends of both release runs shared the machine for its
first 60 minutes, with CI at the lowest priority: the two layouts took 256 and
364 s side by side and came out byte for byte the release layouts, the
product's checks took 2,285 s and the derivative's 2,659 s, and both
`make equiv` runs gave EQUIVALENT. The largest single process held 8.1 GB.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds every stage, builds the hand-off views (a planted fault of the sign-off reads them), runs the whole sign-off, then the project's own checks (four-state reset, scan shift, utilization, SLVT share, M7 reservation, clock report, crossing report) and the power split and worst-path records that read the sign-off's outputs |
| `make release` | `make signoff` with the release bars (`--release`) |
| `make handoff` | the hand-off views of the final layout in `build/handoff/`, each read back (hand-off document) |
| `make faults` | the hand-off views, then the sign-off's faults check alone: each own check on a copy with a planted fault |
| `make crossing-report`, `make clock-report`, `make power-split`, `make path-report` | one own check or record on the built layout |
| `make placement-picture` | `runs/placement.png` from the final DEF |
| `make clock-levels` | each clock tree level at SS and FF, against the configuration's level budget where it has one |

Every target takes the configuration by `CONFIG=` (`adair_dpd`, the default,
or `adair_dpd_taps4`): the derivative's layout is built in
`build/adair_dpd_taps4/`, its own checks and hand-off views go to folders of
their own (`build/checks/adair_dpd_taps4/`, `build/handoff/adair_dpd_taps4/`),
and `make CONFIG=adair_dpd_taps4 signoff` or `release` signs it off with
`signoff/adair_dpd_taps4.toml`.

The sign-off command writes `runs/signoff.csv` only in a run of its own
(`make signoff SIGNOFF_FLAGS=--record`), because a release run compares its
figures with that record.

The tools are the `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and OpenROAD, Verilator, Yosys and
KLayout with the ASAP7 platform under `$FLOW_HOME`. `build/` holds every
result and can be a link to a folder elsewhere.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units, clocks, resets, data flow, power, physical plan |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, status and the outcome where requests meet |
| [doc/arithmetic.rst](doc/arithmetic.rst) | the bit-exact arithmetic of every unit |
| [doc/units.rst](doc/units.rst) | the signals between the units |
| [doc/flow.rst](doc/flow.rst) | floorplan, grid, clock trees and the derivation of the main sizes |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for the chip: pins, clocks, reset, budgets, power, views |
| [doc/handoff.rst](doc/handoff.rst) | how each hand-off view is made and checked |
| [runs/taps4-clock.rst](runs/taps4-clock.rst), [runs/taps4-grid.rst](runs/taps4-grid.rst), [runs/taps4-record-2.rst](runs/taps4-record-2.rst), [runs/power-split-taps4.rst](runs/power-split-taps4.rst), [runs/worst-paths-taps4.rst](runs/worst-paths-taps4.rst) | the derivative's clock closure, grid, whole sign-off, power split and worst paths |
| [doc/release-1.3.rst](doc/release-1.3.rst) | release 1.3: the mend of status, ownership, register resets and the aligner's E_x, new layouts of both configurations, both signed off |
| [runs/release-1.3.rst](runs/release-1.3.rst), [runs/status-mend.rst](runs/status-mend.rst) | the release 1.3 runs, and the mend's causes, new checks and layout trials |
| [doc/release-1.2.1.rst](doc/release-1.2.1.rst) | release 1.2.1: one testbench for both configurations, both signed off, the testbench's sha256 |
| [runs/release-1.2.1.rst](runs/release-1.2.1.rst), [runs/bench-taps.rst](runs/bench-taps.rst), [runs/taps4-record-3.rst](runs/taps4-record-3.rst), [runs/taps4-clock-levels.rst](runs/taps4-clock-levels.rst) | the release 1.2.1 run, the testbench's checks and range runs, the derivative's record run, and its clock levels against the budget |
| [doc/release-1.2.rst](doc/release-1.2.rst) | release 1.2: the derivative at TAPS = 4, both sign-off runs, open items |
| [doc/release-1.1.rst](doc/release-1.1.rst) | release 1.1: the macro clock gates, power, sign-off run, known weaknesses |
| [doc/release-1.0.1.rst](doc/release-1.0.1.rst) | release 1.0.1: timing views completed by script |
| [doc/release-1.0.rst](doc/release-1.0.rst) | release 1.0: contents, sign-off run, hand-off files, known weaknesses |
| [tb/README.rst](tb/README.rst) | the test plan of the top-level testbench |
| [runs/](runs/) | the run table and the record of each run that decided something |
