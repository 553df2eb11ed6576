r55: the whole sign-off of release 1.9
======================================

Run r55 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit 8495cde with an empty
build folder. It built the strip, the quad and the three-slot derivative from release 1.9's RTL,
ran the sign-off command on all six levels with ``--record``, and then the project's own checks
on the final databases of each build. It took 55 min 56 s and ended with exit status 2.

.. list-table:: Verdicts (r55)
   :header-rows: 1

   * - Level
     - Verdict
   * - ``emt_way``
     - SIGNOFF PASS, 28 checks passed
   * - ``emt_way_s3``
     - SIGNOFF PASS, 28 checks passed
   * - ``emt_repair``
     - SIGNOFF PASS, 27 checks passed
   * - ``emt_top``
     - SIGNOFF PASS, 29 checks passed
   * - ``emt_top_quad``
     - SIGNOFF PASS, 29 checks passed
   * - ``emt_top_s3``
     - SIGNOFF PASS, 29 checks passed

The record ``runs/signoff.csv`` took every level's new figures. Every own check passed for
each build (flat timing, clock insertion and skew, the tap report, the top's floorplan,
channels and pins, the targets at placement and on the routed databases, the spare cells, the
scan shift through the final netlists, the power report, the stacked IR drop, the four-state
run at each size, the power report's faulty cases, the hand-off sets, the repair queue's unit
test with its five fault cases, and the port stream comparison with release 1.8 and its
self-test) but one. The stacked drop's faulty case failed on its expected text: the check
failed as it should, at 3.05% on VDD, but the case expected 3.12%, the sum with release 1.8's
way. Commit 361bb50 makes the case expect the top's 2.6% with any way's drop added. The unit
proofs were not part of this run; they ran in their own working folder on the same RTL.

Every level's database, DEF, GDS, netlist and SPEF is byte for byte the working build's of
run r54 (the strip and the derivative of r54-6, the quad of r54-9, the partitions of r54-1).

Release 1.9 against release 1.8
-------------------------------

