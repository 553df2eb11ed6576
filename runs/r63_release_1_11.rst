r63: release 1.11 under the release bars
========================================

Run r63 is ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean clone of commit 80e769b, the
release commit of release 1.11, with an empty build folder, 80 min 16 s, exit 0. The sign-off
command ran with ``--release``, which compares each level's figures with the record that run
r62 wrote.

.. code-block:: text

   SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_way_s3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_repair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS emt_top_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS emt_top_s3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed on each build, as in run r62. The final DEF and GDS of all six levels and
every hand-off set's ``SHA256SUMS`` are byte for byte run r62's, so the figures and checksums
of run r62's record stand for release 1.11. The partitions' hand-off sets are also run r56's.
``runs/signoff.csv`` was compared, not written.
