r50: release 1.7 under the release bars
=======================================

Run r50 is ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean clone of commit 6e61737,
release 1.7, with an empty build folder. It took 51 min 10 s and ended with exit status 0.

.. list-table:: Verdicts (r50)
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

Every own check passed for the three builds, the channel check among them, as in run r49. The
databases, DEF, GDS, netlists and SPEF of every level are byte for byte run r49's, and so are
the hand-off sets and their checksums. The only ``FAIL`` lines of the log are the expected
ones of the power report's and the stacked drop's faulty cases.

Hand-off set of the strip
-------------------------

``build/handoff/emt_top/SHA256SUMS``, first 16 digits. The constraints are release 1.6's, and
every other file is new. The partitions' sets are release 1.6's, byte for byte.

::

    5cc541810c86ee1f  clock_insertion.txt
    308a47ea1cbe5b91  emt_top.func.sdc
    92e0447dc72cbec1  emt_top.gds
    abedcbf54b246184  emt_top.lef
    4d4b27e54656c59b  emt_top.shift.sdc
    c90ca228cdcedd9d  emt_top.spef
    9703674d95dda12b  emt_top.v
    20ebf58276322181  emt_top_FF.lib
    feecd5d4487913ea  emt_top_SS.lib
    13f0a492dcbb0455  emt_top_TT.lib
    70b6acab266c388d  flat_timing.txt
    2755a062753ce505  htree_taps.txt

The LEF differs from release 1.6's in its pins only: 221 of the 506 signal pins stand
elsewhere along their edges, within their groups' spans, by up to 3.712 um. The README and the
integration notes of the release commit said the pins stayed where they were, and the commits
after it correct that.
