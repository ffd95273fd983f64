Adair-DPD release 1.0
=====================

Release 1.0 of ``adair_dpd`` is commit 8dfd4bc. It is the block at TAPS = 3
as the specification describes it: the actuator at clk_fs, the capture,
aligner, correlation engine and solver on the divided clocks, 40 SRAM
macros, 97,916 placed cells on a die of 357.48 x 178.74 um in ASAP7. The
RTL has been frozen since commit fd6d97c, and the layout of the release is
byte for byte the one that run signoff-full2 signed off at commit 06236db
(the same sha256 for the final DEF, GDS and netlist).

Sign-off
--------

From a clean checkout of commit 8dfd4bc, ``make release`` built every
stage from synthesis to GDS, ran the whole sign-off with the release bars,
then the project's own checks, and wrote the hand-off views. The run is
recorded as release-1.0 (run record "Release 1.0 run"). The verdict:

.. code-block:: text

   SIGNOFF PASS adair_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending. The four checks with nothing to judge are the frozen
placement (the configuration freezes nothing), antennas (the kit has no
antenna rules), rebuilt views (none is listed) and hierarchical levels (the
block is one flat level). The faults check caught all ten faults planted
in the project's own checks, and the record check found the 18 main
figures within 2% of those that run signoff-full2 recorded (the ones in the
table below are equal to them).

=================================== ==================================
figure                              release-1.0
=================================== ==================================
setup slack, func, SS               +33.6 ps
hold slack, FF                      +9.0 ps
setup slack, shift, SS              +7,079.8 ps
clk_fs insertion, SS                333.7 ps
worst skew in a domain, SS          31.8 ps (clk_h)
crossing arrival difference         28.3 ps (SS), 22.6 ps (FF)
static IR drop, VDD                 1.20%
power, workload at TT               243.9 mW (205.6 mW macros)
utilization, placed and final       60.7%, 62.0%
SLVT share                          28.7%
M7 tracks under blockages           33.5%
bench latency, throughput           15 cycles, 1,000 per 1,000 cycles
correlation engine                  18 clk_h cycles a sample
coverage, lines and branches        100%, 100%
mutants, all and control            30 of 30, 18 of 20
=================================== ==================================

Contents
--------

========================= ==================================================
folder                    content
========================= ==================================================
``rtl/``                  the SystemVerilog of every unit and the wrappers
``model/``                the bit-exact reference model and the
                          floating-point identification
``tb/``                   the top-level testbench, its notes and the
                          surviving mutants' patches and harnesses
``tests/``                unit tests, the four-state reset check, the scan
                          shift test and the planted faults
``constraints/``          the SDC of the func and shift modes
``flow/``                 the layout flow, by stage
``scripts/``              the project's own checks and records, and the
                          hand-off scripts
``tools/``                everything that names the synthesis, layout,
                          simulation and equivalence tools
``signoff/``              the sign-off configuration and the locked limits
``doc/``                  specification, interface, arithmetic, flow,
                          review table, integration notes, hand-off views
``runs/``                 the run table and the record of each run
========================= ==================================================

Hand-off files
--------------

``make handoff`` writes the files below to ``build/handoff/`` from the
release layout, then reads every one of them back. How each is made and
checked is in the hand-off document (Adair-DPD hand-off views), and what the
chip needs to place and connect four copies is in the integration notes.

================================ ==================================================
file                             content
================================ ==================================================
``adair_dpd.gds``                the layout
``adair_dpd.lef``                abstract, with the reserved M7 tracks free
``adair_dpd.v``                  the final netlist
``adair_dpd_CORNER.spef``        parasitics, slow, typical and fast (one
                                 extraction, since the kit has one RC set)
``adair_dpd_MODE_CORNER.sdc``    constraints of func and shift at each corner,
                                 with the port delays resolved
``adair_dpd_MODE_CORNER.lib``    timing views of func and shift at each corner
``crossing_endpoints.tsv``       every inter-clock endpoint with its slack, skew
                                 and crossing structure at SS and FF
``readback.txt``                 the result of reading every view back
================================ ==================================================

Known weaknesses
----------------

- The timing views read better than the flat block at a few ports. The
  response ports read 14 to 60 ps better, because their arcs carry no 5%
  derate; ``rst_n`` reads 167 to 286 ps better, because its bound ignores
  clock latency and the view folds the latency in; ``scan_en`` and
  ``scan_in`` read up to 40 ps better in function. The data ports agree
  within 6.2 ps. The top should keep 5% of the response arcs as margin.
- Control mutant 90 (the reset value of the aligner's ``start_q``)
  survives the sign-off's mutants check. At the release no proof had
  finished. A later run (mutant90-proof, record "Surviving mutants and
  the reset runs") proved it unable to change any output of the aligner by
  k-induction with the multipliers abstracted, under the start that the
  control unit gives, which rests on the reset argument and
  ``test=resets`` rather than on a proof. Mutant 97 (the ``scan_mode``
  term of ``rst_fs``) is proved equal in function.
- The SRAM macros have typical-only timing views, derated by 10% either
  way, so paths through them are estimates at SS and FF. Their power is
  what their views give plus the specification's estimates, so 84% of the
  block's power is an estimate.
- ASAP7 has one set of RC rules, so the three SPEF files are one
  extraction.
- The project's own equivalence run proves function only, with the RTL's
  unknowns taken as don't-care. The sign-off's rtl check compares 2,546 of
  its 34,041 points by 20,000 random cycles rather than by proof.
- Only scan shift is constrained and tested. Scan capture has no
  constraints and no test patterns.
- Power is for the bench's workload at the typical corner, without glitch
  power. No other workload or corner was run.
- Two crossing paths have logic between their registers (the
  configuration FIFO's full flag and the solver's read of the sums); both
  are timed and listed in the crossing report.
- The worst hold slack is +9.0 ps at FF, on a scan hop. Timed flat with a
  top, a block's hold can read 4 to 6 ps worse than alone, which this
  margin covers with little to spare.

Not checked
-----------

- A mirrored placement of the block, and the spacing between instances,
  which the integration notes estimate from the pin counts.
- The stream's DRC and LVS after hand-off other than through the sign-off
  run, which judged the same file.
- The views' clock-tree arcs, pulse widths and pin capacitances; only port
  slacks were compared with the block.
- The reset release edges other than the first rsp_clk edge, which follow
  from the reset logic and were not measured.