Release 1.8's figures are run r52's (the strip and both partitions equal run r49's, the quad
run r43's). Timing is at 833 ps and rests on the SRAM's typical-only view, so it is an
estimate.

.. list-table:: Cells and cell area, synthesized and final (sign-off's figures)
   :header-rows: 1

   * - Level
     - Synthesized cells, r55 (r52)
     - Final standard cells, r55 (r52)
     - Cell area, r55 (r52)
   * - ``emt_way``
     - 9,190 (9,235)
     - 11,897 (11,920)
     - 1,967.31 um2 (1,979.58)
   * - ``emt_way_s3``
     - 7,411 (7,425)
     - 9,932 (10,043)
     - 1,628.76 um2 (1,639.24)
   * - ``emt_repair``
     - 7,934 (8,217)
     - 10,171 (10,477)
     - 1,990.87 um2 (2,006.88)
   * - ``emt_top``
     - 8,402 (8,411)
     - 13,780 (13,442)
     - 2,181.24 um2 (2,151.73)
   * - ``emt_top_quad``
     - 8,402 (8,411)
     - 12,337 (11,836)
     - 2,021.62 um2 (1,976.79)
   * - ``emt_top_s3``
     - 8,410 (8,404)
     - 13,491 (13,338)
     - 2,163.35 um2 (2,139.80)

Each item's share of the partitions' saving is in the verification note, section "Logic that
serves no function". The partitions meet the aim at every figure. The tops' final cells and
area rise with the second setup repair, the second hold buffer recovery and, in the quad, the
hold buffer recovery's faster cells and the slew repair's 25 buffers. The derivative top's
synthesis gives 6 cells more from the same top RTL as the strip's, which gives 9 fewer. The
blocks' final standard cells: strip 71,539 (71,599), quad 70,096 (69,993), derivative 63,390
(63,987).

.. list-table:: Timing (sign-off, and flat timing with extracted parasitics)
   :header-rows: 1

   * - Figure
     - r55
     - r52
   * - ``emt_way``: setup SS, hold FF
     - +16.7 (``scan_in[3]``), +13.4 ps
     - +43.9, +10.2 ps
   * - ``emt_way_s3``: setup SS, hold FF
     - +28.6 (``scan_in[7]``), +12.4 ps
     - +34.7, +8.4 ps
   * - ``emt_repair``: setup SS, hold FF
     - +102.7, +7.8 ps
     - +100.0, +9.2 ps
   * - strip top: setup SS, hold FF
     - +16.9 (``u_way3/scan_out[5]`` to ``scan_out[29]``), +10.3 ps
     - +28.1, +12.4 ps
   * - strip top, learn inputs: setup SS
     - +20.5 (``lrn_valid`` to ``credits[3]``)
     - +28.1
   * - quad top: setup SS, hold FF
     - +28.5 (``lrn_valid`` to ``credits[1]``), +11.9 ps
     - +24.0, +11.3 ps
   * - derivative top: setup SS, hold FF
     - +37.4 (``lrn_valid`` to ``credits[1]``), +11.6 ps
     - +30.5, +12.3 ps
   * - flat strip: setup SS, hold SS, hold FF (both modes)
     - +17.1, +28.2, +3.3 ps (``res_ctx[6]``; learn inputs +7.8 ps)
     - +24.9, +29.5, +7.3 ps
   * - flat quad
     - +19.5, +17.2, +8.2 ps
     - +45.5, +17.6, +9.3 ps
   * - flat derivative
     - +31.1, +28.2, +3.9 ps
     - +27.0, +29.5, +9.3 ps

``make worst-paths`` on the same databases (the flow's timer and extraction, functional mode),
worst setup at SS by class of the tops (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Strip r55 (r49)
     - Quad r55
     - Derivative r55 (r52)
   * - block port budget
     - +21.1 (+27.2)
     - +31.3
     - +35.8 (+34.0)
   * - partition port
     - +27.4 (+68.7)
     - +51.6
     - +55.4 (+53.3)
   * - into a register gate's enable
     - +50.3 (+41.0)
     - +58.5
     - +33.4 (+64.2)
   * - counters and status
     - +47.7 (+63.4)
     - +64.4
     - +41.0 (+64.5)
   * - other block port
     - +39.5 (+63.6)
     - +105.4
     - +86.7 (+118.0)
   * - inside a stage
     - +150.3 (+164.9)
     - +183.8
     - +130.2 (+154.0)

The worst hold at FF by the same report: way +13.7, derivative way +12.9, repair +8.1, strip top
+9.2, quad top +12.2, derivative top +11.7 ps. Flat hold at FF is +3.3 ps in the strip
(``res_ctx[6]``, a result port against its output budget), +8.2 ps in the quad (a scan link
inside the repair partition) and +3.9 ps in the derivative (``res_valid``). In shift mode every
class keeps 367 ps or more.

.. list-table:: Clocks (flat timing, SS, with FF in brackets)
   :header-rows: 1

   * - Figure
     - Strip
     - Quad
     - Derivative
   * - tap spread, flat
     - 4.4 ps (5.0 ps)
     - 1.4 ps (1.0 ps)
     - 5.2 ps (4.0 ps)
   * - taps as built and as balanced (tap report)
     - 4.6 and 0.6 ps
     - 1.5 and 1.4 ps
     - 5.4 and 1.3 ps
   * - insertion
     - 430.7 to 473.7 ps (279.5 to 312.3)
     - 407.4 to 462.8 ps (262.8 to 303.1)
     - 409.0 to 453.8 ps (261.5 to 297.8)
   * - skew
     - 43.0 ps (32.7)
     - 55.4 ps (40.3)
     - 44.8 ps (36.2)

.. list-table:: Power at TT on the workload, IR drop with every SRAM at 2 mW or more
   :header-rows: 1

   * - Figure
     - Strip
     - Quad
     - Derivative
   * - block, without the IR floor
     - 82.11 mW (81.71)
     - 81.04 mW (80.5)
     - 66.65 mW (66.92)
   * - way, repair
     - 17.97 mW, 1.70 mW
     - as the strip
     - 14.18 mW, 1.70 mW
   * - IR at the top, VDD and VSS
     - 1.40% and 1.51%
     - 1.47% and 1.52%
     - 1.25% and 1.35%
   * - IR in the way, VDD and VSS
     - 0.45% and 0.41%
     - as the strip
     - 0.28% and 0.34%
   * - stacked through a way
     - 1.85% and 1.92%
     - 1.92% and 1.93%
     - 1.52% and 1.69%

Every build's workload power is within 1% of release 1.8's (+0.49%, +0.67% and -0.4%).

.. list-table:: Targets on the routed databases
   :header-rows: 1

   * - Figure
     - Strip
     - Quad
     - Derivative
   * - SLVT share, top and way
     - 4.4%, 4.0%
     - 4.9%, 4.0%
     - 5.0%, 0.8%
   * - hold buffers, top and way
     - 4.65%, 4.63%
     - 5.43%, 4.63%
     - 3.82%, 5.77%
   * - repair partition
     - SLVT 0.5%, hold buffers 5.25%
     - the same
     - the same
   * - utilization at placement
     - way 53.1%, repair 60.4%
     - the same
     - way 53.7%
   * - plain channels
     - 4, none over 12 um
     - 4, none over 12 um
     - on the repair partition's pitch
   * - scan
     - 45 chains of 75 to 546 flops shifted through the final netlists, every SRAM clocked
       at each shift edge
     - the same
     - the same

The draws: 29 of 30 and 20 of 20 in control logic in each way (survivor 9 and 8, the sweep
address, as before) and in the repair partition (survivor 25, entry 6's ``take_kept``, which
the queue's unit test catches); 30 of 30 and 18 of 20 at each top (survivor 97 or 94, the
reset of the slots' mirror-read flag, listed in the verification note, and 109 or 108, entry
5's ``take_shifted``, which the queue's unit test catches). Coverage is 100% of lines at every
level, 100% of the partitions' branches and 99.6% of the tops'.

What was not run: the unit proofs (run on the same RTL in their working folder), and the
extraction comparison on the final layouts (run r54 gives it on the first layouts and the
strip's r54-4, whose database the final equals).
