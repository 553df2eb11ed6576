r21: first whole sign-off with spares, the drawn H-tree and the top's chains along its tree
==========================================================================================

``make signoff`` from a clean checkout of commit ff74aaa with an empty build folder, at
``FLOW_THREADS=8``, in 23 min 46 s. The partitions gave SIGNOFF PASS. The top gave SIGNOFF
FAIL on one item of its LVS, and every own check passed. All timing figures rest on the SRAM's
typical view with a 10% derate, so they are estimates.

.. code-block:: text

   SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  lvs          6 of 7 items passed, 282 s
           fail wells: 1 n-wells reach no tap (fill every row): 385.884,41.2425 um
   SIGNOFF FAIL emt_top (not signed off): 28 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The point lies in the column of the H-tree's branch buffers at the centre. Run r20 had given
each buffer of the tree a placement blockage of two sites on either side, to keep other
cells' M2 away from its stacks. Filler placement leaves a blockage empty, so the n-well of one
branch buffer was cut off from its row's taps. Each blockage is now a well tap cell, which
keeps the other cells away in the same way, joins the buffer's wells to the row's and taps
them (commit 2ef1338). The top's LVS alone then passed on a rebuild of the top from its tree
stage (``signoff run signoff/emt_top.toml --only lvs``, 7 of 7 items), with the same timing
and tap spread as below.

Figures of this run, repeated by run r22 but for the top's LVS:

.. code-block:: text

   PASS setup func SS: WNS 19.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 10.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS tap-spread: 2.6 ps, limit 20 ps, from u_repair at 180.5 ps to u_way3 at 183.1 ps
   PASS spread: 3.0 ps on the extracted wires of build/emt_top/6_final.spef, limit 20 ps
   PASS hold-buffer-area emt_top: 985 hold buffers, 68.9 of 2075.8 um2 of cells without spares (3.32%), limit under 10%
   SCAN SHIFT PASS: 45 chains of 75 to 546 flops
