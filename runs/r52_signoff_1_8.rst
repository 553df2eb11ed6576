r52: the whole sign-off of release 1.8
======================================

Run r52 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit 7fd044a with an empty
build folder. It built the strip, the quad and the three-slot derivative, ran the sign-off
command on all six levels with ``--record``, and then the project's own checks on the final
databases of each build. It took 56 min 0 s and ended with exit status 0.

.. list-table:: Verdicts (r52)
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

The record ``runs/signoff.csv`` took the derivative top's new figures (setup and hold slack,
power, cell area and wire length), and the other levels' rows stayed as they were. Every own
check passed for each build: flat timing, clock insertion and skew, the H-tree tap report,
the top's floorplan, channels and pins, the targets at placement and on the routed
databases, the spare cells, the scan shift through the final netlists, the power report and
the stacked IR drop, the four-state run at each size, the faulty cases of the power report
and of the stacked drop, and the hand-off sets.

The strip, the quad, both ways and the repair partition gave databases, GDS, netlists and
SPEF byte for byte equal to run r49's. The derivative top's synthesized netlist and placement
equal run r47's, and its final database, DEF, GDS, netlist and SPEF equal run r51's kept
layout (r51-3). Its LEF is byte for byte run r47's.

The derivative against release 1.6's
------------------------------------

Release 1.6's figures are run r47's, whose databases equal run r46's. Timing is at 833 ps and
rests on the SRAM's typical-only view, so it is an estimate.

.. list-table:: Timing
   :header-rows: 1

   * - Figure
     - Release 1.8 (r52)
     - Release 1.6 (r47)
   * - top at sign-off: setup SS, hold SS, hold FF
     - +30.5 (``lrn_valid`` to ``credits[0]``), +25.2, +12.3 ps
     - +4.2 (``lrn_valid`` to ``credits[2]``), +33.7, +12.1 ps
   * - learn inputs at sign-off, setup SS and hold FF
     - ``lrn_cmd`` +40.2 and +12.9 ps, ``lrn_valid`` +30.5 and +21.9 ps
     - ``lrn_cmd`` +14.6 and +17.1 ps, ``lrn_valid`` +4.2 and +29.0 ps
   * - way at sign-off
     - unchanged: +34.7 ps setup, +8.4 ps hold at FF
     - the same
   * - flat, setup SS, hold SS and FF (both modes)
     - +27.0, +29.5, +9.3 ps
     - +5.4, +29.5, +9.3 ps
   * - learn inputs flat, hold at FF (both modes)
     - +13.1 ps or more (``lrn_cmd[34]``)
     -
   * - mean clock arrival that the port budgets count from, SS, TT, FF
     - 387.6, 301.6, 254.8 ps
     - 397.7, 310.8, 262.9 ps

``make worst-paths SLOTS=3 WORST_RUN=r52``, with the flow's extraction, functional mode:

