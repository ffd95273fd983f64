Status, ownership, register resets and the aligner's E_x
=========================================================

Six behaviours of the RTL of release 1.2.1 broke the interface document and
the specification at TAPS = 3 and 4 alike. None of them changed a sample on
``dac_data``. Each is mended in the RTL (commits 899a187 and fcb4f60), and
each has a check of the top-level bench that fails on commit c10e91a and
passes on the mended RTL (run status-mend, commits 8bfb885 to 70b5b6c).
The layouts of both configurations were rebuilt by the committed flow from
the mended RTL, but neither has had a whole sign-off yet.

Causes and fixes
----------------

================================ ================================================ ==========================================
case                             cause                                            fix
================================ ================================================ ==========================================
1. COMMIT refused and            the clear of the sticky bits came before the     the refusal is taken first and the clear
CLEAR_STATUS in one COMMAND      refusal in the same clk_q cycle                  after it
2. learn event of a run ended    the event carried the live STATUS one cycle      the outcome and sticky bits are taken as
with CLEAR_STATUS                after the run ended, after the clear             the run ends, the bank bits one edge
                                                                                  later; a run that ends by itself keeps
                                                                                  its outcome as CLEAR_STATUS executes
3. registers follow clk_fs and   SAT_COUNT was a clk_fs counter cleared by        the counter is cleared by ``rst_q`` and
clk_h resets                     ``rst_fs``; CFG_OVERFLOW and BAD_OPCODE were     counts a saturated sample as it leaves
                                 cleared by ``rst_fs_q``; CORR_CYCLES was         valid; the flags are cleared by ``rst_q``
                                 copied every cycle from a clk_h counter          and CLEAR_STATUS; CORR_CYCLES is a clk_q
                                                                                  register copied only while a
                                                                                  correlation run goes on
4. ABORT with a commit pending   the owner was released only with no commit       ABORT releases the owner; the pending
                                 pending                                          commit still keeps both writers out
5. acknowledge                   the owner fell one clk_q cycle after             the owner is masked in the cycle in
                                 COMMIT_PENDING                                   which the acknowledge is seen
6. E_x                           latched in the cycle of the pass end, before     taken one cycle later, as E_y and M(D)
                                 the last word's product reached the              are
                                 accumulator
================================ ================================================ ==========================================

