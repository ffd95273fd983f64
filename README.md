# Adair-DPD

Adair-DPD is the digital predistorter of one subarray of a millimeter-wave
radio front end, in ASAP7 at 1474.56 MHz. A memory polynomial of orders 1, 3
and 5 predistorts the transmit samples at clk_fs, and an identification loop
on the divided clocks clk_h and clk_q captures the actuator output and the
observed feedback, aligns them, accumulates the indirect-learning
correlations and solves for new coefficients, which swap in on a frame
marker. The block is one flat level, `adair_dpd`, built at TAPS = 3.

![Placement of the release layout (commit 8dfd4bc, run release-1.0), standard cells coloured by unit: the actuator in the east half with its basis stages by the sample pins at the west edge, the correlation engine round the register files at the centre, the aligner, the solver, and ingress and control to the west, and the SRAM banks along the north and south edges](runs/placement.png)

Standard cells are coloured by unit; buffers without a unit prefix take the unit most common on their nets, and the clock tree counts with clock generation (`make placement-picture`). The routed layout with its grid is in [runs/layout_routed.png](runs/layout_routed.png).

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

Every figure below is from run release-1.0.1 at commit 592dacd. Run release-1.0 at commit 8dfd4bc gave the same on the same layout, except the last two rows.

| target | specification | measured | by | status |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | >= 0 | +33.6 ps (func); +7,079.8 ps (shift) | signoff slack | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +9.0 ps (FF, both modes) | signoff slack | met |
| skew within each domain | <= 60 ps | 31.8 ps (clk_h, SS) | scripts/clock_report.py | met |
| insertion delay, clk_fs | <= 380 ps | 333.7 ps (SS) | scripts/clock_report.py | met |
| insertion delay, clk_h and clk_q | <= 450 ps | 326.2 and 307.8 ps (SS) | scripts/clock_report.py | met |
| clk_fs to divided-clock arrival difference at crossing registers | <= 60 ps at SS and FF | 28.3 ps (SS), 22.6 ps (FF) | scripts/clock_report.py | met |
| inter-clock paths, each with slack and skew | listed, slack >= 0 | 9,137 endpoints in 10 structures; setup +57.3 ps (SS), hold +18.6 ps (FF), skew at most 27.0 ps | scripts/crossing_report.py | met |
| actuator port-to-port latency | <= 16 clk_fs cycles | 15 | bench figure | met |
| actuator throughput | 1,000 samples per 1,000 cycles | 1,000 | bench figure | met |
| correlation engine | <= 18 clk_h cycles a sample at TAPS = 3 (one complex multiply-accumulate per lane and cycle) | 18 | bench figure | met |
| resets at minimum length, alone and together, from a random start, in each cycle of a transfer | every case checked | pass | test=resets, tb/README.rst | met |
| SLVT share | <= 35% of cells | 28.7% | scripts/vt_share.py | met |
| outline | 2:1 at 61% | 357.48 x 178.74 um, 60.7% placed, 62.0% final | scripts/utilization.py, signoff placement | met |
| die area, fixed at RTL freeze | 63,800 to 63,900 um2 | 63,896 um2 | signoff goals | met |
| placed cells | about 98,000 at TAPS = 3 (85,000 was an estimate at TAPS = 4) | 97,916 | signoff placement, scripts/cell_origin.py | met |
| SRAM macros | 40 at TAPS = 3 (42 was an estimate at TAPS = 4) | 40 | signoff macros | met |
| signal layers | M1 to M7 | nothing above M7 | signoff routing | met |
| M7 tracks kept for the top | one third | 33.5% under blockages, 52.5% free; 34.8% free in the LEF abstract (run handoff-views, the same abstract) | scripts/m7_reservation.py, make handoff | met |
| static IR drop per rail | <= 3% | VDD 1.20% | signoff ir | met |
| power, one instance on the sustained workload (TT) | reported | 243.9 mW, of which 205.6 mW macros (estimates); 975.4 mW for four | signoff power, scripts/power_split.py | reported |
| DRC, LVS, equivalence, gate-level simulation | clean | pass | signoff drc, lvs, equiv, gatesim | met |
| coverage, mutants | 90%, 85% and 70% | 100%, 100% and 90% | signoff coverage, mutants | met |
| own checks seen to fail | each fails on a planted fault | 11 of 11 caught | signoff faults | met |
| hand-off views | each read back; no port of a timing view better than flat by more than 1% of its clock's period | all read; constraints give sign-off's slacks exactly; views at most 6.2 ps better than flat at any port (bars 6.8, 27.1 and 100 ps), up to 41 ps worse | make handoff | met |

