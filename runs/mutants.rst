Surviving mutants and the reset runs
====================================

The whole sign-off of commit 06236db (run signoff-full2) left two control
mutants alive. We re-ran the check on commit 11f9773 with the bench as it
stood, to see them again:

    signoff run signoff/adair_dpd.toml -j 4 --only bench,coverage,mutants --out build/signoff/base

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 131 s
   PASS  bench        14 of 14 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 593 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs

Neither mutant can change a port in a mode that the specification allows,
so no test can kill them. Mutant 97 is proved equal in function. Mutant 90
is proved, by k-induction with the multipliers abstracted, unable to change
any output of the aligner under the start that the control unit gives it.
Both remain survivors of the sign-off check, which the control bar (14 of
20) allows.

Mutant 97, the scan_mode term of rst_fs
---------------------------------------

The mutant drops ``& ~scan_mode`` from ``rst_fs``. In function
``scan_mode`` is 0 and the two are the same logic. In shift the mutant holds
the clk_fs domain in reset while a release sequence or a clk_fs soft reset
is still counting, where the RTL holds it free. The specification defines
only the clocks and the chains in shift (rsp_clk at the scan clock, the
chains from scan_in to scan_out), and rst_fs reaches neither: it goes to the
ingress, the actuator, the capture and the control unit, not to dpd_clkgen,
and the RTL ties scan_out low. Everything else that the mutant changes in
shift is what the clk_fs registers capture, which the netlist replaces with
chain data in shift and which the specification leaves undefined. We
therefore prove it equal in function only.

    make mutant-equiv-scan EQUIV_NETLIST=/var/cache/adair_dpd/rel/build/adair_dpd/6_final.v \
      EQUIV_STAGES=/var/cache/adair_dpd/rel/build/adair_dpd/synth/stages

.. code-block:: text

   patch tb/mutants/rst_fs_scan_mode.patch
   netlist /var/cache/adair_dpd/rel/build/adair_dpd/6_final.v, physical-only cells left out 124624
   mode replace, constants scan_mode=0,scan_en=0
   golden_x dont_care (findings: full_case, x)
   reference 0 s, check 50 s
   exit 0
   mutant_equiv: PASS

The exit status 0 is the only pass. The checker's verdict lines of this and
the next two jobs are quoted in the tools document, section Surviving
mutants.

Mutant 90, the reset value of the aligner's start_q
---------------------------------------------------

With ``start_q`` reset to 1 the aligner leaves IDLE for LAUNCH on the first
clk_h edge after ``rst_h_q`` falls, when ``start`` is 0. On the next edge
``start_q`` is 0 again and the sequencer returns to IDLE, having set only
``d_pass`` to 1. LAUNCH issues no bank access and no multiplier operation.
``d_pass[0]`` does steer the operands that the multipliers take in every
cycle, so the products differ while the aligner is idle, but nothing takes
a result from them before a run starts, and every run sets ``d_pass`` again
when it leaves IDLE. So nothing reaches the aligner's outputs. The case that would show it, a start in the first
clk_h cycle after the reset, cannot occur: ``align_start`` is a clk_q
register that rst_q clears, and a clk_h reset drops it through RESET_ABORT
two clk_q cycles into its window of 16 clk_h cycles. The bench checks what
the specification gives for this case in every reset of ``test=resets``:
STATUS.LEARN_BUSY stays 0, no learn event arrives, and DELAY_RESULT,
GAIN_RESULT and CORR_CYCLES read 0.

A proof at the ports of the whole block, from reset, ran out of its budget.
It was run before the targets existed, as ``make mutant-equiv-aligner``
now runs it with ``EQUIV_BUDGET=1200``:

    python3 tools/mutant_equiv.py --patch tb/mutants/aligner_start_reset.patch \
      --netlist /var/cache/adair_dpd/rel/build/adair_dpd/6_final.v \
      --stages /var/cache/adair_dpd/rel/build/adair_dpd/synth/stages \
      --out build/mutant_equiv/aligner_start_reset --budget 1200

.. code-block:: text

   constants scan_mode=0,scan_en=0, reset rst_n=0 for 8 cycles
   golden_x dont_care (findings: full_case, x)
   reference 1 s, check 942 s
   exit 2

No answer is a failure. The points that it left open lie in the actuator's
output registers, far from the aligner, so it is the comparison of the
whole block from reset that did not settle. We did not run the unchanged
RTL in that mode to confirm this. We then compared the aligner alone, in a wrapper
(``tb/mutants/aligner_env.sv``) that gives it the start of the control unit
(0 at the first clk_h edge after ``rst_h_q`` falls) and leaves every other
input free, by a sequential miter in Yosys and ABC:

    tb/mutants/aligner_miter.sh tb/mutants/aligner_start_reset.patch 1200

