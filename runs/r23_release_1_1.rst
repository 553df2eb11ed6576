r23: release 1.1
================

Release 1.1 is commit 0144e48. We cloned it afresh, with an empty build folder, and ran
``make signoff RELEASE=1 FLOW_THREADS=8``: synthesis and layout of every level to GDS with its
views, the sign-off command with its release bars on the way, the repair partition and the top
in turn, the project's own checks on the final databases, and last ``make handoff``. It took
23 min 15 s and exited 0. The timing figures rest on the SRAM's typical-only view, derated by
10%, so they are estimates.

.. code-block:: text

   SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_repair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS setup func SS: WNS 19.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 10.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS tap-spread: 2.6 ps, limit 20 ps, from u_repair at 180.5 ps to u_way3 at 183.1 ps
   PASS spread: 3.0 ps on the extracted wires of build/emt_top/6_final.spef, limit 20 ps
   PASS spares-kept emt_top: 260 spares against 3_3_place.spares, every one in its place and cell
   SCAN SHIFT PASS: 45 chains of 75 to 546 flops
   XPROP PASS

The release bars compared every recorded figure with the record of run r22 and found them
equal (``PASS record`` with 17 of 17 items at the way and the repair partition, 18 of 18 at the
top). The final databases, the top's SPEF and its GDS are byte for byte those of run r22.

Release 1.1 against release 1.0
-------------------------------

Release 1.0's figures are those of runs r16 and r18 (``runs/r18_release_1_0.rst``), release
1.1's those of runs r22 and r23. Sign-off slacks are the sign-off command's, flat figures the
project's flat timing across the levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r16, r18)
     - Release 1.1 (r22, r23)
   * - standard cells placed, spares apart
     - 59,965
     - 59,869
   * - standard cells final, spares apart
     - 72,648
     - 69,884
   * - spare cells
     - none
     - 1,390 (260 at the top, 224 in each way, 234 in the repair partition)
   * - utilization at placement, way and repair
     - 52.8%, 59.9%
     - 52.9%, 60.7% (with the spares)
   * - hold buffers, top, way, repair
     - 7.22%, 5.12%, 5.52%
     - 3.32%, 4.87%, 5.44% (spares apart)
   * - SLVT share, top, way, repair
     - 5.0%, 0.0%, 0.3%
     - 5.9%, 0.0%, 0.3% (spares apart)
   * - setup at SS, way, repair, top
     - +25.1, +180.0, +28.7 ps
     - +43.8, +195.9, +18.5 ps
   * - setup at SS, flat
     - +21.2 ps
     - +19.9 ps
   * - hold at FF, way, repair, top
     - +12.9, +9.4, +12.4 ps
     - +12.4, +9.8, +12.2 ps
   * - hold at FF, flat (both modes)
     - +5.9 ps
     - +10.2 ps
   * - hold at SS, flat
     - +30.7 ps
     - +31.7 ps
   * - tap spread as balanced
     - 0.6 ps (placement estimates)
     - 0.9 ps (drawn wires and measured surroundings)
   * - tap spread extracted, top alone
     - 17.2 ps
     - 3.0 ps
   * - tap spread extracted, flat, SS and FF
     - 17.4 ps, 13.8 ps
     - 2.6 ps, 5.0 ps
   * - insertion, flat, SS
     - 450.5 to 514.2 ps
     - 433.5 to 464.1 ps
   * - insertion, flat, FF
     - 292.1 to 332.8 ps
     - 274.4 to 310.0 ps
   * - skew, flat, SS and FF
     - 63.7 ps, 40.7 ps
     - 30.6 ps, 35.6 ps
   * - IR drop VDD and VSS, top
     - 1.32%, 1.42%
     - 1.33%, 1.42%
   * - IR drop VDD and VSS, way
     - 0.67%, 0.53%
     - 0.52%, 0.62%
   * - IR drop VDD and VSS, repair
     - 0.26%, 0.26%
     - 0.13%, 0.13%
   * - IR drop through the top and a way, VDD and VSS
     - 1.99%, 1.96%
     - 1.84%, 2.05%
   * - release run
     - 27 min 27 s (r18)
     - 23 min 15 s (r23)

The flip-flop counts of the insertion rows differ by the 102 spare flip-flops, which the tree
clocks with their neighbours. The top's worst setup at sign-off moved from the event counters
to the learn port's input ``lrn_valid`` (+18.5 ps), and the event counters fed by the repair
partition stay the worst flat path (+19.9 ps).

Not run or not checked
----------------------

