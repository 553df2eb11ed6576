Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is
setup slack at SS with 5% OCV, 28 ps of uncertainty, scan flip-flops and clock gates, on ideal
clocks unless the stage has a tree. All figures rest on the SRAM's typical-only view with a 10%
derate, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 9 9 9 9 8 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - all
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - way 8,879 cells, repair 8,017, top 8,173
   * - r02
     - ``emt_way``
     - placement
     - +30.3
     - 0
     - not run
     - not run
     - not run
     - 52.9% of 24,753 um2
   * - r02
     - ``emt_repair``
     - placement
     - +164.5
     - 0
     - not run
     - not run
     - not run
     - 60.0% of 3,045 um2
   * - r03
     - ``emt_top``
     - placement
     - -53.0 (placement), +39.6 (global route estimate)
     - -156.4, 0
     - not run
     - not run
     - not run
     - 11,728 cells
   * - r04
     - ``emt_top``
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 mutants caught
   * - r05
     - ``emt_top``
     - H-tree and top clock tree
     - -412.8
     - -8,048
     - -319.0 at SS
     - not run
     - not run
     - 3,215 hold buffers added
   * - r06
     - ``emt_top``
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30 of 30, seed 2: 27 of 30
   * - r07
     - ``emt_way``
     - global route
     - +30.3, then +36.8
     - 0
     - not run
     - 107 tracks, then 0
     - not run
     - 8,879 cells, then 8,776
   * - r08
     - all
     - placement, clean build (a33ca6c)
     - way +36.8, repair +191.6, top +30.7 (global route estimate)
     - 0
     - not run
     - way 0
     - not run
     - 9,989, 8,419 and 11,667 cells
   * - r09
     - partitions
     - routed, GDS (3d9a837, 4f6f882)
     - way +9.5, repair +84.0 (sign-off)
     - 0
     - FF: way +2.7, repair +4.4
     - 0
     - 0
     - hold buffers 5.66% and 6.27%
   * - r10
     - ``emt_top``
     - placement and H-tree on routed partitions
     - -22.9 (placement), +50.1 (global route); -138.3 after the tree
     - -146.0; -2,049.3 after the tree
     - +13.8 SS, +9.2 FF
     - not run
     - not run
     - 11,763 cells
   * - r11
     - partitions
     - whole sign-off
     - way +9.5, repair +84.0
     - 0
     - way +2.7, repair +4.4
     - 0
     - 0 (beyond stock markers)
     - way SIGNOFF PASS; repair FAIL on mutants (22 of 30), then SIGNOFF PASS (27 of 30)
   * - r12
     - flat
     - top at clock tree, partitions routed
     - -114.8
     - -1,988.9
     - -8.1 at FF
     - n/a
     - n/a
     - skew 150.8 ps

   * - r13
     - ``emt_top``
     - routed, GDS; flat timing on extracted parasitics (7f89950)
     - +12.0 (flat)
     - 0
     - +12.5 SS, +3.9 FF (flat)
     - 0
     - 0 router violations
     - skew 65.1 ps; repair hold buffers 9.03%
   * - r14
     - all
     - whole sign-off (e0e2169, c87adc7)
     - way +9.5, repair +100.6, top +18.9; flat +10.5
     - 0
     - FF: way +2.7, repair +1.8, top +9.4; flat +3.9
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level; IR 0.66%, 0.26%, 1.42%
   * - r15
     - all
     - ``make signoff`` from a clean checkout (38c8149, again at 0dcd7ae)
     - as r14
     - 0
     - as r14
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level, every own check passed, 23 min 48 s
   * - r16
     - all
     - ``make signoff`` in the working tree (0872f8d), chains along the tree, scan port budgets
     - way +25.1, repair +180.0, top +28.7; flat +21.2
     - 0
     - FF: way +12.9, repair +9.4, top +12.4; flat +5.9
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level; hold buffers 7.22%, 5.12%, 5.52%
   * - r17
     - all
     - ``make worst-paths`` on the r16 databases
     - way +2.0, repair +175.2, top +20.5 (flow's own timer); flat +21.2
     - 0
     - FF: way +13.4, repair +9.8, top +12.5; flat +5.9
     - n/a
     - n/a
     - five worst paths per level, mode and corner
   * - r18
     - all
     - release 1.0: ``make signoff RELEASE=1`` from a clean checkout of 7993a61
     - as r16
     - 0
     - as r16
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level under the release bars, 27 min 27 s, databases equal to r16
   * - r19
     - all
     - final database with spare cells, flat timing
     - way +43.1, repair +187.9, top +15.5, flat +16.3
     - 0
     - +10.2 (flat, FF)
     - not run
     - 0 route violations
     - spares 1.46%, 1.42% and 1.53% of cell area
   * - r20
     - ``emt_top``
     - H-tree drawn by its script, five builds from the tree stage
     - -55.0 at first, +19.3 (flow timer)
     - 0
     - +12.4 (FF, flow timer)
     - 0
     - 959 route violations at first, then 0
     - tap spread as built 9.8 ps at first, 3.0 ps at the fourth attempt
   * - r21
     - all
     - ``make signoff`` from a clean checkout of ff74aaa
     - way +43.8, repair +195.9, top +18.5, flat +19.9
     - 0
     - +10.2 (flat, FF)
     - 0
     - top LVS: 1 n-well without a tap
     - SIGNOFF FAIL at the top (LVS), PASS at the partitions, 23 min 46 s
   * - r22
     - all
     - ``make signoff`` from a clean checkout of 2ef1338
     - way +43.8, repair +195.9, top +18.5, flat +19.9
     - 0
     - +10.2 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level, 22 min 59 s, tap spread 3.0 ps as built
   * - r23
     - all
     - release 1.1: ``make signoff RELEASE=1`` from a clean checkout of 0144e48
     - as r22
     - 0
     - as r22
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level under the release bars, 23 min 15 s, databases equal to r22
   * - r24
     - repair, top
     - release 1.2's ECO stages on release 1.1's databases (9fadb33 onwards)
     - repair +182.7 (flow), top +19.2 (flow), flat +19.8
     - 0
     - +10.2 (flat, FF)
     - 0
     - 0 after the top's second trial (2,453 in the first, which rerouted 3,148 nets)
     - 3 and 2 spares, 7 and 5 nets routed; first RTL patch failed the RTL check (7 registers)
   * - r25
     - all
     - ``make signoff`` from a clean checkout of 8a7e3a7 (release 1.2)
     - way +43.8, repair +191.9, top +18.5, flat +19.8
     - 0
     - +10.2 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level, ECO'd levels under their ECO configurations, 21 min 42 s
   * - r26
     - all
     - release 1.2: ``make signoff RELEASE=1`` from a clean checkout of 0780be1
     - as r25
     - 0
     - as r25
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level under the release bars, 21 min 1 s, databases equal to r25
   * - r27
     - repair, top
     - equivalence of the sources with release 1.2's ECO'd netlists, and release 1.2's power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - EQUIVALENT for both (DIFFERENT against release 1.1's), 122.6 mW in the block
   * - r28
     - all
     - SRAM clock gates through layout, three whole runs (109c1e1 to 3acfb74)
     - way +33.2, flat +16.6
     - 0
     - +0.8 (flat, FF)
     - 0
     - 36 M4.S.2 markers in the second run's top sample, none in the third
     - SIGNOFF PASS at every level in the third run, 71.9 mW in the block without the IR floor
   * - r29
     - all
     - ``make signoff`` from a clean checkout of 3acfb74 (release 1.3)
     - way +34.5, repair +160.2, top +24.6, flat +12.6
     - 0
     - +5.7 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level, 23 min 47 s, 71.8 mW in the block and 16.0 mW a way
   * - r30
     - all
     - release 1.3: ``make signoff RELEASE=1`` from a clean checkout of d9f6565
     - as r29
     - 0
     - as r29
     - 0
     - 0 (beyond stock markers), also in a second draw of the top's windows
     - SIGNOFF PASS at every level under the release bars, 24 min 32 s, databases equal to r29
   * - r31
     - all
     - release 1.3's databases timed at 833 ps, and the first layout at 833 ps
     - way -35.2, top -97.9, flat -97.4 (release 1.3 at 833 ps); way -20.2 (first layout)
     - n/a
     - n/a
     - 0
     - 7 router violations at the H-tree's repair delay line
     - 288 failing endpoints flat, in five classes
   * - r32 to r37
     - all
     - the 833 ps fixes through layout (93acec7 to eee534e)
     - top +0.4 to -28.0, flat -30.1 to -14.1
     - n/a
     - -0.4 to +10.9 (flat, FF)
     - 0
     - 0
     - the learn port's window between its 515 ps budgets and the tree's OCV
   * - r38
     - all
     - learn output drivers and receivers (1ba917a)
     - way +42.3, repair +129.2, top +13.0 (sign-off +2.3), flat +11.9
     - 0
     - +10.9 (flat, FF)
     - 0
     - 0
     - closed at 833 ps
   * - r39
     - all
     - ``make signoff`` from a clean checkout of 9439997
     - as r38; top +2.3 (sign-off)
     - 0
     - +10.9 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level; the repair partition's utilization (62.3%) and one power
       report case failed
   * - r40
     - all
     - ``make signoff`` from a clean checkout of 1e1476e (release 1.4)
     - way +43.9, repair +100.0, top +13.6, flat +24.1
     - 0
     - +5.8 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level at 833 ps, 22 min 1 s, 81.8 mW in the block and 18.0 mW a way
   * - r41
     - all
     - release 1.4: ``make signoff RELEASE=1`` from a clean checkout of 36c54ee
     - as r40
     - 0
     - as r40
     - 0
     - 0 (beyond stock markers), also in a second draw of the top's windows
     - SIGNOFF PASS at every level under the release bars, 21 min 48 s, databases equal to r40
   * - r42
     - ``emt_top`` (quad)
     - release 1.5's quad outline, seven layouts in a working folder; extraction comparison on
       r41's top
     - -7.5 to +8.3 after routing (with the long-run correction), +24.0 at sign-off
     - -36.0 to 0
     - +11.3 (FF)
     - 0
     - 4 at the abutting ways, then 0
     - 10,584 cells placed, 11,836 final; the correction moved the flow's worst setup from
       +45.7 to +18.8 ps against the sign-off's +24.0 ps
   * - r43
     - all, both outlines
     - ``make signoff`` from a clean checkout of 7831185 (release 1.5)
     - strip as r40; quad top +24.0, flat +45.5
     - 0
     - quad +9.3 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of both outlines at 833 ps, 33 min 5 s, the strip's and the
       partitions' databases equal to r41; the quad's block 80.5 mW
   * - r44
     - all, both outlines
     - release 1.5: ``make signoff RELEASE=1`` from a clean checkout of a42832b
     - as r43
     - 0
     - as r43
     - 0
     - 0 (beyond stock markers), also in a second draw of the quad top's windows
     - SIGNOFF PASS at every level of both outlines under the release bars, 37 min 5 s,
       databases equal to r43
   * - r45
     - ``emt_way_s3``, ``emt_top_s3``
     - release 1.6's three-slot derivative in a working folder, three layouts of its top; the
       four-slot levels rebuilt equal to r44, the quad under its own name
     - way +34.7, top +4.2 (sign-off); flat +5.4
     - 0
     - top +12.1 (FF), flat +9.3 (FF)
     - 0
     - 0 (beyond stock markers)
     - way 8,360 cells placed at 53.7%, top 11,702 placed and 13,607 final; every own check
       passing; block 67.0 mW
   * - r46
     - all, three builds
     - ``make signoff`` from a clean checkout of c537c24 (release 1.6)
     - strip and quad as r43; derivative way +34.7, top +4.2, flat +5.4
     - 0
     - derivative +9.3 (flat, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the strip, the quad and the derivative at 833 ps, 49 min
       49 s; the four-slot databases equal to r44, the derivative's to r45; block 67.0 mW
   * - r47
     - all, three builds
     - release 1.6: ``make signoff RELEASE=1`` from a clean checkout of 41b8cbb
     - as r46
     - 0
     - as r46
     - 0
     - 0 (beyond stock markers), also in a second draw of the derivative top's windows
     - SIGNOFF PASS at every level of the three builds under the release bars, 48 min 49 s,
       databases equal to r46
   * - r48
     - ``emt_top``
     - release 1.7's strip top in a working folder, seven layouts, with the channel check and
       the extraction comparison; the other levels rebuilt equal to r47
     - top +28.1 (sign-off, last layout); flat +24.9
     - 0
     - top +12.4 (FF)
     - 0
     - not run
     - channels 11.964 to 11.976 um; learn input from -17.0 to +28.1 ps at sign-off over the
       layouts
   * - r49
     - all, three builds
     - ``make signoff`` from a clean checkout of e4d8320 (release 1.7)
     - strip way +43.9, repair +100.0, top +28.1 (sign-off); flat +24.9; quad and derivative
       as r46
     - 0
     - strip top +12.4 (FF), flat +7.3 (FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the strip, the quad and the derivative at 833 ps, 52 min
       57 s; the strip top's databases new, every other level's equal to r47; block 81.7 mW
   * - r50
     - all, three builds
     - release 1.7: ``make signoff RELEASE=1`` from a clean checkout of 6e61737
     - as r49
     - 0
     - as r49
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds under the release bars, 51 min 10 s,
       databases and hand-off sets equal to r49
   * - r51
     - ``emt_top_s3``
     - release 1.8's derivative top in a working folder, four layouts, with the extraction
       comparison; its placement and the strip's top rebuilt equal to r47
     - top +30.5 (sign-off, kept layout r51-3); flat +27.0
     - 0
     - top +12.3 (FF), flat +9.3 (FF)
     - 0
     - not run
     - learn inputs from +4.2 to +30.5 ps at sign-off; taps 3.6 ps as built against 1.4 ps as
       balanced
   * - r52
     - all, three builds
     - ``make signoff`` from a clean checkout of 7fd044a (release 1.8)
     - derivative top +30.5 (sign-off), flat +27.0; strip and quad as r49
     - 0
     - derivative top +12.3 (FF), flat +9.3 (FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the strip, the quad and the derivative at 833 ps, 56 min
       0 s; the derivative top's databases new, every other level's equal to r49; block 66.9 mW
   * - r53
     - all, three builds
     - release 1.8: ``make signoff RELEASE=1`` from a clean checkout of c46d367
     - as r52
     - 0
     - as r52
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds under the release bars, 56 min 37 s,
       databases and hand-off sets equal to r52
   * - r54
     - all, three builds
     - release 1.9's RTL laid out in a working folder: partitions once, tops in nine rounds,
       with the extraction comparisons and the tree's surroundings
     - strip +16.9, quad +28.5, derivative +37.4 (sign-off, kept layouts)
     - 0
     - strip +10.3, quad +11.9, derivative +11.6 (FF)
     - 0
     - not run
     - strip's first layout -5.1 ps at its learn inputs; hold padding after the recovery; the
       quad's slew 323.3 ps at one pin, then 311.6 ps with a 20% margin
   * - r55
     - all, three builds
     - ``make signoff`` from a clean checkout of 8495cde (release 1.9)
     - way +16.7, repair +102.7, tops +16.9, +28.5, +37.4 (sign-off); flat +17.1, +19.5, +31.1
     - 0
     - way +13.4, repair +7.8, tops +10.3, +11.9, +11.6 (FF); flat +3.3, +8.2, +3.9
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds, 55 min 56 s, exit 2: the stacked IR
       drop's faulty case expected release 1.8's sum; repair partition 283 cells fewer
   * - r56
     - all, three builds
     - release 1.9: ``make signoff RELEASE=1`` from a clean checkout of a9e96f3
     - as r55
     - 0
     - as r55
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds under the release bars, 60 min 12 s, every
       own check passing, databases and hand-off sets equal to r55
   * - r57
     - all, three builds
     - release 1.10's layout changes in a working folder: ways in four rounds, tops in 16, with
       the sign-off's slack check (and electrical from r57-12)
     - ways +38.6, +36.9; strip +31.9, quad +25.0, derivative +23.3 (sign-off, r57-16)
     - 0
     - strip learn inputs -8.2 to +4.6 on the passing ways (FF)
     - 0
     - not run
     - no layout taken: the strip's learn inputs' hold, the quad's flat setup, the derivative's top
   * - r58
     - ``emt_way``
     - ``make signoff`` from a clean checkout of 99e3a9b, stopped after its first level
     - as r57-3
     - 0
     - as r57-3
     - 0
     - not run
     - SIGNOFF FAIL at the way's electrical check: one pin at 324.6 ps of slew (limit 320 ps)
   * - r59
     - all, three builds
     - ``make signoff`` from a clean checkout of b5f9026 (release 1.10)
     - as r55
     - 0
     - as r55
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds, 57 min 58 s, exit 0, every own check
       passing; databases and record equal to release 1.9's
   * - r60
     - all, three builds
     - release 1.10: ``make signoff RELEASE=1`` from a clean checkout of 1f8dd6e
     - as r59
     - 0
     - as r59
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds under the release bars, 57 min 37 s, every
       own check passing, databases and hand-off sets equal to r59 and r56
   * - r61
     - tops, three builds
     - routed, development of release 1.11 (mended APB handshake, setup ECO)
     - strip -2.2 before the ECO, +3.5 after
     - 0 after the ECO
     - +4.1 (derivative, FF)
     - 0
     - n/a
     - partitions equal to release 1.9's; the ECO gave one receiver its SLVT twin
   * - r62
     - all, three builds
     - ``make signoff`` from a clean checkout of 8b82d4d (release 1.11)
     - strip +3.5, quad +32.6, derivative +29.7 (tops); partitions as r55
     - 0
     - +11.4, +11.3, +4.1 (tops, FF)
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds, 80 min 24 s, exit 0, every own check
       passing; flat setup +4.5, +48.7, +26.3 ps
   * - r63
     - all, three builds
     - release 1.11: ``make signoff RELEASE=1`` from a clean checkout of 80e769b
     - as r62
     - 0
     - as r62
     - 0
     - 0 (beyond stock markers)
     - SIGNOFF PASS at every level of the three builds under the release bars, 80 min 16 s, every
       own check passing, databases and hand-off sets equal to r62

Records
-------

- ``r01_first_synthesis.rst``: cell counts against the plan, the repair partition's chains.
- ``r02_partition_placement.rst``: the way's pin channels and placement density.
- ``r03_top_placement.rst``: the top's stations in the channels and the far scan ports.
- ``r04_bench_and_mutants.rst``: the bench in Verilator and the first mutant draw.
- ``r05_htree.rst``: the H-tree on placed partitions and why the tree below it misses.
- ``r06_mutants_second_round.rst``: the survivors and the tests that answer them.
- ``r07_way_global_route.rst``: pin channel overflow in the way and its cause.
- ``r08_clean_build.rst``: every level through placement on a clean clone, as CI runs it.
- ``r09_partition_back_end.rst``: clock trees, routing and partial sign-off of both partitions.
- ``r10_top_on_routed_partitions.rst``: the top and its H-tree on the routed partitions' views.
- ``r11_partition_signoff.rst``: whole sign-off of both partitions.
- ``r12_flat_timing.rst``: the first flat timing, insertion and skew across both levels.
- ``r13_top_route.rst``: the matched clock trees, the top's route and the repair partition's pins.
- ``r14_whole_signoff.rst``: whole sign-off of every level, and the flat timing beside it.
- ``r15_release_signoff.rst``: ``make signoff`` from a clean checkout.
- ``r16_scan_chains_and_budgets.rst``: scan chains along the clock tree, the hold margin on
  extracted wires, the scan port budgets and the top's delay line.
- ``r17_worst_paths.rst``: the worst paths of the r16 databases, what takes their time and
  what would give margin, and the hold buffer ECO question.
- ``r18_release_1_0.rst``: release 1.0, with the verdicts and the hand-off set's checksums.
- ``r19_spare_cells.rst``: spare cells at every level, their places, areas and checks.
- ``r20_htree_drawn.rst``: the H-tree drawn by its script, the router's check on it, the
  attempts at the spread as built and the top's counter paths.
- ``r21_first_whole_signoff.rst``: the first whole sign-off of the revision, and the untapped
  n-well beside an H-tree buffer.
- ``r22_signoff_1_1.rst``: the whole sign-off of release 1.1, which wrote the record.
- ``r23_release_1_1.rst``: release 1.1, its table against release 1.0 and the hand-off set's
  checksums.
- ``r24_eco_development.rst``: release 1.2's models and ECO stages on release 1.1's databases,
  the top's first routing trial, the first RTL patch that failed the RTL check, and the slack
  through the changed nets.
- ``r25_signoff_1_2.rst``: the whole sign-off of release 1.2, which wrote the record.
- ``r26_release_1_2.rst``: release 1.2, its table against release 1.1, the worst paths through
  the changed nets and the hand-off set's checksums.
- ``r27_release_1_2_folded.rst``: release 1.2's function in the sources, proved equal to
  release 1.2's ECO'd netlists, and the power of release 1.2 by group and SRAM.
- ``r28_gated_sram_development.rst``: the SRAM clock gates through layout, the gate behind
  the tree builder's buffer, the feeds' lead, the frozen outlines and the restitch walk.
- ``r29_signoff_1_3.rst``: the whole sign-off of release 1.3, which wrote the record, with its
  power by group, the timing of every level and the paths at the SRAMs and their gates.
- ``r30_release_1_3.rst``: release 1.3, its table against release 1.2, the paths at each SRAM
  and its gate, a second draw of the top's DRC windows and the hand-off set's checksums.
- ``r31_speed_grade_development.rst``: release 1.3 timed at 833 ps by class, the layouts that
  closed it, and the cause of the DRC markers at the SRAM pins.
- ``r40_signoff_1_4.rst``: the whole sign-off of release 1.4 at 833 ps, which wrote the
  record, with its power by group, the timing of every level and the classes of path that
  limit the next grade.
- ``r41_release_1_4.rst``: release 1.4, its table against release 1.3, the worst paths and
  what limits the next grade, a second draw of the top's DRC windows and the hand-off set's
  checksums.
- ``r42_quad_development.rst``: the flow's extraction against the sign-off's on release 1.4's
  top and the correction that the quad takes, and the quad's layouts attempt by attempt.
- ``r43_signoff_1_5.rst``: the whole sign-off of release 1.5 with both outlines, which wrote
  the record, and the quad against the strip.
- ``r44_release_1_5.rst``: release 1.5 under the release bars, a second draw of the quad top's
  DRC windows, the quad's layout picture and its hand-off set's checksums.
- ``r45_derivative_development.rst``: the three-slot derivative's way and top attempt by
  attempt, the extraction comparison on its top, and why the flow's timer and the sign-off's
  differ at the output ports.
- ``r46_signoff_1_6.rst``: the whole sign-off of release 1.6 with the strip, the quad and the
  derivative, which wrote the record, and the derivative against the four-slot strip.
- ``r47_release_1_6.rst``: release 1.6 under the release bars, a second draw of the derivative
  top's DRC windows, its routed picture and the hand-off sets' checksums of the derivative and
  the renamed quad.
- ``r48_strip_channels_development.rst``: the channel check failing on release 1.6's strip,
  and the strip's top laid out within the channel rule layout by layout, with the extraction
  comparison, the learn input's attempts, the tree's surroundings and the paths by class.
- ``r49_signoff_1_7.rst``: the whole sign-off of release 1.7, which wrote the record, and the
  new strip against release 1.6's.
- ``r50_release_1_7.rst``: release 1.7 under the release bars and the strip's hand-off
  checksums.
- ``r51_derivative_learn_port_development.rst``: the derivative's top with the strip's learn
  rule and hold buffer recovery, layout by layout, with the extraction comparison, the
  counters, the chain ends and the tree's surroundings.
- ``r52_signoff_1_8.rst``: the whole sign-off of release 1.8, which wrote the record, and the
  new derivative top against release 1.6's.
- ``r53_release_1_8.rst``: release 1.8 under the release bars and the derivative's hand-off
  checksums.
- ``r54_area_recovery_development.rst``: release 1.9's RTL on every level, the tops layout by
  layout, with the extraction comparisons, the hold padding, the learn nets' correction and
  the trees' surroundings.
- ``r55_signoff_1_9.rst``: the whole sign-off of release 1.9, which wrote the record, and
  every level against release 1.8.
- ``r56_release_1_9.rst``: release 1.9 under the release bars and the hand-off checksums of
  every level.
- ``r57_margins_development.rst``: release 1.10's layout changes round by round, the ways' scan
  inputs, the strip's scan chains and learn inputs, flat hold at the result ports, the taps,
  and why no layout was taken.
- ``r58_signoff_1_10_stopped.rst``: the first whole sign-off of release 1.10's layouts, stopped
  at the way's slew.
- ``r59_signoff_1_10.rst``: the whole sign-off of release 1.10, which wrote the record, the
  losses of release 1.9 with their best figures in run r57, and the worst functional path and
  scan link of every level and flat.
- ``r60_release_1_10.rst``: release 1.10 under the release bars, with databases and hand-off
  sets equal to release 1.9's.
- ``r61_handshake_layouts_development.rst``: the tops laid out again on the mended APB
  handshake, the strip's learn input that missed by 2.2 ps, and the setup ECO that took it back.
- ``r62_signoff_1_11.rst``: the whole sign-off of release 1.11, which wrote the record, with the
  tops' figures against release 1.9's and their hand-off checksums.
- ``r63_release_1_11.rst``: release 1.11 under the release bars, with databases and hand-off
  sets equal to run r62's.
