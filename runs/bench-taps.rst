One testbench for both configurations
=====================================

Up to release 1.2 the top-level testbench compared the ID reset value with
0x44500103 and the exact learning results of ``test=errors`` with constants
of TAPS = 3, so the derivative at TAPS = 4 failed both runs, and coverage
and mutants could not be measured on it. The bench is now told the build's
TAPS by the plusarg ``+taps=N``, which every run of each design description
carries (3 in ``design.json``, 4 in ``designs/adair_dpd_taps4.json``).
Every run compares the ID register with ``{0x445001, N}`` right after the
power-on reset, and ``test=errors`` takes its exact results from tables for
TAPS = 2 to 5 that ``tb/exact_learning.py --write`` generates
(``tb/adair_dpd_exact_tables.sv``). The clock-gate bench
(``tests/bench/adair_dpd_gates_tb.sv``) takes ``+taps`` the same way, for
its count of correlation-sum clock pins (4 * TAPS).

The checks below ran before the release runs, to measure the derivative as
a release would and to see each new check fail once.

Function checks of the sign-off
-------------------------------

``signoff run ... --only lock,design,bench,coverage,mutants``, in a checkout
of the commit named, with its own output folder:

============================= ================ ================ ======================================
check                         adair_dpd        adair_dpd_taps4  note
============================= ================ ================ ======================================
commit                        f91c4a7          9551ee1
bench                         14 of 14, 260 s  14 of 14, 183 s  every run of both benches passes
coverage, lines and branches  100.0%, 100.0%   100.0%, 100.0%   by the top-level bench alone
mutants, all                  100.0% (bar 85)  100.0% (bar 85)  by the top-level bench alone
mutants, control              90.0% (bar 70)   90.0% (bar 70)   18 of 20 by the top-level bench alone
mutants check time            648 s            770 s
============================= ================ ================ ======================================

The first derivative run at commit f91c4a7 failed coverage and mutants,
because the clock-gate bench still expected 12 clock pins on the
correlation sums, the TAPS = 3 count::

    error run: run seed=1 of adair_dpd_gates_tb does not pass: BENCH FAIL at 36304000 ps:
      16 monitors on the correlation sums, expected 12

Commit 9551ee1 gives that bench ``+taps`` too, and the run above passed.

The two configurations draw the same mutants. In both, control mutant 90
(``rtl/dpd_aligner.sv:97``, the reset value of ``start_q``) survives,
mutant 97 (``rtl/dpd_rstgen.sv:100``, ``~scan_mode`` stuck at 1) is caught
by the clock-gate bench only, which does not count at a release, and mutant
108 (``rtl/dpd_control.sv:144``) is judged equivalent by the sign-off. These
are the survivors of release 1.1, which the testbench notes (section
Surviving mutants) show that no test can kill. No check was added to the
bench for them. The proof that mutant 90 changes no output of the aligner
was run again at TAPS = 4 (``TAPS=4 tb/mutants/aligner_formal.sh``, commit
1ad791f, which adds the TAPS option)::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    aligner_formal: PASS

It took 168 s, and the same script at TAPS = 3 passed again in 192 s. The proof of mutant 97 against the final netlist (``make
mutant-equiv-scan``) was not run on the derivative.

Seen to fail
------------

Each new check was run once on a bad input:

======================================== =====================================================================
input                                    outcome
======================================== =====================================================================
``test=config`` with no ``+taps``        ``BENCH FAIL cycle 111: the run needs the build's TAPS as +taps=N,
(product build)                          N from 2 to 5, from the design description``
``test=config +taps=6``                  the same line
``test=config +taps=4`` on the product   ``BENCH FAIL cycle 111: ID reads 44500103: its TAPS field is not the
                                         build's TAPS 4`` and ``register 00 reads 44500103, expected 44500104``
clock-gate bench with no ``+taps``       ``BENCH FAIL at 0 ps: the run needs the build's TAPS as +taps=N``, at
(TAPS = 3 and 4)                         TAPS = 3 and at TAPS = 4
TAPS = 3 table, coefficient 0 of case 0  ``make tables``: ``tables: FAIL: tb/adair_dpd_exact_tables.sv differs
changed from 1088 to 1089                from tb/exact_learning.py's output``; ``test=errors,taps=3``:
                                         ``COEF[0] 04400ff6, expected 04410ff6``
======================================== =====================================================================

The table change was made in a clone of commit f91c4a7 and not committed.
A bench told the other configuration's TAPS is also a planted fault of each
sign-off configuration (``bench_wrong_taps``), which the release runs
judge.

The TAPS = 3 rows of the tables equal the constants that the bench held up
to release 1.2 bit for bit: DELAY_RESULT 0x000C0200 and 0x000C8000,
GAIN_RESULT 0x0021F0E9 and 0x0356F29E, and the same 18 and 6 non-zero
coefficient parts.

Range runs at TAPS = 2 and 5
----------------------------

The requirements accept TAPS from 2 to 5. ``TAPS=N tb/run.sh`` builds the
RTL at N and gives every run ``+taps=N``. In a clean clone of commit
9551ee1 (run taps-range):

========================================= ================ ================
run                                       TAPS = 2         TAPS = 5
========================================= ================ ================
ID read at the start of every run         0x44500102       0x44500105
correlation engine, clk_h cycles a sample 14               27
test=workload, swap, phases, resets       pass             pass
test=learning +delay=19.7                 FAIL             pass
test=learning +delay=20.3                 pass             pass
test=errors                               FAIL             FAIL
test=markers, config                      pass             pass
test=ownership                            FAIL             pass
passed                                    7 of 10          9 of 10
========================================= ================ ================

Every miss comes from a bench constant that holds at TAPS = 3 and 4 only.
In each case the RTL does what the specification gives at that TAPS, and
the reference models agree with it. The exact learning runs pass at both
TAPS, against their tables.

- ``test=errors`` (both). The capture length bounds are fixed at 60 and 76
  refused, 62 and 78 accepted, which holds at TAPS = 3 and 4. The
  specification (section Capture) gives L_min = DELAY_MAX + 3 + (TAPS - 1)
  + max(MIN_SAMPLES, 2N): 60 and 76 at TAPS = 2, so the lengths meant to be
  refused are legal, and 69 and 79 at TAPS = 5, so 62 and 78 are refused
  (STATUS 0x000000C4, BAD_LENGTH).
- ``test=errors`` (TAPS = 2). The impulse case expects ZERO_GAIN because
  the gain sums start at n = 2. They start at n = TAPS - 1 (arithmetic of the
  aligner, section Gain), so at TAPS = 2 the impulse enters the sums, the
  gain is 0 and the solver ends on PIVOT. ``model/aligner.py`` gives the
  same outcome.
- ``test=ownership`` (TAPS = 2). The refused host write goes to COEF[7],
  which does not exist when N = 6, and a write there is ignored (interface
  document, Registers), so no COEF_REFUSED is set.
- ``test=learning +delay=19.7`` (TAPS = 2). The higher-order parts of the
  linear-loop inverse reach 20 units against a bound of 10, which was set
  from a model fit at TAPS = 3. A double-precision fit with two taps gives
  the same parts, so they belong to a two-tap fit of this loop, not to the
  RTL's arithmetic.

A bench that passes over the whole range would take the lengths from TAPS,
write an existing coefficient, expect PIVOT at TAPS = 2 or move the impulse,
and set the linear-loop bound from the model at each TAPS. Those changes
were tried in a copy of the bench outside the project, where
``test=ownership`` at TAPS = 2 and ``test=errors`` at TAPS = 5 then passed;
the PIVOT case and the new bound were not tried. The release keeps the
bench as it stands.
