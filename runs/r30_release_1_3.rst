r30: release 1.3
================

Release 1.3 is commit d9f6565. ``make signoff RELEASE=1 FLOW_THREADS=8`` from a clean clone
of it, with an empty build folder, took 24 min 32 s and exited 0. It gave SIGNOFF PASS at
every level under the release bars, which compare each figure with run r29's record (17 of
17, 17 of 17 and 18 of 18 items), and every own check passed. Every level's final database,
DEF, netlist, SPEF and GDS is byte for byte run r29's. Timing, power and IR rest on the SRAM's
typical-only view, so they are estimates.

::

    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_repair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    workload power without the IR floor: way 15.9710 mW, block 71.7562 mW (targets 21.5 and 92.0 mW)
    POWER REPORT PASS

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures are runs r25 and r26 (r27 for the power by group), release 1.3's run
r29, which this run repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - workload power of the block (TT)
     - 122.6 mW
     - 71.8 mW (123.0 mW with the IR floor)
   * - workload power of a way
     - 28.66 mW
     - 15.97 mW (28.77 mW with the IR floor)
   * - workload power of the repair partition
     - 1.51 mW
     - 1.49 mW
   * - workload power of the top's own logic
     - 6.45 mW
     - 6.38 mW
   * - primary SRAMs, a way
     - 11.96 mW (2.99 each)
     - 9.63 mW (2.39 to 2.45 each)
   * - mirror SRAMs, a way
     - 11.98 mW (2.99 to 3.00 each)
     - 1.83 mW (0.44 to 0.50 each)
   * - clock network, a way / block
     - 1.27 / 7.35 mW
     - 1.18 / 6.92 mW
   * - registers, a way / block
     - 2.23 / 12.27 mW
     - 2.23 / 12.27 mW
   * - combinational, a way / block
     - 1.22 / 7.21 mW
     - 1.09 / 6.70 mW
   * - leakage, a way
     - 1.05 mW
     - 1.05 mW
   * - access fraction, primaries / mirrors
     - 0.792 to 0.806 / 0.108 to 0.125
     - the same, to the cycle
   * - clock gates added
     - none
     - 8 a way (ICGx3), 32 in the block
   * - cells final, top / way / repair
     - 13,223 / 11,615 / 10,201
     - 13,465 / 11,491 / 10,320
   * - cell area, top / way / repair
     - 2,104.4 / 1,922.2 / 1,995.6 um2
     - 2,108.5 / 1,915.9 / 1,996.6 um2
   * - setup SS, way / repair / top / flat
     - +43.8 / +191.9 / +18.5 / +19.8 ps
     - +34.5 / +160.2 / +24.6 / +12.6 ps
   * - hold FF, way / repair / top / flat
     - +12.4 / +9.8 / +12.2 / +10.2 ps
     - +13.0 / +10.4 / +12.2 / +5.7 ps
   * - SRAM lead over the way's flip-flops, SS / FF
     - 31.9 / 24.0 ps
     - 59.9 / 42.4 ps
   * - hold buffers, top / way / repair
     - 3.32% / 4.87% / 5.44%
     - 3.40% / 4.57% / 5.47%
   * - tap spread, flat SS / FF, extracted, balanced
     - 2.6 / 5.0, 3.0, 0.9 ps
     - 3.4 / 4.4, 3.7, 1.3 ps
   * - insertion at SS, skew SS / FF
     - 433.5 to 464.1 ps, 30.6 / 35.6 ps
     - 441.0 to 479.6 ps, 38.7 / 32.2 ps
   * - IR drop VDD / VSS, top
     - 1.33% / 1.42%
     - 1.33% / 1.43%
   * - IR drop VDD / VSS, way
     - 0.52% / 0.62%
     - 0.60% / 0.69%
   * - IR drop VDD / VSS, repair
     - 0.13% / 0.13%
     - 0.16% / 0.16%
   * - IR drop VDD / VSS, top and a way
     - 1.84% / 2.05%
     - 1.93% / 2.12%
   * - whole ``make signoff`` run
     - 21 min 42 s (r25), 21 min 1 s (r26)
     - 23 min 47 s (r29), 24 min 32 s (r30)