- The protocol models (``make model``), which are outside the release run. Run after it, the
  target failed on its own recipe at the first weakened variant, whose expected error stopped
  the recipe shell before the exit status was tested. With the recipe fixed (commit 462fe32)
  it passed in 7 min 7 s: 9,895,768 states of the message model and 23,232,840 of the
  pipeline model without an error, and all eight variants caught.
- DRC outside the windows that the sign-off command samples (247 of the top's 1,232 and 55 of
  the way's 272).
- No ECO has used a spare cell, and no route has run over the final database's fixed H-tree
  wiring.

Hand-off set
------------

``build/handoff/LEVEL/SHA256SUMS`` of this run:

.. code-block:: text

   emt_top
   ef17c395800e15e2d0e5e19a3d0de3e76e12587518615ef6e8ae7084e76970e7  clock_insertion.txt
   494da4666c8017691c7aa63bb662365c69db30364b438645fbd0189a9bee8cbc  emt_top.func.sdc
   48cb0b5e053f20fd9e3fb2826c1d12ce52df2dcba7c25516c009b413e7cc8fa9  emt_top.gds
   77a3f8065e5c09e95f5c5792457bb67ba368bb08332dd35a3c143a32fcdc6320  emt_top.lef
   0c1329f83efcec6d13b8cdf9f55234455421a9a3816d3284bc12e54039aa52e9  emt_top.shift.sdc
   f914139157e7587c90a3eb5a4f9bb9bc30f1e5f242be72d75c0353ead3a2d19c  emt_top.spef
   4df33a48307f8862fa6c678b64034361ff21984304b91fc2124484cbee46cfde  emt_top.v
   bcb1e035c09c26d135fc25da4d957660b61952ecab410d1030bfe54bedfb1050  emt_top_FF.lib
   8e544c4a1c118165aee0c7e47e5bbb3a56df94f87a450868c85b6f666222c400  emt_top_SS.lib
   8df1d9ab6a11cc14766f9e2f7e875ef1ff775f4c796a97d5b31aa550e40239c2  emt_top_TT.lib
   41465f98ab5d34f1245da81413add678a92d71d93bd5c2941cea96837bc72ce5  flat_timing.txt
   db7f36b4d04735f53b1872a93949db79fd3deb5e362905a0e60cd6a38976f70a  htree_taps.txt

   emt_way
   ad19ea3cfa3acf7db31480cd9f1de4d34501d58d944b818355fefa6a7ea272f6  emt_way.func.sdc
   5427cef321950836d3494b74ef9ec1e6a20e8c0e3d89aa12f31da37879a2afe3  emt_way.gds
   cf226c4f40fc4cbba1bee9f02d1e3290fb2a88f2a34143dda5204dbfad745614  emt_way.lef
   ae63b65614bb6613494145d00f3997baf5256c59c58872ffe0fa40ae2d72f80b  emt_way.shift.sdc
   51a0b7c35d9712466ea54db50e0c38696ad8683fbb960d6590b329a1f6703e78  emt_way.spef
   7c4fc2ca537e03ac8b331c4007693b713e08aff4c49142e0d39e7d57993bdf36  emt_way.v
   02825e3ba14e3a0f10f5a4b226d24e1ac01fcd9627a3c6e79f8f136a45181028  emt_way_FF.lib
   9a0e09d3f214dd7c77d7436aaeb8fa6a5e5d86165ac4fc718f1bc8c3533a63f3  emt_way_SS.lib
   c9054ddfea509a6440b6f446ccf984e96acf72c9cef3f802c648116e5c225fd7  emt_way_TT.lib

   emt_repair
   0e7a0cfcb218a3668d35a5f6ee5811c3753f509da52cc0877c24f122def9f2a5  emt_repair.func.sdc
   04234adf42d2fa563dafab29b2b8db33dbd4043bcc4851000e14498b4aa05e15  emt_repair.gds
   4873c49fb577ff6e1f27f06952ce85ba78b21942c019bc66e665c52a1fdd5e02  emt_repair.lef
   517b7759b65d5f640b1333d22dd8c4719c9e59d44360ae59b6764b6b9fbcd6ad  emt_repair.shift.sdc
   3e1508f2dc52ff2db1a1fa437c89d66bb250ee2dff86c9917ff3a5ce0e1433ca  emt_repair.spef
   ac30dc86580e828178d962bf4d1d9541ff960e328db2a4cce1d9a1beb2be47ef  emt_repair.v
   7fafddc2a400e68dab9eac887ce7c650b57a2dda7af8c13989acf43a458a697e  emt_repair_FF.lib
   5e016ed46730065f4d476038407bba56c0fe4d22a80d3e840a0e235dba26f512  emt_repair_SS.lib
   0c355057ba36278886dc9a98e36a72c3e8b0096daa9ea3de95cfd4556b0ffe24  emt_repair_TT.lib
