r60: release 1.10 under the release bars
========================================

Run r60 is ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean checkout of the release commit
1f8dd6e with an empty build folder, 57 min 37 s, exit 0.

.. code-block:: text

   SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_way_s3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_repair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS emt_top_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS emt_top_s3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level passes the release bars, the record check against run r59's record among them, and
every own check passes on each build as in run r59. The final DEF and GDS of all six levels and
every hand-off set's ``SHA256SUMS`` are byte for byte runs r59's and r56's, so the hand-off sets
of release 1.10 are release 1.9's, with the checksums that run r56's record gives.
