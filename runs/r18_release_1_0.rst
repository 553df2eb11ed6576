r18: release 1.0
================

Release 1.0 is commit 7993a61. We cloned it afresh, with an empty build folder, and ran
``make signoff RELEASE=1 FLOW_THREADS=8``: synthesis and layout of every level to GDS with
its views, the sign-off command with its release bars on the way, the repair partition and
the top in turn, the project's own checks on the final databases, and last ``make handoff``.
It took 27 min 27 s and exited 0. The timing figures rest on the SRAM's typical-only view,
derated by 10%, so they are estimates.

.. code-block:: text

   SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_repair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS setup func SS: WNS 21.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift FF: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS insertion core_clk: 450.5 to 514.2 ps over 16987 flip-flops, limit 595 ps
   PASS skew core_clk: 63.7 ps, limit 100 ps
   PASS tap-spread: 17.4 ps, limit 20 ps, from u_way0 at 185.5 ps to u_way2 at 202.9 ps
   PASS spread-extracted: 17.2 ps on the extracted wires of build/emt_top/6_final.spef, limit 20 ps
   PASS hold-buffer-area emt_repair: 1398 hold buffers, 109.4 of 1982.0 um2 of cells (5.52%), limit under 10%
   SCAN SHIFT PASS: 45 chains of 75 to 546 flops

The release bars compared every recorded figure with the record of run r16 and found them
equal (``PASS record 18 of 18 items passed`` at the top). Every final database and SPEF is
byte for byte that of r16 (the checksums in the worst paths record of r17), so the paths
recorded there are those of the release, and every figure in the README's targets table is
this run's as well as r16's.

CI (``make ci`` through ``.ci/run`` with an empty HOME) passed on a clean clone of 03bdfec,
the release commit's parent, which differs from it only by the worst paths record, in 9 min.

Hand-off set
------------

``build/handoff/LEVEL/SHA256SUMS`` of this run:

.. code-block:: text

   emt_top
   b5ddc635db9d4577ba0c1b32b1d715f0c1511395d736f20131bba55d5b4b98eb  clock_insertion.txt
   494da4666c8017691c7aa63bb662365c69db30364b438645fbd0189a9bee8cbc  emt_top.func.sdc
   3d0f3cfe187153bf2b2836db5539d9dd3e3992d900828f08866e653b22d8c9b6  emt_top.gds
   d0d68256eaefe140850f38e7330a8cba842d7d69f72890755b3d1eccbda519b5  emt_top.lef
   0c1329f83efcec6d13b8cdf9f55234455421a9a3816d3284bc12e54039aa52e9  emt_top.shift.sdc
   fc80591060d1f0368453cf17f14ac25f136ce0bd82287d40ede13e0b09bbeee2  emt_top.spef
   e3438c3fe788c9dbae6bc8d7bf104d1219fd826e1efdcef9258645c188c1b91e  emt_top.v
   b2c9aae976bfd233a55e9d1ca4dd9e0729e3f9944cc2ac6ad5618a6c05959c40  emt_top_FF.lib
   b5e848318ef9adfddc476e4e3fa7023ee2ccb05fcfd7d9213bb0ed48ac30a690  emt_top_SS.lib
   53285d5d9f26ab1a2a37879f47bc83e7c91b3cb206a92ee84261c202d77f0f44  emt_top_TT.lib
   571e1de3dcb1e9ebab44da8168f75986478ef3993ad312a909027f96841ca542  flat_timing.txt
   e3969a006a3e9faa7a2aba2533cb0d197cb3bfbf94d20b8b1f4a1f6505070f58  htree_taps.txt

   emt_way
   ad19ea3cfa3acf7db31480cd9f1de4d34501d58d944b818355fefa6a7ea272f6  emt_way.func.sdc
   4e11eac6499043cb422c65e2ae628ad4bbec8c66c97bccbf9287c890b7593341  emt_way.gds
   cf226c4f40fc4cbba1bee9f02d1e3290fb2a88f2a34143dda5204dbfad745614  emt_way.lef
   ae63b65614bb6613494145d00f3997baf5256c59c58872ffe0fa40ae2d72f80b  emt_way.shift.sdc
   749fe17393e04de679c5568e86311dd77577c9344fcf5958c291d036ccb3737f  emt_way.spef
   5c63cc79a93afb065d0b44d8b7c1f6c8c69adbfb5b771814978f906954c033e9  emt_way.v
   ab65383144694d0217fa6f56c57de32f810c7a827abbcd5ee2324699a6125716  emt_way_FF.lib
   ae8e3b19f161353d32bbf30e4ea070d151ff01d0b69412fbb8a5f188df738692  emt_way_SS.lib
   3d1b46b102205d882c994f7eb94da8295765ed648aaf3af30792d6ff52e26cbb  emt_way_TT.lib

   emt_repair
   0e7a0cfcb218a3668d35a5f6ee5811c3753f509da52cc0877c24f122def9f2a5  emt_repair.func.sdc
   2f4c7624f0f9d8c788f5a8c02793e5e9cd779ffe5a36fa85af527d29446eded4  emt_repair.gds
   4873c49fb577ff6e1f27f06952ce85ba78b21942c019bc66e665c52a1fdd5e02  emt_repair.lef
   517b7759b65d5f640b1333d22dd8c4719c9e59d44360ae59b6764b6b9fbcd6ad  emt_repair.shift.sdc
   ee1f70a4541157d1719bbf7bd308d780accb341b93ac79d316843114f9e08dcb  emt_repair.spef
   53a0f13384021bfee282924fdd6d8fd7d6d8a54bdbf799c37f99ef9f73b682e2  emt_repair.v
   236c36e7cbb407a4684c673bed45e1c814597eb14b37097132c3ebe77d4dda76  emt_repair_FF.lib
   2237e3473d9819c4a9c78b05e3947713bd11e83b14dc3cc2d0826ee7dcac8d3b  emt_repair_SS.lib
   39aced01fe5b8eded403f615c05bb1a18a3202349f208397f921217b3b391e6b  emt_repair_TT.lib

Not run
-------

- The DRC of every window. The sign-off command ran its deck on 247 of the top's 1,232
  windows and 55 of the way's 272, and on the whole repair partition.
- Timing at TT beyond what the sign-off command times there, and any figure on an SRAM model
  other than the typical view.
- The protocol models (``make model``), which take about eight minutes and are outside
  ``make signoff``.
- ``make worst-paths``, which is a report and not part of ``make signoff``. Its r17 figures
  hold for this run, whose databases are the same.
