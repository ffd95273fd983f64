Adair-DPD runs
==============

Each row is a run that decided something; its record is beside this table,
in the file of   the run's name.
Slacks are the worst at any corner, in ps, from the sign-off command where
it ran and from the flow's own report otherwise. Overflow is the global
router's, DRC the detailed router's violations.

================== ======= ============ ======== ====== ====== ======== ===== ================================
run                commit  stage        setup    TNS    hold   overflow DRC   area and cells
================== ======= ============ ======== ====== ====== ======== ===== ================================
synthesis-taps     777f7fb synthesis    (est.)   -      -      -        -     81,607 cells at TAPS = 3,
                                                                              97,290 at TAPS = 4
signoff-snap1      dc6dab9 routed       +1.2     0      +3.1   0        0     sign-off without decks: 12 pass,
                                                                              structure, crossings and
                                                                              parasitics fail on names
signoff-full1      89ffc89 GDS          +1.2     0      +3.1   0        0     98,446 placed cells, 62.2%,
                                                                              13,569 um2 of cells
flow-8802578       8802578 GDS          +40.1    0      +9.5   0        0     flow's reading after hold-first
                                                                              repair; sign-off slack +46.9
ir-grid            16a720a GDS          +23.9    0      +9.3   0        0     flow's reading; power and IR
                                                                              sign-off: VDD 1.20%, VSS 1.06%
signoff-full2      06236db GDS          +33.6    0      +9.0   0        0     SIGNOFF PASS; 97,916 placed
                                                                              cells, 62.0%, 13,449 um2 of cells
power-split        06236db GDS          +33.6    0      +9.0   0        0     243.9 mW at TT split by domain,
                                                                              unit and category; macros 205.6 mW
worst-paths        06236db GDS          +33.6    0      +9.0   0        0     worst path of each clock, pair and
                                                                              port group on sign-off's SPEF
handoff-views      06236db GDS          +33.6    0      +9.0   -        -     hand-off SDC at sign-off's slacks;
                                                                              views within 6.2 ps at data ports
own-check-faults   01198a8 own checks   -        -      -      -        -     9 of 9 planted faults caught
                                                                              (10 of 10 in release-1.0)
mutants            596644d RTL          -        -      -      -        -     reset run from a random start;
                                                                              mutant 97 proved in function
release-1.0        8dfd4bc GDS          +33.6    0      +9.0   0        0     release: SIGNOFF PASS, 30 passed,
                                                                              nothing pending; layout of 06236db
mutant90-proof     c431887 RTL          -        -      -      -        -     mutant 90 proved by k-induction,
                                                                              multipliers abstracted (144 s);
                                                                              record in mutants.rst
release-1.0.1      592dacd GDS          +33.6    0      +9.0   0        0     release: SIGNOFF PASS, 30 passed,
                                                                              11 of 11 faults; layout of 06236db;
                                                                              views within +6.2 / -41.0 ps of flat
gates-try1         -       GDS          +24.1    0      +9.2   0        0     working tree, first gated layout:
                                                                              158.85 mW; clock report missed
                                                                              (crossing 64.2 ps)
gates-try7         e06b27a GDS          +35.5    0      +8.1   0        0     flow's reading; clock report met,
                                                                              clk_h register and macro pairs
                                                                              58.1 ps; record clock-gates-1.1
signoff-record-1.1 e06b27a GDS          +40.0    0      +9.2   0        0     whole run with --record:
                                                                              160.2 mW; faults 9 of 12 (three
                                                                              stale patterns), 12 of 12 after
power-split-1.1    e06b27a GDS          +40.0    0      +9.2   0        0     160.2 mW split; macros' Liberty
                                                                              power 94.6 -> 11.6 mW; unit
                                                                              gates left out (at most ~4 mW)
release-1.1        444148d GDS          +40.0    0      +9.2   0        0     release: SIGNOFF PASS, 30 passed,
                                                                              12 of 12 faults; 160.2 mW; layout
                                                                              of signoff-record-1.1
worst-paths        3ff5aed GDS          +40.0    0      +9.2   0        0     record rewritten for the release
                                                                              1.1 layout with the gate enable
                                                                              groups, equal to the sign-off