Every register and STATUS bit was checked for the cause of case 3. The other
registers (CONTROL to ALIGN_ITERATIONS, DELAY_RESULT, GAIN_RESULT, COEF and
the learning and sticky STATUS bits) were already reset by ``rst_q`` alone;
COMMIT_PENDING and the owner bits follow the clk_fs reset as the table of
requests that meet gives. The other sums read at the end of a pass (the
search's M(D), E_y and the gain sums) are read a cycle later, or after an
empty period in the fractional passes, and had the last word.

Tests
-----

The new run ``test=status`` (both design descriptions) checks cases 1 to 5,
and ``test=errors`` places LOW_PEAK and LOW_ENERGY one step either side of
their thresholds, from sums that the bench computes from its own samples
(tb/README.rst). On commit c10e91a, in Verilator and in the simulator of the
tools folder alike, ``test=status`` gives 13 mismatches and ``test=errors``
3, at TAPS = 3 and 4, among them::

   STATUS after COMMIT refused with CLEAR_STATUS in one COMMAND reads 00040100, due 00000100
   learn event after LEARN, ABORT and CLEAR_STATUS in one COMMAND carries STATUS 00000000, due 000000a4
   learn event after LEARN with CAPTURE_LENGTH 3 and CLEAR_STATUS in one COMMAND carries STATUS 00000000, due 000000c4
   CORR_CYCLES after a soft reset of clk_h reads 00000000, due 0000105d
   STATUS after a soft reset of clk_fs reads 001c0002, due 001f0002
   SAT_COUNT after a soft reset of clk_fs reads 00000000, due 0000002a
   SAT_COUNT after a soft reset of clk_q reads 00000013, due 00000000
   STATUS after a COEF write, COMMIT and ABORT reads 00000300, due 00000100
   STATUS read 2 cycles after the marker that swaps reads 00000200, due 00000300 or 00000000
   PEAK_MIN 0000fce2 (E_x 9169557, E_y 3290680, T 29806660244040 > M(7) 29806477279801) ended with STATUS 00000402, due LOW_PEAK
   ENERGY_MIN 9169557 equal to E_x (E_y 23400470) ended with STATUS 00000424, due LEARN_DONE

The first version of ``test=status`` left the saturated sample that leaves
valid in the first cycle of a clk_fs reset window (t + 3) out of SAT_COUNT.
Every valid saturated output sample counts (the arithmetic document,
Actuator), so the bench now expects it counted and SATURATED set (commit
70b5b6c); the mended RTL first read one more than that version's model.

The planted fault ``bench_wrong_taps`` of each configuration carries the new
run too. Its product patch, applied to commit 7418034, fails ``test=status``
at start-up (``ID reads 44500103; the build's TAPS is 4``); the faults check
itself was not run.

On the mended RTL:

========================================= ==================================
run                                       result
========================================= ==================================
``make unit``                             every unit passes (actuator
                                          274,997 vectors, control 10 tests)
``tb/run.sh``, ten earlier runs,          pass at TAPS = 3 and 4 (899a187)
``test=status``                           pass at TAPS = 3 and 4 (70b5b6c)
``test=errors``                           pass at TAPS = 3 and 4
``make bench`` (lock, design, bench,      product at 70b5b6c: SIGNOFF
coverage, mutants)                        PARTIAL, 5 passed; bench 15 of
                                          15, coverage 100% lines and
                                          branches, mutants 100% and
                                          control 90% (survivor 90 noted)
``make CONFIG=adair_dpd_taps4 bench``     derivative at 70b5b6c: SIGNOFF
                                          PARTIAL, 5
                                          passed; bench 15 of 15 (23 clk_h
                                          cycles a sample), coverage 100%
                                          lines and branches, mutants 100%
                                          and control 90% (survivor 90
                                          noted)
========================================= ==================================

Layouts
-------

Both layouts were built by the committed flow from the RTL of fcb4f60
(product DEF sha256 ``69920ec5...``, derivative ``1049d4df...``). The flow's
own reports and the clock report (``make clock-report``) read:

==================================== ================== ==================
figure                               adair_dpd          adair_dpd_taps4
==================================== ================== ==================
setup, hold (flow, SS and FF)        +23.6, +2.8 ps     +24.3, +9.2 ps
clk_fs insertion (SS, limit 380)     333.0 ps           366.9 ps
clk_h skew, macro pins included      61.2 ps (FAIL)     43.6 ps
(SS, limit 60)
clk_h insertion, macro pins (450)    377.6 ps           401.6 ps
clock report                         FAIL, one target   targets met
==================================== ================== ==================

On the product's layout, ``signoff run --only
slack,electrical,placement,size,record`` passed all five, with setup +28.4
ps at SS, hold +1.9 ps, die area 63,896 um2 and 82,534 synthesized cells;
its record check passed, 8 of 8 figures within 2% of ``runs/signoff.csv``.
On the derivative's layout, the same run passed slack,
electrical, placement and size, with setup +27.8 ps at SS and hold +7.3 ps,
die area 68,413 um2 and 98,267 synthesized cells. Its record check failed on
setup slack alone: +27.8 ps against +44.8 ps in ``runs/signoff.csv``, more
than 2% of the period (13.6 ps) away, so the derivative's rows need a run
with ``--record`` before its next release.

The product misses its clk_h skew by 1.2 ps: the macro pin of capture bank
``g_xbank[8]`` comes at 377.6 ps, 61.2 ps after the earliest clk_h register
(316.4 ps). The gate delays of the feed banks' gates are 73 to 79 ps
against 64 to 66 ps on the other banks. Three changes were tried and are
not committed: the derivative's routed ECO window for macro pins (42 ps), on the
RTL of 899a187, padded or moved most clk_h macro gates, left the gates of
``g_ybank[12]`` to ``[14]`` late at 467 to 471 ps (the ECO's own measure,
with no feed to climb to) and took the flow's clk_h setup from +87.0 to
+7.5 ps; and a tree stage lateness
of 35 ps in place of 30 left every gate on its feed, so the layout came out
byte for byte the same. The derivative's whole set of macro gate settings
(tree stage reach 40, share 6, climb 2, measure 12, pads and lateness 40,
routed ECO window 42) gave the product four misses at SS in func (clk_h
skew 62.9 ps and crossing arrival differences up to 68.6 ps) and scan_clk
skew of 77.0 ps.

A fourth change, committed in 56a3517 and taken out again after it, gave
late capture bank gates a larger cell in the routed ECO. The capture banks'
ICGx4 gates drive the heaviest clock pins (up to 79 ps of gate delay), and
ICGx8DC is about 20 ps faster there, for 3.6 fF more on its feed. The
results, each by the clock report at SS:

============================================ =========== ======================================
gates given the larger cell                  clk_h skew  other result
============================================ =========== ======================================
none (commit fcb4f60's flow)                 61.2 ps     floorplan check met
15 gates past 50 ps, ICGx5, one at a time    61.0 ps     gains of 3 ps; g_ybank[0]'s feed 3 ps
                                                         later
18 gates past 50 ps, ICGx8DC, one at a time  not read    a register file's gate legalized
                                                         10.53 um from its macro: floorplan
                                                         check FAIL (limit 10 um)
8 gates past 55 ps, ICGx8DC, together        61.7 ps     g_ybank[12], on a shared feed, came
                                                         later and was not chosen
17 gates, three rounds, ICGx8DC              not read    floorplan check FAIL as above
13 capture bank gates, rounds, ICGx8DC       61.8 ps     floorplan check met; the larger
                                                         gates' input load made registers on
                                                         their feeds later (clk_h registers
                                                         316.5 to 370.1 ps against 348.0)
============================================ =========== ======================================

A larger gate makes its own pin earlier but its feed later, and the
registers on that feed with it, so the spread of the clk_h macro pins
(308.3 to 377.6 ps) against the registers' (316.5 to 348.0 ps) is left at
about the same width. The remedy has to act at the tree stage, where each
gate's feed is chosen, or delay the early end of the register window. On the RTL of 899a187 the same flow gave the
product a 63.9 ps miss and the derivative four misses (clk_fs insertion
392.7 ps among them), so each change of the netlist moves these figures by
tens of ps.

The fix that was kept acts at the tree stage. Commit 0d32fb5 sets the
product's ``clock_macro_gate_measure`` to 12, as the derivative's: the tree
stage times the twelve best candidate feeds of each macro clock gate
instead of taking each feed's delay from the first candidate alone. On the
RTL of fcb4f60 the product's layout (DEF sha256 ``d3b1f6cb...``) then read,
by the clock report at SS: clk_h skew with macro pins 55.1 ps, clk_fs
insertion 332.5 ps, clk_h 378.6 ps and clk_q 341.0 ps, every target met;
the floorplan check met; the flow's setup +29.9 ps and hold +8.6 ps. The
derivative's layout at 0d32fb5 is that of 56a3517 byte for byte. Both were
then released from 0d32fb5 (run release-1.3).

Not run
-------

No whole sign-off of either configuration has been run on the mended RTL,
so no release includes the mend; release 1.2.1 stays the one handed off.
The crossing report, equivalence, scan and hand-off checks of the new
layouts were not run in this record; CI ran equivalence and scan shift on
both (below).

CI
--

``bash .ci/run`` on a clean clone of commit e4aab0e with an empty HOME
passed in 4,230 s, while other runs shared the machine: layouts 205 s and
296 s side by side, the product's checks 1,701 s, the derivative's 2,091 s
(both with ``make equiv`` EQUIVALENT and scan shift over eight chains).
Largest process 8.1 GB.

The derivative's rows of ``runs/signoff.csv`` were renewed on its new
layout by ``signoff run --only placement,size,routing,parasitics,slack,power
--record`` (commit 56a3517): setup +27.8 ps, hold +7.3 ps, 170.6 mW,
98,267 synthesized cells, wire length 1,006,290 um.
