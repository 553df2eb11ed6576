r22: whole sign-off of release 1.1
==================================

``make signoff`` from a clean checkout of commit 2ef1338 with an empty build folder, at
``FLOW_THREADS=8``: synthesis and layout of every level to GDS with its views, the sign-off
command on the way, the repair partition and the top in turn with ``--record``, the project's
own checks on the final databases, and the hand-off set. It took 22 min 59 s and exited 0.
The timing figures rest on the SRAM's typical view with a 10% derate, so they are estimates.

.. code-block:: text

   SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup func SS: WNS 19.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func SS: WNS 31.7 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 10.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift FF: WNS 10.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS insertion core_clk: 433.5 to 464.1 ps over 17089 flip-flops, limit 595 ps
   PASS skew core_clk: 30.6 ps, limit 100 ps
   PASS tap-spread: 2.6 ps, limit 20 ps, from u_repair at 180.5 ps to u_way3 at 183.1 ps
   PASS spread-balanced: 0.9 ps as balanced, with the surroundings, limit 20 ps
   PASS spread: 3.0 ps on the extracted wires of build/emt_top/6_final.spef, limit 20 ps
   PASS hold-buffer-area emt_top: 985 hold buffers, 68.9 of 2075.8 um2 of cells without spares (3.32%), limit under 10%
   PASS spares-kept emt_way: 224 spares against 3_3_place.spares, every one in its place and cell
   SCAN SHIFT PASS: 45 chains of 75 to 546 flops
   XPROP PASS

The run differs from run r21 only by the well tap cells beside the H-tree's buffers, and gave
the same timing, tap spread and hold buffers. The sign-off figures went into
``runs/signoff.csv``, for the release bars of run r23 to compare with. No item of the sign-off
command needed an entry in a level's configuration for the spare cells or the drawn tree's
special and fixed wiring.

The worst setup path of the top at sign-off (+18.5 ps) runs from ``lrn_valid`` to the learn
port's command clock gate, and in flat timing (+19.9 ps) from the repair partition's lost-event
register to the top's event counter ``gen_counter[5]``. The repair partition's flip-flops lead
the ways' by about 10 ps at SS, because its delay line of five buffers is 7 ps short of the
way's tree, which helps that path. The spread moved +2.1 ps from the balanced tree, against
an aim of 2 ps (run r20).

Not run: the protocol models (``make model``, see run r23), and DRC
outside the 247 windows of the top and 55 of the way that the sign-off command samples.
