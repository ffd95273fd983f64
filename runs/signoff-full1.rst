First whole sign-off run
========================

The layout of commit 89ffc89 (flow through detailed routing and fill, GDS
streamed by ``make gds``) was copied to ``build/snap2`` and judged by the
whole sign-off:

    signoff run signoff/adair_dpd.toml -D layout=build/snap2 -j 4

It took 59 minutes at four cores. 26 checks passed, 5 had nothing to judge
(frozen, antenna, rebuilt, levels, faults) and 3 failed:

.. code-block:: text

    FAIL  crossings    fail unlisted/func: 10 crossings with no [[crossing]] entry:
                       rst_n (asynchronous) to u_rstgen.u_sync.stages[1] (clk_fs)
    FAIL  ir           fail drop/VDD: 3.1637 % (at most 3), 22.1 mV at
                       u_correlator.g_lane[1].u_sum_im.u_macro (174.56, 89.328)
    ERROR record       (runs/signoff.csv did not exist yet)
    SIGNOFF FAIL adair_dpd (not signed off): 26 passed; failed: crossings, ir, record

Crossings. rst_n reaches the synchronizer and, by design, the asynchronous
clear or set of dac_valid, rsp_valid and the divided domains' reset
registers. Commit 1667393 lists both in the configuration: the synchronizer
under the reset scheme, and the six registers under scheme "other", with
the reason. No RTL changed.

IR drop. The average drop on VDD was 1.2 mV and the worst 22.1 mV, at the
supply pins of a two-port macro of the correlation engine in the middle of
the core: the drop is local to the narrow macros, where few M5 straps and
vias cross them. The fix goes into the grid script and is judged in the next
run.

Main figures of the run:

=================================== ===================
figure                              value
=================================== ===================
setup slack, worst (func, SS)       +1.2 ps
hold slack, worst (FF)              +3.1 ps
router violations, DRC, LVS         0, 0, pass
placed cells                        98,446
synthesized cells                   83,446
utilization                         62.2%
power (workload)                    243.7 mW
IR drop VDD                         3.16% (limit 3)
bench, coverage, mutants            pass, 100% lines and branches, 30 of 30 and 18 of 20
gatesim, equiv, rtl                 pass
clock skew at register pins         23 ps
=================================== ===================

The project's own layout checks on the same layout (``make -k layout-checks
FLOW_DIR=build/snap2``) met every target: clk_fs insertion at most 348.7 ps
at SS (limit 380), clk_h and clk_q at most 305.4 and 297.0 ps (limit 450),
skew within a domain at most 23.2 ps (limit 60), the clk_fs to divided-clock
arrival difference at crossing registers at most 58.6 ps (limit 60, clk_fs
to clk_q at SS), 60.7% utilization at placement, 25.5% SLVT. The M7 check
passed on the routed tracks, but the blockages covered 32.2% of the M7
tracks, under the third that the top keeps; commit 8802578 widens them to
33.5%.

The setup slack of +1.2 ps was on an input port path (u_ingress.in_data),
where hold repair on the global routes had padded ends that already met
hold. Commit 8802578 repairs hold before setup there, and the flow's reading
of the routed clk_fs slack went from -1.6 to +40.1 ps.