.. code-block:: text

   miter: i/o =  203/    1  lat = 2599  and = 103473  lev = 70       (path shortened)
   No output failed in 19 frames.  Time =    20.89 sec
   Reached limit on the number of timeframes (20).
   aligner_miter: FAIL, ABC exit 124

The bounded check found no difference in 20 clk_h cycles, which is not a
proof, and the unbounded engines were still at work when the time limit
stopped them after 21 minutes.
Because the idle products differ, the two designs differ in many
registers while idle, and the equality of the outputs rests on an
invariant that ties those registers to the state. The solvers have to find
it over 2,599 latches, eight 17 x 17 multipliers among them. A proof by
hand-written invariants was not attempted.

The second try ran ABC by hand on the same miter:

    timeout 1500 yosys-abc -c "read_aiger build/aligner_miter/aligner_start_reset/miter.aig; print_stats; scorr -F 2 -v; print_stats; pdr -T 1200; print_stats"

The signal correspondence printed nothing in 25 minutes and the time limit
ended it, so property-directed reachability never started, and this try
did not prove mutant 90 either.

Mutant 90 by induction with invariants
--------------------------------------

The third try is a k-induction in SymbiYosys with invariants written by
hand. Its passing run, with the multipliers abstracted, is run
mutant90-proof of the run table (commit c431887). The harness (``tb/mutants/aligner_formal.sv``) holds the aligner and
the mutant side by side with the inputs of ``aligner_env.sv``: one start,
gated to 0 in the first clk_h cycle after a reset, and the same free
configuration and bank read data for both. Every register powers up at 0,
which is the reset state, and ``rst_h_q`` is free in every cycle. The
property compares every output in every cycle. The invariants say that
``start_q`` differs only in the cycle after a reset, the state only in
the cycle after that (IDLE against LAUNCH), ``d_pass`` only while both
copies are idle with no multiplier operation, and the products only while
``op`` and ``pop`` are OP_NONE. Every other register of the aligner and its
divider is equal in every cycle. The operands of the eight multipliers are
also compared whenever ``d_pass`` agrees.

With the real multipliers the base case passed, but neither yices nor z3
finished the induction step in 30 minutes (harness of commit ca23b94). The
step needs the two sets of eight 17 x 17 products to be equal wherever
their operands are, and neither solver settles that bit by bit. The runs
on that harness were made with sby by hand, on the files that the script
copied and the prove task of the ``.sby``:

=========================================== ======================================================
run                                         outcome
=========================================== ======================================================
prove, depth 3, yices, first invariants,    base case passed in 1 s, induction step still open
free start with a reset in cycle 0          after 30 minutes, stopped
prove, depth 1, yices, first invariants     induction failed in 44 s: nothing kept "in reset"
                                            and "one cycle after reset" apart, so the state
                                            invariant could fail. The harness now asserts that
                                            the two never hold together.
prove, depth 1, yices, after that fix       induction step open after 30 minutes, stopped
prove, depth 1, yices and z3, registers     induction step open after 6 minutes in both,
starting at 0                               stopped
prove, depth 1, yices, with the operand     induction step open after 6 minutes, stopped
invariant
prove, depth 1, z3, with the operand        base case passed, induction step open after
invariant (commit ca23b94)                  30 minutes, stopped
bmc, depth 8, yices                         no assertion failed in 8 cycles (4 s)
bmc, depth 24, yices                        step 9 still open after 15 minutes, stopped
=========================================== ======================================================

The harness therefore abstracts the multipliers. The script copies the
RTL of both designs into the build folder, patches the mutant's copy, and
in both copies replaces the registered product ``op_a[m] * op_b[m]`` with
an input port ``product``. The harness drives each copy's port from an
input of its own, which the solver chooses freely in every cycle, and
assumes for each of the eight multipliers that the two copies' products
are equal in every cycle where their operands are equal. The reset of the
product registers is kept. The abstraction is sound because every run of
the real pair of designs is also a run of the abstract pair, in which the
solver chooses the real products, and those meet the assumption because
equal operands give equal products. Equal outputs in every run of the
abstract pair thus prove equal outputs of the real pair. No invariant had
to be dropped, since none of them speaks of a product's value, only of
when the two copies' products agree. The script stops if the multiplier
line or the port line is not found exactly once in a copy, and it was seen
to stop on a patch that changes the multiplier line. The products are
inputs of the harness because an ``anyseq`` attribute on an internal net
was not kept by the front end, and that net read as a constant 0.

    tb/mutants/aligner_formal.sh tb/mutants/aligner_start_reset.patch prove

.. code-block:: text

   engine_0.basecase: Status returned by engine for basecase: pass
   engine_0.induction: ##   0:02:22  Temporal induction successful.
   engine_0.induction: Status returned by engine for induction: pass
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:24 (144)
   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   aligner_formal: PASS

