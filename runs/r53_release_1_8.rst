r53: release 1.8 under the release bars
=======================================

Run r53 is ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean clone of commit c46d367,
release 1.8, with an empty build folder. It took 56 min 37 s and ended with exit status 0.

.. list-table:: Verdicts (r53)
   :header-rows: 1

   * - Level
     - Verdict
     - Release bars (record items)
   * - ``emt_way``
     - SIGNOFF PASS, 29 checks passed
     - 17 of 17
   * - ``emt_way_s3``
     - SIGNOFF PASS, 29 checks passed
     - 17 of 17
   * - ``emt_repair``
     - SIGNOFF PASS, 28 checks passed
     - 17 of 17
   * - ``emt_top``
     - SIGNOFF PASS, 30 checks passed
     - 18 of 18
   * - ``emt_top_quad``
     - SIGNOFF PASS, 30 checks passed
     - 18 of 18
   * - ``emt_top_s3``
     - SIGNOFF PASS, 30 checks passed
     - 18 of 18

Every own check passed for the three builds, flat timing of each closed at 833 ps in both
modes, as in run r52. The databases, DEF, GDS, netlists and SPEF of every level are byte for
byte run r52's, and so are the hand-off sets and their checksums. Every level but the
derivative's top is byte for byte release 1.7's (run r49). The only ``FAIL`` lines of the log
are the expected ones of the power report's and the stacked drop's faulty cases.

Hand-off set of the derivative
------------------------------

``build/handoff/emt_top_s3/SHA256SUMS``, first 16 digits. The LEF and the constraints are
release 1.6's, byte for byte, and every other file is new. The sets of ``emt_way_s3`` and
``emt_repair`` are release 1.6's.

::

    3a632893de621ffd  clock_insertion.txt
    308a47ea1cbe5b91  emt_top_s3.func.sdc
    f59632f5015ee3e2  emt_top_s3.gds
    b76c460007a732a6  emt_top_s3.lef
    4d4b27e54656c59b  emt_top_s3.shift.sdc
    27f6929493c6ca04  emt_top_s3.spef
    8760c9c2b155875f  emt_top_s3.v
    e4130a12d060a076  emt_top_s3_FF.lib
    9bba9665f7aca76b  emt_top_s3_SS.lib
    74cc50b9aa42469f  emt_top_s3_TT.lib
    4ae23c67560f3bc4  flat_timing.txt
    4745690bb086a3bd  htree_taps.txt
