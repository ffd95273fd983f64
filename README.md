# Adair-DPD

Adair-DPD is the digital predistorter of one subarray of a millimeter-wave
radio front end, in ASAP7 at 1474.56 MHz. A memory polynomial of orders 1, 3
and 5 predistorts the transmit samples at clk_fs, and an identification loop
on the divided clocks clk_h and clk_q captures the actuator output and the
observed feedback, aligns them, accumulates the indirect-learning
correlations and solves for new coefficients, which swap in on a frame
marker. The block is one flat level, `adair_dpd`, built at TAPS = 3.

![Placement of commit 06236db (run signoff-full2), standard cells coloured by unit: the actuator in the east half with its basis stages by the sample pins at the west edge, the correlation engine round the register files at the centre, the aligner, the solver, and ingress and control to the west, and the SRAM banks along the north and south edges](runs/placement.png)

Standard cells are coloured by unit; buffers without a unit prefix take the unit most common on their nets, and the clock tree counts with clock generation (`make placement-picture`). The routed layout with its grid is in [runs/layout_routed.png](runs/layout_routed.png).

The block signs off: the whole sign-off of commit 06236db gave **SIGNOFF
PASS** (28 checks passed, 5 not applicable), and the project's own checks
passed on the same layout (run signoff-full2,
[runs/signoff-full2.rst](runs/signoff-full2.rst)). The requirements' 85,000
placed cells and 42 SRAM macros were estimates at TAPS = 4; the
specification's section Size gives the plan at TAPS = 3, which the layout
meets.

| target | specification | measured (signoff-full2, commit 06236db) | by | status |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | >= 0 | +33.6 ps | signoff slack | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +9.0 ps (FF) | signoff slack | met |
| skew within each domain | <= 60 ps | 31.8 ps (clk_h, SS) | scripts/clock_report.py | met |
| insertion delay, clk_fs | <= 380 ps | 333.7 ps (SS) | scripts/clock_report.py | met |
| insertion delay, clk_h and clk_q | <= 450 ps | 326.2 ps (SS) | scripts/clock_report.py | met |
| clk_fs to divided-clock arrival difference at crossing registers | <= 60 ps at SS and FF | 28.3 ps (SS), 22.6 ps (FF) | scripts/clock_report.py | met |
| actuator port-to-port latency | <= 16 clk_fs cycles | 15 | bench figure | met |
| actuator throughput | 1,000 samples per 1,000 cycles | 1,000 | bench figure | met |
| correlation engine | <= 18 clk_h cycles a sample at TAPS = 3 (one complex multiply-accumulate per lane and cycle) | 18 | bench figure | met |
| SLVT share | <= 35% of cells | 28.7% | scripts/vt_share.py | met |
| outline | 2:1 at 61% | 357.48 x 178.74 um, 60.7% placed, 62.0% final | scripts/utilization.py, signoff placement | met |
| die area, fixed at RTL freeze | 63,800 to 63,900 um2 | 63,896 um2 | signoff size | met |
| signal layers | M1 to M7 | nothing above M7 | signoff routing | met |
| M7 tracks kept for the top | one third | 33.5% under blockages, 52.5% free | scripts/m7_reservation.py | met |
| static IR drop per rail | <= 3% | VDD 1.20% | signoff ir | met |
| DRC, LVS, equivalence, gate-level simulation | clean | pass | signoff drc, lvs, equiv, gatesim | met |
| coverage, mutants | 90%, 85% and 70% | 100%, 100% and 90% | signoff coverage, mutants | met |
| placed cells | about 98,000 at TAPS = 3 (85,000 was an estimate at TAPS = 4) | 97,916 | signoff placement, scripts/cell_origin.py | met |
| SRAM macros | 40 at TAPS = 3 (42 was an estimate at TAPS = 4) | 40 | signoff macros | met |

Earlier runs and their causes and fixes are in [runs/runs.rst](runs/runs.rst).

## Status

The RTL is frozen at commit fd6d97c, the last change of `rtl/`, made for a
failing bench run. Since then the bench reaches 100% of the RTL's lines and
branches and catches 30 of 30 mutants and 18 of 20 in control logic, and
coverage is part of the checks that CI runs. A later RTL change needs a
reason from a report, the review or a failing test, and is recorded in
`runs/`.

The design is one flat level, so the sign-off's levels check and flat
timing across a hierarchy do not apply: every path is timed in the one
layout.

Nothing is open in `signoff/pending`. The block is built at TAPS = 3; the
choice, the counts and where the layout's 14,470 added cells come from are in
[runs/synthesis-taps.rst](runs/synthesis-taps.rst).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the reference model's self-tests, the unit tests, the four-state
reset check, the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow at full size through detailed routing, the
floorplan check, the sign-off command's early checks on the placed layout
and its checks of the routed layout (structure, placement, macros, grid,
routing, parasitics, slack and constraints), the equivalence of the routed
netlist with the RTL, and the scan shift through every chain. CI runs it
in about 32 minutes. `make signoff` rebuilds every
stage and runs the whole sign-off and the project's own layout checks.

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
| [tb/README.rst](tb/README.rst) | the test plan of the top-level testbench |
| [runs/](runs/) | the run table and the record of each run that decided something |