Earlier runs and their causes and fixes are in [runs/runs.rst](runs/runs.rst).

## Status

Nothing is open in `signoff/pending`, and the release runs left nothing
pending. The RTL is frozen at commit fd6d97c, the last change of `rtl/`,
made for a failing bench run; no report or test since has called for a
change.

Known weaknesses, each described in the release note:

- The timing views read up to 6.2 ps better than the flat block (hold of
  `fb_data[2]` and `fb_valid`, under the 6.8 ps bar) and 14 to 41 ps worse
  at the response ports, which lose the flat check's credit for the clock
  tree shared by launch and capture (hand-off document, Timing views).
  Release 1.0's views read up to 60 ps better at the response ports, 286 ps
  at `rst_n` and 40 ps at the scan ports.
- Control mutant 90 (the aligner's `start_q` reset value) survives the
  sign-off check. After the release it was proved unable to change any
  output of the aligner, under the start that the control unit gives, by
  k-induction with the multipliers abstracted (run mutant90-proof,
  [runs/mutants.rst](runs/mutants.rst)). Mutant 97 is proved equal in
  function.
- The SRAM macros have typical-only timing, derated by 10%, and their power
  rests on the specification's estimates; one RC set serves every corner.
- The project's own equivalence run (`make equiv`) proves function only,
  with the RTL's unknowns as don't-care, and the sign-off's rtl check
  compares 2,546 of its 34,041 points by 20,000 random cycles, not by proof.
- Scan capture has no constraints and no patterns; only shift is closed and
  tested.

The design is one flat level, so the sign-off's levels check and flat
timing across a hierarchy do not apply: every path is timed in the one
layout.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, the unit tests, the four-state
reset check, the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow at full size through detailed routing, the
floorplan check, the sign-off command's early checks on the placed layout
and its checks of the routed layout (structure, placement, macros, grid,
routing, parasitics, slack and constraints), the equivalence of the routed
netlist with the RTL, and the scan shift through every chain. On a clean
clone with an empty HOME it took 34 minutes at commit cae5d0e, whose
`make -n ci` equals that of 592dacd.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds every stage, builds the hand-off views (a planted fault of the sign-off reads them), runs the whole sign-off, then the project's own checks (four-state reset, scan shift, utilization, SLVT share, M7 reservation, clock report, crossing report) and the power split and worst-path records that read the sign-off's outputs |
| `make release` | `make signoff` with the release bars (`--release`) |
| `make handoff` | the hand-off views of the final layout in `build/handoff/`, each read back (hand-off document) |
| `make faults` | the hand-off views, then the sign-off's faults check alone: each own check on a copy with a planted fault |
| `make crossing-report`, `make clock-report`, `make power-split`, `make path-report` | one own check or record on the built layout |
| `make placement-picture` | `runs/placement.png` from the final DEF |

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
| [doc/spec.rst](doc/spec.rst) | the specification: units, clocks, resets, data flow, physical plan |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, status and the outcome where requests meet |
| [doc/arithmetic.rst](doc/arithmetic.rst) | the bit-exact arithmetic of every unit |
| [doc/units.rst](doc/units.rst) | the signals between the units |
| [doc/flow.rst](doc/flow.rst) | floorplan, grid, clock trees and the derivation of the main sizes |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for the chip: pins, clocks, reset, budgets, power, views |
| [doc/handoff.rst](doc/handoff.rst) | how each hand-off view is made and checked |
| [doc/release-1.0.rst](doc/release-1.0.rst) | release 1.0: contents, sign-off run, hand-off files, known weaknesses |
| [tb/README.rst](tb/README.rst) | the test plan of the top-level testbench |
| [runs/](runs/) | the run table and the record of each run that decided something |
