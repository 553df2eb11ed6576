r15: make signoff from a clean checkout
=======================================

``make signoff FLOW_THREADS=8`` on a fresh clone of commit 38c8149, with an empty build
folder. It synthesized and laid out every level to GDS, wrote the hand-off views, ran the
sign-off command whole on the way, the repair partition and the top in turn, and then the
project's own checks on the final databases. It took 23 min 48 s and exited 0.

.. code-block:: text

   SIGNOFF PASS emt_way: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS emt_repair: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup func SS: WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift FF: WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS insertion core_clk: 440.6 to 501.1 ps over 16987 flip-flops, limit 595 ps
   PASS skew core_clk: 60.5 ps, limit 100 ps
   PASS tap-spread: 12.6 ps, limit 20 ps, from u_way3 at 181.3 ps to u_way2 at 193.9 ps
   PASS hold-buffer-area emt_repair: 2739 hold buffers, 186.4 of 2064.8 um2 of cells (9.03%), limit under 10%
   SCAN SHIFT PASS: 45 chains of 75 to 546 flops
   XPROP PASS

No check failed. Every figure equals that of r14, whose databases were built step by step
in the working tree, and the recorded sign-off figures did not change, so the flow repeats
exactly at eight threads. The timing figures rest on the SRAM's typical view and are
estimates.

Not run: a DRC of all 1,232 windows of the top (the sign-off command checks 247 at this
size), and the Murphi models (``make model``), which are outside this target.

Repeated at commit 0dcd7ae, with the content-keyed stamps and GDS files written without
time stamps: the same three verdicts and every check passed, with the same figures, in
22 min 4 s. CI (``make ci`` on a clean clone, empty HOME) passed at the same commit in
8 min 52 s.
