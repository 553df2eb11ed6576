r56: release 1.9 under the release bars
=======================================

Run r56 is ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean clone of commit a9e96f3,
release 1.9, with an empty build folder. It took 60 min 12 s and ended with exit status 0.

.. list-table:: Verdicts (r56)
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

Every own check passed for the three builds, the stacked IR drop's faulty case among them,
and so did the repair queue's unit test with its five fault cases, the port stream comparison
with release 1.8 (24 of 24 runs equal) with its self-test, and the unit proofs (nine proved,
thirteen fault cases failing). Flat timing of each build closed at 833 ps in both modes, as in
run r55. The databases, DEF, GDS, netlists and SPEF of every level are byte for byte run r55's,
and so are the hand-off sets and their checksums. The only ``FAIL`` lines of the log are the
expected ones of the faulty cases.

Hand-off sets
-------------

``build/handoff/LEVEL/SHA256SUMS``, first 16 digits. Every file is new against release 1.8 but
the constraints, which are release 1.8's.

::

    emt_way
      c6730f4fc9733d03  emt_way.func.sdc
      d70a6651d5152fdb  emt_way.gds
      6498e7a851972d1f  emt_way.lef
      0bb444e7482963da  emt_way.shift.sdc
      c03c1d38c6e49121  emt_way.spef
      b4d0d0bf6e024a05  emt_way.v
      65cc325cf8a642ff  emt_way_FF.lib
      c81d03b53c76fafd  emt_way_SS.lib
      4d123e46ee26c435  emt_way_TT.lib

    emt_way_s3
      c6730f4fc9733d03  emt_way_s3.func.sdc
      5c2d13febc4e1d36  emt_way_s3.gds
      49c0d69bfca9c5a1  emt_way_s3.lef
      0bb444e7482963da  emt_way_s3.shift.sdc
      2470131eadd87e71  emt_way_s3.spef
      5f12654f481c7bf1  emt_way_s3.v
      16b0f5c649e3b6d8  emt_way_s3_FF.lib
      09a059bc0e9ebcb1  emt_way_s3_SS.lib
      6edad01f0d65491f  emt_way_s3_TT.lib

    emt_repair
      beef282c5684817d  emt_repair.func.sdc
      9e93dd1f7fba2ff7  emt_repair.gds
      2f726151f018ef41  emt_repair.lef
      517b7759b65d5f64  emt_repair.shift.sdc
      46cd58abb82b97cf  emt_repair.spef
      68f228bebcacfab9  emt_repair.v
      ed18a398e08e5005  emt_repair_FF.lib
      6e9eda5fbcce89be  emt_repair_SS.lib
      49e86e57a2c62067  emt_repair_TT.lib

    emt_top
      32ea463c484a4b9f  clock_insertion.txt
      308a47ea1cbe5b91  emt_top.func.sdc
      443282fbfcd47ad0  emt_top.gds
      3dbafb900b1a5ba3  emt_top.lef
      4d4b27e54656c59b  emt_top.shift.sdc
      40720cdc6f847e32  emt_top.spef
      aba8aececcc4c26b  emt_top.v
      192640c595267cb8  emt_top_FF.lib
      f6ace72825bfc309  emt_top_SS.lib
      e531f7216527aa04  emt_top_TT.lib
      2038da6154f282ce  flat_timing.txt
      38e9f973bb34701c  htree_taps.txt

    emt_top_quad
      3d42fc136f2a9046  clock_insertion.txt
      308a47ea1cbe5b91  emt_top_quad.func.sdc
      f0aa4ddf8a6a03ae  emt_top_quad.gds
      4401269c9b25af36  emt_top_quad.lef
      4d4b27e54656c59b  emt_top_quad.shift.sdc
      10ed2d2c9f354af5  emt_top_quad.spef
      4ff1b6a54502f862  emt_top_quad.v
      9586210599695928  emt_top_quad_FF.lib
      65805af38ad0c20e  emt_top_quad_SS.lib
      c3a8b760312cd830  emt_top_quad_TT.lib
      e589e39c0cfd5607  flat_timing.txt
      5f24f2756e1a4edb  htree_taps.txt

    emt_top_s3
      33ee9dbf9683d8bf  clock_insertion.txt
      308a47ea1cbe5b91  emt_top_s3.func.sdc
      69fcc368936d4e79  emt_top_s3.gds
      0da26d8a53fe5a54  emt_top_s3.lef
      4d4b27e54656c59b  emt_top_s3.shift.sdc
      58f95ae5395eaad8  emt_top_s3.spef
      8970483f90d427b0  emt_top_s3.v
      055fb6b7ee0d92d2  emt_top_s3_FF.lib
      f322557e41b467a6  emt_top_s3_SS.lib
      56fb73f47d0e6205  emt_top_s3_TT.lib
      b1fde88642c3ee0a  flat_timing.txt
      ece9bffafcbe492b  htree_taps.txt