The IR drops rise a little because the gated SRAMs are taken at the 2 mW floor or more, with
1.60 mW added to every SRAM, so a primary is taken at about 4.0 mW against 3.0 mW before. The
plan's derivation (72.9 mW for the block, 16.2 mW a way) missed the measured figures by 1.6%
and 1.4%.

Worst paths at the SRAMs
------------------------

``make worst-paths WORST_RUN=r29`` (run r29's databases, which this run's equal):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Into the gate's enable, setup SS / hold FF (ps)
     - Out of the SRAM, setup SS / hold FF (ps)
   * - ``u_sram_p0``
     - +537.7 / +140.5
     - +639.2 / +133.7
   * - ``u_sram_p1``
     - +524.7 / +148.8
     - +650.8 / +129.3
   * - ``u_sram_p2``
     - +638.0 / +98.8
     - +655.4 / +127.6
   * - ``u_sram_p3``
     - +589.1 / +115.9
     - +644.7 / +133.6
   * - ``u_sram_m0``
     - +524.5 / +146.1
     - +604.4 / +139.6
   * - ``u_sram_m1``
     - +566.9 / +130.8
     - +620.2 / +127.5
   * - ``u_sram_m2``
     - +638.0 / +97.9
     - +643.1 / +127.5
   * - ``u_sram_m3``
     - +554.1 / +130.5
     - +642.9 / +133.4

Over all SRAMs the worst path into one has setup +125.8 ps at SS (``u_request.u_write_word``
to ``u_sram_p0``'s write data) and hold +34.7 ps at FF (``u_slot2.mirror_enable`` to
``u_sram_m2``'s ``ce_in``).

DRC in other windows
--------------------

The sign-off command's DRC runs the deck on 247 of the top's 1,232 windows. Since a
development layout showed M4.S.2 markers at SRAM pins outside the way's own sample (run r28),
``signoff run signoff/emt_top.toml --only drc --seed 2`` on run r29's databases ran it on
another draw of 247 windows: no marker beyond the stock blocks' (64,627 markers in 13 rules
that stock blocks break too, not judged). The two draws together checked at most 494 of the
1,232 windows of this layout; the rest have not been checked.

Hand-off set
------------

``build/handoff`` of this run, SHA-256:

::

    ce73a18108b647dc  emt_top/clock_insertion.txt
    494da4666c801769  emt_top/emt_top.func.sdc
    7c0f2e1e10ba1187  emt_top/emt_top.gds
    4d98acfce308e915  emt_top/emt_top.lef
    0c1329f83efcec6d  emt_top/emt_top.shift.sdc
    0cf320a6cef11033  emt_top/emt_top.spef
    6edc4d19fcac09ce  emt_top/emt_top.v
    f391ff5958ef2004  emt_top/emt_top_FF.lib
    a17ffaaa1d6f4c85  emt_top/emt_top_SS.lib
    2c93796fb20d1476  emt_top/emt_top_TT.lib
    6cffdbc68341ba57  emt_top/flat_timing.txt
    86fa13d96167f387  emt_top/htree_taps.txt
    ad19ea3cfa3acf7d  emt_way/emt_way.func.sdc
    f82dec9c61fb296e  emt_way/emt_way.gds
    023900109b8b6d8a  emt_way/emt_way.lef
    ae63b65614bb6613  emt_way/emt_way.shift.sdc
    8a6b0b6510d33c7d  emt_way/emt_way.spef
    a29a01fa9e80df10  emt_way/emt_way.v
    88ec4bc4f0998610  emt_way/emt_way_FF.lib
    86c94bb6673ded7c  emt_way/emt_way_SS.lib
    ed996298256a9d18  emt_way/emt_way_TT.lib
    0e7a0cfcb218a366  emt_repair/emt_repair.func.sdc
    3d2693655fe5def4  emt_repair/emt_repair.gds
    f1f34c3cf14114d5  emt_repair/emt_repair.lef
    517b7759b65d5f64  emt_repair/emt_repair.shift.sdc
    d7956b7ba44d02c8  emt_repair/emt_repair.spef
    e607f47a91d35710  emt_repair/emt_repair.v
    d0255742ca4293ff  emt_repair/emt_repair_FF.lib
    545d19b58324edea  emt_repair/emt_repair_SS.lib
    4a589d6c6d457121  emt_repair/emt_repair_TT.lib
