Sign-off of the first routed layout, without decks and simulation
=================================================================

The first layout that the flow routed at TAPS = 3 (the flow of commit
dc6dab9, copied to a folder of its own) was judged by the sign-off command
with the checks that need no GDS and no simulation:

    signoff run signoff/adair_dpd.toml -D layout=build/snap1 -j 4 \
      --only size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

Twelve checks passed, among them slack (setup +1.2 ps, hold +3.1 ps at
the worst corner), clocks, electrical, routing and sdc. Three failed:

.. code-block:: text

    ERROR structure    yosys exited with 1: final.v:150747: ERROR: Cannot add cell
                       `\scan_en_tree_0_103' because a signal with the same name was already created
    ERROR crossings    (the same)
    FAIL  parasitics   SS: 139 of 109143 loaded nets have no or partial parasitics
                       (unrouted or open?): scan_en_tree_0_103, scan_en_tree_0_105, ...

The buffers of the scan enable tree carried the names of the nets that they
drive. The netlist reader refuses such a netlist, and the 139 nets without
parasitics are exactly the tree's nets, whose names the extraction could not
tell from the buffers'. Commit b9d2d7d names each buffer apart from its net
(``scan_en_tree_L_I_buffer``). The next run (signoff-full1) judges the result.

========== ============ ==========
check      snap1        after fix
========== ============ ==========
structure  error        see full1
crossings  error        see full1
parasitics 139 nets     see full1
slack      +1.2 ps      see full1
========== ============ ==========
