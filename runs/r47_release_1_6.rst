r47: release 1.6
================

Release 1.6 is commit 41b8cbb, release 1.5 with the three-slot derivative beside the four-slot
strip and quad. ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean clone of it, with an
empty build folder, took 48 min 49 s and exited 0. It ran the sign-off command under the
release bars, which compare every figure with the record that run r46 wrote:

::

    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_way_s3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_repair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS emt_top_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS emt_top_s3: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s        (each top; 17 of 17 at each partition)

Every own check passed on the strip, the quad and the derivative, as in run r46, and the final
database, DEF, netlist, SPEF and GDS of every level of every build are byte for byte run r46's.
The four-slot strip's top and both partitions are byte for byte run r44's, release 1.5, and so
are their hand-off sets. Timing, power and IR rest on the SRAM's typical-only view, so they are
estimates. The figures of the derivative against the strip are in run r46's record.

A second draw of the derivative top's DRC windows (``signoff run signoff/emt_top_s3.toml
--only drc --seed 2`` on this run's databases) passed: 191 other windows of 952, no marker
outside the 15 rules that stock blocks break too, and none of rule M4.S.2, which the SRAM pins
had shown in a development layout of release 1.3. The first draw took 191 windows as well, so
at most 382 of the top's 952 windows were checked.

Hand-off sets
-------------

SHA-256 of this run's files (first 16 digits). ``build/handoff/emt_top``, ``emt_way`` and
``emt_repair`` are run r44's and r41's (``runs/r41_release_1_4.rst``).

::

    6d2af3c3f01690d6  emt_top_s3/clock_insertion.txt
    308a47ea1cbe5b91  emt_top_s3/emt_top_s3.func.sdc
    16973915c954cdff  emt_top_s3/emt_top_s3.gds
    b76c460007a732a6  emt_top_s3/emt_top_s3.lef
    4d4b27e54656c59b  emt_top_s3/emt_top_s3.shift.sdc
    8fe4160a2e70835e  emt_top_s3/emt_top_s3.spef
    1945c7dfcf5f7d2e  emt_top_s3/emt_top_s3.v
    1e4af96803e9e55a  emt_top_s3/emt_top_s3_FF.lib
    e12fc2b2020e9af3  emt_top_s3/emt_top_s3_SS.lib
    16f33b8a9fc3b433  emt_top_s3/emt_top_s3_TT.lib
    99d581a01e23a741  emt_top_s3/flat_timing.txt
    995a18da3af9d068  emt_top_s3/htree_taps.txt
    c6730f4fc9733d03  emt_way_s3/emt_way_s3.func.sdc
    8fffc8247de24250  emt_way_s3/emt_way_s3.gds
    246285a9252dc380  emt_way_s3/emt_way_s3.lef
    0bb444e7482963da  emt_way_s3/emt_way_s3.shift.sdc
    9a4157052f96c674  emt_way_s3/emt_way_s3.spef
    f43fa6d39ad88c0c  emt_way_s3/emt_way_s3.v
    e201ae059837c2d5  emt_way_s3/emt_way_s3_FF.lib
    dfee462fb0480448  emt_way_s3/emt_way_s3_SS.lib
    72f76157a5a13383  emt_way_s3/emt_way_s3_TT.lib

The quad's set now carries its own cell name. Its constraints, flat timing, tap report and
clock insertion summary are run r44's files byte for byte, and its other files are run r44's
with ``emt_top`` renamed:

::

    7d38d42a8c1d3ba4  emt_top_quad/clock_insertion.txt
    308a47ea1cbe5b91  emt_top_quad/emt_top_quad.func.sdc
    084e773b0a690700  emt_top_quad/emt_top_quad.gds
    ff9c9ef431946617  emt_top_quad/emt_top_quad.lef
    4d4b27e54656c59b  emt_top_quad/emt_top_quad.shift.sdc
    c96e63d5af575ca8  emt_top_quad/emt_top_quad.spef
    06537e9b03b08af4  emt_top_quad/emt_top_quad.v
    58dbf0bc3e663806  emt_top_quad/emt_top_quad_FF.lib
    504c9293ea05d7c9  emt_top_quad/emt_top_quad_SS.lib
    392131219b220a39  emt_top_quad/emt_top_quad_TT.lib
    32ce2b1f038220b3  emt_top_quad/flat_timing.txt
    411f0a62721723be  emt_top_quad/htree_taps.txt

The derivative's layout
-----------------------

.. image:: images/emt_top_s3_routed.png
   :width: 100%
   :alt: routed emt_top_s3 with the four three-slot ways, the channels and the centre column

The derivative's routed top, drawn from the final DEF: the ways' abstracts, the stations in the
channels and the top's logic over and under the repair partition in the centre column.