.. list-table:: Worst paths of each level (r52, ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``emt_way_s3``
     - +34.2, ``scan_in[0]`` to ``u_request.u_write_word.q[113]``
     - +8.6, ``scan_in[7]`` to ``u_request.u_write_word.q[116]``
   * - ``emt_repair``
     - +97.9, ``cfg_seed[51]`` to a seed register of the sequencer's fourth hash
     - +9.3, ``u_write_sequencer.wr_key[17]`` to ``u_write_sequencer.wr_learn``
   * - ``emt_top_s3``
     - +34.0, ``lrn_valid`` to ``u_learn_port.credits[0]``
     - +9.9, ``lrn_cmd[34]`` to ``u_learn_port.command[34]``
   * - flat
     - +27.0, ``lrn_valid`` to ``u_learn_port.credits[0]``
     - +9.3, ``u_repair/u_write_sequencer.wr_key[17]`` to ``wr_learn``

.. list-table:: The top's worst setup at SS by class (ps)
   :header-rows: 1

   * - Class
     - Top, r52
     - Top, r46
     - Flat, r52
   * - block port budget (the learn inputs)
     - +34.0
     - +7.8
     - +27.0
   * - partition port, or across levels in flat timing
     - +53.3
     - +57.8
     - +53.9
   * - into a register gate's enable
     - +64.2
     - +61.9
     - +57.2
   * - counters and status
     - +64.5
     - +55.8
     - +64.5
   * - other block port
     - +118.0
     - +105.6
     - +124.5
   * - inside a stage
     - +154.0
     - +155.5
     - +41.7
   * - into an SRAM
     -
     -
     - +100.7

Two classes lose, by 4.5 and 1.5 ps, within the 5 ps aimed. In shift mode every class of the
top keeps 459 ps or more.

.. list-table:: Extraction on the final layout, ``make parasitics-compare SLOTS=3`` (sign-off over flow at SS)
   :header-rows: 1

   * - Nets
     - Release 1.8 (r52)
     - First layout of release 1.8 (r51-1)
     - Release 1.6's first layout (r45)
   * - 200 longest, all M6, wire delay
     - 1.127 +- 0.194
     - 1.081 +- 0.193
     - 1.255 +- 0.252
   * - 167 learn port nets, wire delay
     - +2.4 +- 2.9 ps
     - +1.4 +- 2.8 ps
     - +11.7 +- 6.2 ps
   * - 24 H-tree nets, wire delay
     - +0.8 +- 1.4 ps
     - +0.9 +- 2.0 ps
     - +0.9 +- 1.9 ps

.. list-table:: Clock (flat timing, estimates)
   :header-rows: 1

   * - Figure
     - Release 1.8 (r52)
     - Release 1.6 (r47)
   * - tap arrivals at SS, tap report
     - 169.9 to 173.4 ps; spread 3.6 ps as built, 1.4 ps as balanced
     - 170.0 to 173.6 ps; 3.6 ps as built, 0.9 ps as balanced
   * - tap spread, flat, SS and FF
     - 3.8 and 1.9 ps
     - 3.6 and 2.0 ps
   * - insertion at SS and FF
     - 396.0 to 439.7 ps, 254.8 to 284.2 ps
     - 397.7 to 440.6 ps, 257.0 to 285.8 ps
   * - skew at SS and FF
     - 43.7 and 29.4 ps
     - 42.9 and 28.7 ps

.. list-table:: Power, IR and cells (estimates)
   :header-rows: 1

   * - Figure
     - Release 1.8 (r52)
     - Release 1.6 (r47)
   * - workload power at TT: block, way, repair partition
     - 66.92, 14.28, 1.65 mW (goals 72.0 and 15.25 mW)
     - 67.04, 14.28, 1.65 mW
   * - top's own cells: clock network, registers, logic
     - 1.87, 3.15, 3.12 mW
     - 1.87, 3.14, 3.24 mW
   * - power with the IR floor, block
     - 104.12 mW
     - 104.24 mW
   * - IR drop at the top and the way, VDD and VSS
     - 1.25% and 1.36%, 0.29% and 0.43%
     - the same
   * - IR drop through the top and a way, and through the top and the repair partition
     - 1.54% and 1.79%, 1.56% and 1.66%
     - the same
   * - top's cells placed and final, spares apart
     - 11,702 and 13,338
     - 11,702 and 13,607
   * - top's SLVT share and hold buffers (routed)
     - 5.0%, 3.66% of cell area
     - 5.0%, 4.45%
   * - hold cells on the learn inputs' cones
     - 207
     - 302
   * - plain channels
     - 11.970, 11.970, 11.976, 11.970 um
     - the same

The scan shift passed through the final netlists: 45 chains of 75 to 546 flip-flops, every
one of the 24 SRAMs clocked at each of the 918 shift edges.

.. image:: images/emt_top_s3_routed.png
   :width: 100%
   :alt: routed emt_top_s3 of release 1.8 with the four ways, the channels and the centre
         column

The routed derivative top of release 1.8, drawn from the final DEF by ``make pictures
SLOTS=3``. ``runs/images/emt_top_s3_gds.png`` is the merged GDS of the same layout.

What the aims gave
------------------

- Learn inputs at the derivative top's sign-off at least the quad's +24.0 ps: met, +30.5 ps
  (``lrn_valid``), after the layouts in run r51's record.
- Tap spread as built within 2 ps of the spread as balanced: missed by 0.2 ps (3.6 against
  1.4 ps). W3's branch takes 1.8 to 1.9 ps from its surroundings unfolded and 4.5 ps folded,
  and the top tap's shortest branch arrives 2.4 ps after W3's unfolded one. Balanced on
  r51-1's surroundings the spread moved 2.9 ps, on r51-2's 2.2 ps (kept), and on r51-3's 1.9
  ps with the learn inputs at +23.7 ps at sign-off (run r51's record).
- No other class of path at the top losing more than 5 ps against release 1.6's (run r46's
  classes): met, partition ports -4.5 ps and paths inside a stage -1.5 ps, the rest gained.
  At sign-off the path from ``u_repair/wr_valid`` to ``u_issue.issue_key[49]`` keeps
  +60.6 ps against +78.4 ps in release 1.6.
- Learn inputs' hold at FF keeping the margin: +12.9 ps at sign-off and +13.1 ps flat in both
  modes, over the flow's 8 ps margin.

Not run here: the DRC deck samples windows as before (the derivative top's 191 of its 952
windows).
