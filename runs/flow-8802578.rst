Flow run at commit 8802578: hold repaired before setup on the global routes
===========================================================================

The first whole sign-off (run signoff-full1) had +1.2 ps of setup slack on
an input port path into ``u_ingress.in_data``. Hold repair on the global
routes had padded ends that already met the hold margin and spent their
setup slack. Commit 8802578 repairs hold before setup there, widens the M7
blockages from 32.2% to 33.5% of the tracks, stamps the stages by the
content of their inputs and adds the scripted ECO stage on the routed
database. The layout of that commit was built with ``make final`` and read
twice: by the flow's own final report, and by the sign-off command's slack
and electrical checks alone (``signoff run ... --only slack,electrical``),
so no verdict of a whole run belongs to it.

The flow's final report (``reports/6_final.summary``):

.. code-block:: text

   setup clk_fs     worst slack     40.1 ps at u_actuator.pair_im[1][24]$_SDFF_PP0_/D
   setup clk_h      worst slack     82.7 ps at u_aligner.prod[3][28]$_SDFF_PP0_/D
   setup clk_q      worst slack     59.1 ps at u_solver.vec_im[231]$_DFFE_PP_/SE
   setup rsp_clk    worst slack    618.0 ps at rsp_data[25]
   setup total negative slack 0.0 ps
   hold worst slack 9.5 ps
   utilization: 61.94%

The sign-off command's checks on the same layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 465 s
   PASS  slack        39 of 39 items passed, 466 s
   figures: period_ns=0.67817 setup_slack_ns=0.046923 hold_slack_ns=0.009117
   SIGNOFF PARTIAL adair_dpd (not signed off): 2 passed; ...

============================= ============== =================
figure                        signoff-full1  flow-8802578
============================= ============== =================
setup, flow's reading         -1.6 ps        +40.1 ps
setup, sign-off (func, SS)    +1.2 ps        +46.9 ps
hold, sign-off (FF)           +3.1 ps        +9.1 ps
M7 tracks under blockages     32.2%          33.5%
============================= ============== =================

The denser grid of commit 16a720a (run ir-grid) later took about 16 ps of
this setup margin. Nothing else of the sign-off was run on this layout, and
its build folder was reused by later runs, so these excerpts are all that
is kept of it.
