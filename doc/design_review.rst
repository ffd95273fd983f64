Adair-DPD design review
=======================

Rows R1 to R11 are the findings of the Adair-DPD design review, which
worked concrete cases through the plan with the requirements alone: cases of
ordinary operation, cases of limits, errors and mode changes, and a
recomputation of the budgets. Rows S1 to S5 are further cases of the same
kinds, found in the specification after it was written. Rows G1 to G4 are
the findings of the release 1.1 review of the clock gates that were added
to meet the power goal (see the specification, Power). Rows D1 to D4 are
the findings of the review of the derivative at TAPS = 4 (see the
specification, Derivative at TAPS = 4). Rows E1 to E5 are the findings of
the release 1.2.1 review of the plan to mend the testbench so that one bench
serves both configurations, read for ways in which the mended bench could be
weaker than the one before it or pass a wrong build. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench runs are named by
their plusargs (``test=NAME``) in ``tb/adair_dpd_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With divided clocks made by registers, a clk_fs register changing on a
       shared edge is seen by clk_q logic at once in RTL but a cycle later in
       the netlist, so a swap lands on different samples.
     - high
     - clk_h and clk_q come from clock gates on the root, whose output
       follows clk_fs in the same step; divided resets come from registers
       on their own clocks.
     - ``test=phases`` and ``test=swap`` on RTL and, through gate-level
       simulation, on the netlists
   * - R2
     - A soft reset of one side of a crossing structure leaves the other side
       stale: old FIFO words replay, a lone acknowledge unlocks the shadow
       bank, a reset waits behind a full response FIFO.
     - high
     - Structures that span two domains reset by the OR of both resets;
       soft resets are decoded in the ingress and run by dpd_rstgen.
     - ``test=resets``: soft resets of each domain alone and of all three
       together, in every cycle from a READ to its response (1 to 16 cycles
       after it) and from a COMMIT to the swap distance (1 to 28 cycles
       after it), each followed by an access in the first slot taken after
       the reset and a READ in the slot before it that must be dropped
   * - R3
     - rsp_valid, a synchronously reset register, stays 1 with a stale word
       while clk_q is stopped in reset.
     - medium
     - dac_valid and rsp_valid clear asynchronously on rst_n; rsp_clk stops
       low in reset.
     - ``test=resets``: rst_n low for its minimum of 2 ns with words held
       under back-pressure, and in every cycle of a READ and of a COMMIT as
       for R2, with samples going on and a sample, a marker and READs in the
       first slots taken after the release; four-state reset simulation
   * - R4
     - A capture started at the parser's marker decode records samples from
       before the marker and always ends on the marker's bubble; a very short
       capture wraps its counts.
     - high
     - A marker flag travels the actuator pipeline; the capture starts on the
       first valid output after the flagged bubble; a minimum length L_min
       is enforced.
     - ``test=errors`` (BAD_LENGTH, shortest and longest capture),
       ``test=learning``
   * - R5
     - Muted feedback, a delay beyond the search range, a clipped coefficient
       or an output overflow go through unflagged.
     - high
     - Energy, peak and delay-range checks; whole-solution clip check; the
       actuator saturates and counts.
     - ``test=errors``, ``test=markers``
   * - R6
     - A tagged word enters the tap delay lines as a sample and disturbs the
       next outputs.
     - medium
     - The input register forces the sample to zero in a tagged or empty
       slot.
     - ``test=markers``
   * - R7
     - A Farrow window that starts at y(n + D) extrapolates for delays just
       below an integer.
     - medium
     - Centred window y(n + D - 1) to y(n + D + 2), mu in [0, 1), D steps when
       mu wraps, search from D = 1.
     - ``test=learning`` at delays 19.7 and 20.3; aligner unit test
   * - R8
     - A delay line matching the divider register pushes clk_fs insertion
       over 380 ps, and is not cancelled in shift.
     - high
     - One mux at the root, then a buffer for clk_fs and clock gates for
       clk_h and clk_q.
     - ``scripts/clock_report.py`` on the signed-off layout: clk_fs
       insertion 333.7 ps at SS, worst skew in a domain 31.8 ps, crossing
       arrival difference 28.3 ps at SS and 22.6 ps at FF (run signoff-full2,
       commit 06236db); shift-mode hold in sign-off
   * - R9
     - The unit cell counts were low; the outline sized from them runs at 66%.
     - medium
     - Counts corrected, layout buffers added, the outline recomputed from
       the first synthesis.
     - runs/ synthesis record
   * - R10
     - The actuator placed mid-band leaves the west crowded and a long path to
       the dac pins.
     - medium
     - Actuator and shadow bank at the east, one forward register stage,
       latency 15 of 16.
     - placed layout picture; ``test=workload`` latency figure
   * - R11
     - The stock 10 um halo does not fit 16 banks in a row.
     - medium
     - 2 um halos, 5 um double and 3 um end channels, kept free of cells.
     - floorplan check in CI
   * - S1
     - A host coefficient load and a solver result can be committed as one
       mixed bank.
     - high
     - The shadow bank has one owner from first write to the swap's
       acknowledge; the other writer is refused.
     - ``test=ownership``
   * - S2
     - A soft reset of clk_h during alignment or correlation leaves the
       learning sequencer waiting.
     - high
     - Every learning state that depends on clk_fs or clk_h ends with
       RESET_ABORT on a reset of that domain; units stop when their start
       falls.
     - ``test=ownership``
   * - S3
     - A marker sent right after a commit passes the coefficient stage before
       the commit arrives, so the swap comes a frame late.
     - medium
     - The specification gives the commit-to-marker distance that swaps and
       the outcome for an earlier marker; COMMIT_PENDING shows the state.
     - ``test=swap``
   * - S4
     - Divided domains see their first clock edge after rst_n without reset
       and can send a stale response.
     - high
     - rst_h and rst_q are set asynchronously by rst_n and released on their
       own clocks.
     - ``test=resets``: power-on from a random start state (the simulator's
       random initialisation) with rst_n low for 2 ns, and the rst_n cases of
       R3; gate-level simulation repeats every run from three random starts
       and from all ones
   * - S5
     - A soft reset of clk_fs holds the dividers, so the other half of each
       crossing gets no clock edge in reset.
     - high
     - Only the synchronized rst_n holds the dividers; soft resets last 32
       clk_fs cycles, 8 of clk_q.
     - ``test=resets``: every soft reset case of R2, with rsp_clk checked to
       rise every 4 clk_fs cycles through each window
   * - G1
     - Unit clock gates that close while their domain's reset is asserted
       give the aligner, correlation engine and solver registers no edge in
       reset. These registers reset synchronously, so they would keep their
       power-up values.
     - high
     - A unit gate must stay open while its reset is asserted, while macro
       gates may close in reset. No unit gate is built in release 1.1. The macro
       gates close in reset because their enables reset to 0, which is safe
       because the macros have no reset.
     - ``test=resets`` of the locked testbench on RTL and netlists; the
       four-state run from X with the gates in place (run release-1.1)
   * - G2
     - Unit gates that follow the unit's start level close before the unit
       has returned to idle.
     - high
     - No unit gate is built, so nothing can close early. Each macro gate
       follows the accesses of its macro or port exactly.
     - ``test=workload`` and the two ``test=learning`` runs (delays 19.7 and
       20.3) of the locked testbench (run release-1.1)
   * - G3
     - An ICGx1 into a 256x64 clock pin, hung where release 1.0 hung the
       pin, lands the pin at about 470 ps, 140 ps after its registers. The
       clock pin of a north bank is at the far end of its channel. Unit
       gates that are not listed to the tree builder leave 1,573 clock pins
       on one ICGx1.
     - high
     - Each macro gate is an ICGx4 in the place of the release 1.0 leaf
       buffer, one per clock pin, and a north bank's gate stands at the
       channel's mouth. Each gate is fed one or two levels above a nearby
       register's clock net, chosen to centre its macro pin among the
       registers of its clock, at most two gates to a net two levels up.
       The clock report judges each macro pin against every register of
       its domain. No unit gate is built.
     - the clock report on the final layout at SS and FF, macro and gate
       clock pins included, with the clock-pin slew (runs gates-try7 and
       release-1.1)
   * - G4
     - In shift a gate held open by ``scan_mode`` passes no edge in the
       timer, so the macro clock pins behind the new gates have no clock.
     - medium
     - The shift constraints define a generated clock at every macro gate
       output, sourced at that gate's clock pin with the parent shift clock
       (scan_clk_h or scan_clk_q) as master. The divider gates' copies are
       sourced at their gates' clock pins as well.
     - the sign-off's unconstrained-endpoint check in shift; the shift rows
       of the path report; the scan shift simulation through every chain
       (run release-1.1)
   * - D1
     - At TAPS = 4 the die is about 14 um wider and 7 um taller and the
       actuator's clk_fs loads grow by 28%, so the product's tree, which
       closed at 374.8 of 380 ps of clk_fs insertion and 58.1 of 60 ps of
       clk_h skew, would miss.
     - high
     - A budget for each tree level drawn from the product's clock report
       with the derivative's distances and sink counts
       (``flow/adair_dpd_taps4/clock_budget.toml``), a trial tree measured
       against it, and the derivative's own clock settings, aiming at about
       10 ps to spare on each limit.
     - the clock report on the derivative's final layout at SS and FF, with
       at least 13 ps to spare on every limit (run release-1.3-taps4), and
       the level report
       (``make clock-levels``), which misses 14 of the budget's 36 rows
       (run taps4-clock); the clock report again on the layout whose grid
       was rebuilt before routing, every limit met (run taps4-grid)
   * - D2
     - A TAPS-dependent stage in a shared file would renumber unnamed
       generate blocks of the TAPS = 3 netlist, and unit gates added as a
       power reserve would change the product's trees, reopening a product
       that closed within 2 ps.
     - high
     - The product's synthesized netlist, DEF and GDS stay those of release
       1.1 byte for byte. Derivative-only settings are in
       ``flow/adair_dpd_taps4/``, and every new flow step is off in the
       product's settings.
     - a rebuild at TAPS = 3 after each shared change, its sha256 against
       release 1.1's (run taps4-clock); the release run compares it again
   * - D3
     - As a second level, the derivative would make the product's sign-off
       depend on it, so one derivative miss would leave the unchanged product
       not signed off.
     - high
     - The derivative is a second sign-off configuration of the same design
       (``signoff/adair_dpd_taps4.toml``), signed off and released on its
       own, with its open items under its own name.
     - a sign-off run per configuration, each with its own verdict
   * - D4
     - An extra actuator stage at TAPS = 4 would take the latency to 16
       cycles, while the testbench checks every output at 15.
     - high
     - The latency stays exactly 15 cycles. The longer sum is retimed within
       the existing stages.
     - the testbench's latency figure on the derivative's RTL (15 cycles,
       ``make CONFIG=adair_dpd_taps4 bench``); the netlist runs of the
       derivative's whole sign-off (runs taps4-record and taps4-record-2)
   * - E1
     - Every source of TAPS was a design description that fell back to 3: if
       the derivative's description lost its define and plusarg, synthesis,
       RTL, bench, read-back and every goal would pass at TAPS = 3 (18
       correlation cycles is under a maximum of 23, and the derivative had
       no die-area goal).
     - high
     - A run without ``+taps`` fails. The limits take the correlation
       cycles exactly (18 in the product, 23 in the derivative) and the
       derivative's die area (68,350 to 68,450 um2, its release 1.2
       outline).
     - the bench's start-up check (a run with no ``+taps`` fails, run
       bench-taps); the goals of the sign-off of each configuration (run
       release-1.2.1)
   * - E2
     - Result tables outside the bench could drift, or be copied from the
       design's own mismatch lines.
     - high
     - The tables are written only by ``tb/exact_learning.py --write``;
       ``make tables`` writes them again in CI and fails on any difference;
       their TAPS = 3 rows equal the earlier constants bit for bit; they are
       released with the bench by their sha256.
     - ``make tables`` in ``make ci``; one table entry changed by one LSB
       fails both ``make tables`` and ``test=errors`` (run bench-taps)
   * - E3
     - The derivative's mutant draw may leave survivors, and checks in the
       further bench do not count at a release.
     - medium
     - Checks that answer a survivor go into the main bench and are listed
       with their mutant. Coverage and mutants of the derivative are
       measured before the release, and every check that depends on the
       bench runs again after its last edit.
     - the coverage and mutants checks of both configurations (runs
       bench-taps and release-1.2.1)
   * - E4
     - Locking the bench after the releases could lock a file that no
       release ran; locking it before would leave a survivor unanswerable.
     - medium
     - Both releases run from one commit after the last bench edit, and the
       release note gives the sha256 of its bench and tables.
     - run release-1.2.1 (release note, section Testbench)
   * - E5
     - A plusarg that reached ``test=config`` alone would leave every other
       run taking TAPS from the design, and wrong-TAPS cases would be one-off
       records.
     - high
     - Every run compares the ID register's TAPS field with ``+taps`` at
       start-up, the exact learning tables are picked by it, and a bench
       told the other TAPS is a planted fault of each configuration's
       sign-off.
     - the planted fault ``bench_wrong_taps`` of ``signoff/adair_dpd.toml``
       and ``signoff/adair_dpd_taps4.toml`` (run release-1.2.1)