The model holds all 36 assertions of the harness and the 8 product
assumptions. The runs on the abstract harness (commit 62c8f74):

=========================================== ======================================================
run                                         outcome
=========================================== ======================================================
prove, depth 1, z3, by the script           PASS, induction passed in 142 s, 144 s in all
prove, depth 1, yices, by hand on the       PASS, induction passed in 67 s, 68 s in all
files that the script copies                (88 s and 90 s in an earlier run)
bmc, depth 8, yices, mutant 90              no assertion failed in 8 cycles (41 s)
prove, depth 1, z3, stuck start mutant      induction failed on the ``start_q`` invariant in
                                            1 s, DONE (UNKNOWN, rc=4), aligner_formal: FAIL
bmc, depth 8, yices, stuck start mutant     DONE (FAIL, rc=2), see below
=========================================== ======================================================

The proof holds for the aligner under the start that the control unit
gives it. That start rests on the argument above (RESET_ABORT clears
``align_start``) and on ``test=resets``, not on a proof of the control
unit. The base case starts from the all-zero power-up state only.

To see that the abstract harness can fail, we ran it on the mutant that
holds ``start_q`` at 0 (``tb/mutants/control/aligner_start_stuck.patch``),
which the bench kills:

    tb/mutants/aligner_formal.sh tb/mutants/control/aligner_start_stuck.patch bmc

.. code-block:: text

   summary:   failed assertion aligner_formal._witness_.check_1801 at aligner_formal.sv:157.7-157.31 step 1
   summary:   failed assertion aligner_formal._witness_.check_1797 at aligner_formal.sv:155.7-155.56 step 1
   failed assertion aligner_formal._witness_.check_1700 at aligner_formal.sv:133.5-133.33 step 4   (from the task's FAIL summary)
   DONE (FAIL, rc=2)
   aligner_formal: FAIL, sby exit 2

The ``start_q`` invariants fail in step 1, and the output property itself
(line 133) in step 4, as the first search pass starts. The run took 5 s.
The prove task on the same mutant fails its induction step on the
``start_q`` invariant and reports UNKNOWN, which the script also counts as
a failure.


Checks seen to fail
-------------------

Each of the new checks was run once on an input that must fail:

============================================== ================================================
input                                          outcome
============================================== ================================================
bench with the first sample after rst_n        BENCH FAIL cycle 497: dac_valid 0, expected 1
expected in slot 5
bench with the first READ after rst_n          BENCH FAIL cycle 601: READ in the first slot
expected in slot 16                            after rst_n returned deaddead
miter on a mutant that holds start_q at 0      bmc2: output 0 asserted in frame 4, "Networks
(``tb/mutants/control``)                       are not equivalent", aligner_miter: FAIL
``tb/mutants/control/rst_fs_release.patch``     different, first at dac_valid, exit 1,
through ``make mutant-equiv-control``          ``mutant_equiv: FAIL``
============================================== ================================================

Bench after the change
----------------------

``test=resets`` now starts from a random state with rst_n low for 2 ns,
places rst_n and the four soft reset sets in every cycle from a READ to its
response (1 to 16 cycles) and from a COMMIT to the swap distance (1 to 28),
and makes an access in the first slots taken after each reset. It passes on
the RTL. On the RTL a clk_fs soft reset drops a READ sent 1 to 10 cycles
before it and lets one sent 11 or more cycles before it through, and rst_n
drops it at every distance up to 16. The sign-off check, run on commit
596644d, which holds the bench as it is now:

    signoff run signoff/adair_dpd.toml -j 3 --only bench,coverage,mutants --out build/signoff/bench

.. code-block:: text

   PASS  bench        14 of 14 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 748 s
           note: survivor 90 (control): rtl/dpd_aligner.sv:97: bit 0 of a constant inverted in 'if (rst_h_q) begin', in the logic of u_aligner.start_q
           note: survivor 97 (control): rtl/dpd_rstgen.sv:100: '~scan_mode' stuck at 1, in the logic of u_actuator.rst_fs

============================== ======================= =======================
figure                         before (commit 11f9773) after (commit 596644d)
============================== ======================= =======================
runs                           10                      10
RTL simulation, all runs       10.4 s                  12.4 s
lines covered                  100% (1690 of 1690)     100% (1690 of 1690)
branches covered               100% (672 of 672)       100% (672 of 672)
mutants caught, all            30 of 30 (1 proved      30 of 30 (1 proved
                               equivalent)             equivalent)
mutants caught, control        18 of 20 (1 proved      18 of 20 (1 proved
                               equivalent)             equivalent)
============================== ======================= =======================

The resets run itself takes about 0.4 s of the 12.4 s. Gate-level
simulation of the new run was not done here. It runs in the whole sign-off,
from the simulator's own starts.
