r46: the whole sign-off of release 1.6
======================================

Run r46 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit c537c24 with an empty
build folder. It built the four-slot strip, the quad (now named ``emt_top_quad``) and the
three-slot derivative, ran the sign-off command on all six levels with ``--record``, and then
the project's own checks on the final databases of each build. It took 49 min 49 s and ended
with exit status 0.

.. list-table:: Verdicts (r46)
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

The record ``runs/signoff.csv`` took the derivative's two levels, and the other levels' rows
stayed as they were. Every own check passed for each build: flat timing, clock insertion and skew, the H-tree tap
report, the top's floorplan and pins, the targets at placement and on the routed databases,
the spare cells, the scan shift through the final netlists, the power report and the stacked
IR drop, the four-state run at each size, the faulty cases of the power report and of the
stacked drop, and the hand-off sets.

The four-slot way, repair partition and strip top gave databases, DEF, GDS, SPEF, LEF and
Liberty byte for byte equal to run r44's, so the strip is release 1.5's. The quad's equal
run r44's once the cell name ``emt_top_quad`` is replaced by ``emt_top`` (netlists, DEF,
SPEF, LEF and Liberty compared), and its RTL is proved equal to run r44's final quad netlist
(``make equivalence-release-1.5``, run r45's record). The quad was signed off again under its
new name. The derivative's databases equal run r45's working build.

The derivative against the four-slot strip
------------------------------------------

.. list-table:: Outlines and size (r46; the four-slot strip's are run r44's, equal to r40's)
   :header-rows: 1

   * - Figure
     - Three slots
     - Four-slot strip
   * - top
     - 672.8 x 134.6 um, 90,559 um2
     - 770 x 154 um, 118,580 um2
   * - way
     - 143.694 x 131.49 um, 6 SRAMs, 53.7% at placement
     - 166.644 x 150.93 um, 8 SRAMs, 53.1%
   * - repair partition
     - the same, 60.9%
     - 46.008 x 68.85 um, 60.9%
   * - cells placed and final: top
     - 11,702 and 13,607
     - 11,787 and 13,678
   * - cells placed and final: way (each of four)
     - 8,360 and 10,043 (plan: 7,431 at synthesis)
     - 10,421 and 11,920
   * - cells placed and final: repair partition
     - 8,560 and 10,477
     - the same
   * - block, placed and final
     - 53,702 and 64,256, 24 SRAMs
     - 62,031 and 71,835, 32 SRAMs

.. list-table:: Timing at 833 ps (r46, estimates)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold, worst corner
     - Four-slot strip (r40)
   * - way (sign-off)
     - +34.7 ps
     - +8.4 ps
     - +43.9 ps, +10.4 ps
   * - top (sign-off)
     - +4.2 ps, ``lrn_valid`` to ``u_learn_port.credits[2]``
     - +12.1 ps at FF, ``u_learn_port.command[51]`` to ``command[18]`` (scan)
     - +13.6 ps, +11.6 ps
   * - flat, functional mode
     - +5.4 ps, the same path
     - +29.5 ps at SS, +9.3 ps at FF (inside the repair partition)
     - +24.1 ps, +29.5 and +5.8 ps
   * - flat, shift mode
     - +462.3 ps
     - +29.5 ps at SS, +9.3 ps at FF
     -

.. list-table:: Clock (r46, flat timing, estimates)
   :header-rows: 1

   * - Figure
     - Three slots
     - Four-slot strip (r40)
   * - tap arrivals at SS, spread
     - 170.0 to 173.6 ps, 3.6 ps (0.9 ps as balanced), 2.0 ps at FF
     - 178.9 to 183.7 ps, 4.8 ps
   * - insertion at SS and FF
     - 397.7 to 440.6 ps, 257.0 to 285.8 ps
     - 418.7 to 456.8 ps, 271.6 to 295.4 ps
   * - skew at SS and FF
     - 42.9 ps, 28.7 ps
     - 38.2 ps, 23.8 ps

.. list-table:: Workload power at TT, 833 ps, without the IR floor (r46, estimates)
   :header-rows: 1

   * - Group (mW)
     - Way, three slots
     - Way, four slots (r44)
   * - primary SRAMs
     - 8.10
     - 10.75
   * - mirror SRAMs
     - 1.51
     - 1.99
   * - clock network
     - 1.21
     - 1.37
   * - registers
     - 2.27
     - 2.53
   * - combinational
     - 1.19
     - 1.32
   * - way
     - 14.28 (goal 15.25)
     - 17.96
   * - block: four ways, repair partition 1.65, the top's own 8.25
     - 67.04 (goal 72.0)
     - 81.81

With ``macro_mw`` of 1.55 mW on each SRAM for the IR floor, the sign-off figures are 23.58 mW
for the way (goal 24.55 mW) and 104.24 mW for the block (goal 109.2 mW). The least-accessed
SRAM, ``u_sram_m2``, draws 0.478 mW, so it is taken at 2.03 mW.

.. list-table:: Static IR drop, VDD and VSS (r46, estimates)
   :header-rows: 1

   * - Level
     - Three slots
     - Four-slot strip (r40)
   * - top (limit 2.0%)
     - 1.25% and 1.36%
     - 1.40% and 1.51%
   * - way (limit 1.0%)
     - 0.29% and 0.43%
     - 0.52% and 0.46%
   * - repair partition (limit 1.0%)
     - 0.31% and 0.30%
     - 0.31% and 0.30%
   * - stacked through a way (limit 3%)
     - 1.54% and 1.79%
     - 1.93% and 1.97%
   * - stacked through the repair partition
     - 1.56% and 1.66%
     - 1.71% and 1.82%

Worst paths
-----------

``make worst-paths SLOTS=3 WORST_RUN=r46`` on the derivative's final databases, which equal
run r45's working build by checksum, with each level's own extraction (the flow's timer, so
the top's figures differ from the sign-off's):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at SS
     - Worst hold at FF
   * - way
     - +34.2 ps, ``scan_in[0]`` to ``u_request.u_write_word.q[113]`` (partition port)
     - +8.6 ps, ``scan_in[7]`` to ``u_request.u_write_word.q[116]``
   * - repair partition
     - +97.9 ps (partition port)
     - +9.3 ps
   * - top
     - +7.8 ps, ``lrn_valid`` to ``u_learn_port.credits[2]`` (block port budget)
     - +12.4 ps, ``u_learn_port.command[109]`` to ``command[121]`` (scan)
   * - flat
     - +5.4 ps, ``lrn_valid`` to ``u_learn_port.credits[2]``
     - +9.3 ps, ``u_repair/u_write_sequencer.wr_key[17]`` to ``wr_learn`` (scan)

By class at the top, setup at SS: block port budget +7.8 ps, counters and status +55.8 ps,
partition ports +57.8 ps, register gate enables +61.9 ps, other block ports +105.6 ps and
paths inside a stage +155.5 ps. Only the learn inputs are within 50 ps.

Pictures
--------

.. image:: images/emt_top_s3_gds.png
   :width: 100%
   :alt: merged GDS of emt_top_s3, 672.8 x 134.6 um, four ways of six SRAMs and the centre
         column with the repair partition

.. image:: images/emt_way_s3_routed.png
   :width: 60%
   :alt: routed emt_way_s3, the six SRAMs in one row with a pin channel between each
         slot's primary and mirror

The pictures are made by ``make pictures SLOTS=3`` from the final databases.

What was not run
----------------

- DRC ran on the sign-off command's sample of windows at every level.
- Gate-level simulation, mutants and coverage ran as the sign-off command runs them, on the
  derivative's RTL and netlists and again on the four-slot levels'.
