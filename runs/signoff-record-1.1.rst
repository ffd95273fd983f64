Sign-off record of release 1.1, run signoff-record-1.1
======================================================

The release bars compare the main figures with ``runs/signoff.csv``, within
2%. The macro gates of release 1.1 moved power from 243.9 to 160.2 mW and
every layout figure a little, so the file had to be written again from the
release's layout before the release run could pass. This run did that, as a
run of its own.

The layout was the final DEF of the working build of commit e06b27a (run
gates-try7 in the clock gates record), with GDS by ``make gds`` and the
hand-off views by ``make -j 4 handoff``, then::

    signoff run signoff/adair_dpd.toml -j 6 --record

from 21:45 to 22:50 (65 minutes). Its DEF, GDS and netlist have the sha256
``9dbf3dd9...``, ``87659776...`` and ``b04480ee...``.

Verdict
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 619 s
   PASS  power        4 of 4 items passed, 1226 s
   PASS  clocks       22 of 22 items passed, 3072 s
   PASS  mutants      2 of 2 items passed, 3008 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       9 of 12 items passed, 797 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL adair_dpd (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Three planted faults could not be planted: ``floorplan_pin_side``,
``m7_reserved_wire`` and ``scan_chain_cut`` found their place in the copied
layout by release 1.0's coordinates and net names (``0 matches of ...``).
Commit c9547b1 makes each find its place by pattern. On a copy of this
layout each then planted its fault and the check it targets failed with
the expected message (``port dac_valid is at (0.04 65.82), not on the right
edge``, ``1 tracks under the routing blockages carry a wire or via``, and the
cut SI pin). The faults check was then run alone on the same build and layout
(``signoff run ... --only faults``, at commit 444148d):

.. code-block:: text

   PASS  faults       12 of 12 items passed, 714 s

The figures written by the record run do not depend on the faults.

Figures written
---------------

=================================== ============ ============
figure                              release 1.0  this run
=================================== ============ ============
power_mw                            243.854      160.191
setup_slack_ns (func, SS)           0.033566     0.040045
hold_slack_ns (FF)                  0.008966     0.00916
cell_area_um2                       13448.9      13559
synth_cells                         83446        82569
timed_endpoints                     56920        57012
wire_length_um                      929638       901771
=================================== ============ ============

The other nine figures (bench figures, areas, exceptions, periods) are
unchanged. Besides, the static IR drop fell from 1.20% to 0.58% (4.09 mV at
a correlator macro), the control mutants rose from 90% to 95% with the
further bench, and no macro or register clock pin has a slew over 25.2 ps
at TT (limit 60 ps).