taps4-clock        76bbf88 GDS          +31.1    0      +9.1   0        0     derivative, eleven runs to
                                                                              clk_h pairs 37.7 ps (SS); flow's
                                                                              reading; record taps4-clock
taps4-record       76bbf88 GDS          +36.3    0      +8.0   0        0     derivative, whole run with
                                                                              --record: FAIL on IR drop 4.16%
                                                                              and TAPS = 3 bench constants;
                                                                              171.3 mW
taps4-grid         ae993e5 GDS          +39.2    0      +9.5   0        0     derivative, grid rebuilt before
                                                                              routing: IR 0.61% both rails;
                                                                              placement and trees unchanged;
                                                                              flow's reading; clocks met
taps4-faults       cce3264 GDS          -        -      -      -        -     derivative's eight planted
                                                                              faults, faults 8 of 8
taps4-record-2     cce3264 GDS          +44.8    0      +9.4   0        0     derivative, whole run with
                                                                              --record: OPEN on the TAPS = 3
                                                                              bench constants alone; 171.4 mW
release-1.2        185a8f5 GDS          +40.0    0      +9.2   0        0     product: SIGNOFF PASS, 30 passed,
                                                                              12 of 12 faults; layout of
                                                                              release 1.1 byte for byte
release-1.2        185a8f5 GDS          +44.8    0      +9.4   0        0     derivative: SIGNOFF FAIL (not
                                                                              signed off) on bench, coverage,
                                                                              mutants, gatesim (tb/pending);
                                                                              layout of taps4-record-2
taps4-faults-2     eadca24 GDS          -        -      -      -        -     derivative's twelve planted
                                                                              faults on the release 1.2
                                                                              layout, faults 12 of 12
bench-taps         9551ee1 RTL          -        -      -      -        -     bench told TAPS: both benches 10
                                                                              of 10, coverage 100%, mutants
                                                                              100% and 90% in both
                                                                              configurations (product at
                                                                              f91c4a7)
taps-range         9551ee1 RTL          -        -      -      -        -     bench built at TAPS = 2: 7 of
                                                                              10; at TAPS = 5: 9 of 10, each
                                                                              miss a bench constant
taps4-record-3     9551ee1 GDS          +44.8    0      +9.4   0        0     derivative, --record: SIGNOFF
                                                                              PASS, 29 passed; rows of
                                                                              runs/signoff.csv unchanged
release-1.2.1      9551ee1 GDS          +40.0    0      +9.2   0        0     product: SIGNOFF PASS, 30
                                                                              passed, 13 of 13 faults; layout
                                                                              of release 1.1 byte for byte
release-1.2.1      9551ee1 GDS          +44.8    0      +9.4   0        0     derivative: SIGNOFF PASS, 30
                                                                              passed, 13 of 13 faults; layout
                                                                              of release 1.2 byte for byte
status-mend        fcb4f60 GDS          +23.6    0      +2.8   -        0     product, flow's reading: clk_h
                                                                              skew 61.2 ps of 60 (FAIL)
status-mend        fcb4f60 GDS          +24.3    0      +9.2   -        0     derivative, flow's reading:
                                                                              clock targets met
status-mend        56a3517 GDS          +27.8    0      +7.3   -        0     derivative: placement, size,
                                                                              routing, parasitics, slack and
                                                                              power with --record; rows renewed
status-mend        0d32fb5 GDS          +29.9    0      +8.6   -        0     product, flow's reading: twelve
                                                                              feeds timed per macro gate; clk_h
                                                                              skew 55.1 ps, clock targets met
release-1.3        0d32fb5 GDS          +34.7    0      +7.5   0        0     product: SIGNOFF PASS, 30 passed,
                                                                              13 of 13 faults; 159.9 mW; first
                                                                              sign-off ended out of memory
release-1.3-taps4  0d32fb5 GDS          +27.8    0      +7.3   0        0     derivative: SIGNOFF PASS, 30
                                                                              passed, 13 of 13 faults; 170.6 mW
================== ======= ============ ======== ====== ====== ======== ===== ================================
