r49: the whole sign-off of release 1.7
======================================

Run r49 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit e4d8320 with an empty
build folder. It built the strip, the quad and the three-slot derivative, ran the sign-off
command on all six levels with ``--record``, and then the project's own checks on the final
databases of each build. It took 52 min 57 s and ended with exit status 0.

.. list-table:: Verdicts (r49)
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

The record ``runs/signoff.csv`` took the strip top's new figures, and the other levels' rows
stayed as they were. Every own check passed for each build, the channel check of the top's
floorplan script among them: flat timing, clock insertion and skew, the H-tree tap report,
the top's floorplan, channels and pins, the targets at placement and on the routed databases,
the spare cells, the scan shift through the final netlists, the power report and the stacked
IR drop, the four-state run at each size, the faulty cases of the power report and of the
stacked drop, and the hand-off sets.

The way, the repair partition, the quad and the derivative gave databases, GDS, netlists and
SPEF byte for byte equal to run r47's, and the strip top's synthesized netlist equals run
r47's. The strip top's final database, GDS, netlist and SPEF equal run r48's last layout
(r48-7).

The strip against release 1.6's strip
-------------------------------------

Release 1.6's figures are run r47's, whose strip databases are run r40's. Timing is at 833 ps
and rests on the SRAM's typical-only view, so it is an estimate.

.. list-table:: Channels and timing
   :header-rows: 1

   * - Figure
     - Release 1.7 (r49)
     - Release 1.6 (r47)
   * - plain channels (W0-W1, W1-repair, repair-W2, W2-W3)
     - 11.964, 11.964, 11.976, 11.964 um
     - 12.012, 12.012, 11.976, 12.012 um
   * - top's signal pins against release 1.6's LEF
     - 221 of 506 moved along their edges within their spans, by up to 3.712 um
       (``lrn_cmd[107]``); ``clk`` unchanged
     -
   * - top at sign-off: setup SS, hold SS, hold FF
     - +28.1 (``lrn_valid`` to ``credits[0]``), +34.7, +12.4 ps
     - +13.6 (``lrn_cmd[114]``), +33.8, +11.6 ps (``lrn_valid``)
   * - learn inputs at sign-off, setup SS and hold FF
     - ``lrn_cmd`` +32.0 and +13.9 ps, ``lrn_valid`` +28.1 and +15.8 ps
     - ``lrn_cmd`` +13.6 and +29.3 ps, ``lrn_valid`` +36.5 and +11.6 ps
   * - way and repair partition at sign-off
     - unchanged: +43.9 and +100.0 ps setup, +10.4 and +9.2 ps hold at FF
     - the same
   * - flat, setup SS, hold SS and FF (both modes)
     - +24.9, +29.5, +7.3 ps
     - +24.1, +29.5, +5.8 ps
   * - worst flat paths
     - setup ``lrn_valid`` to ``credits[0]``; hold at FF ``lrn_cmd[119]`` to its command
       register
     - setup ``lrn_cmd[39]`` to its command register; hold at FF ``res_ctx``

``make worst-paths WORST_RUN=r49``, with the flow's extraction, functional mode:

.. list-table:: Worst paths of each level (r49, ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``emt_way``
     - +42.3, ``scan_in[0]`` to ``u_request.u_write_word.q[108]``
     - +10.7, ``scan_in[2]`` to ``u_request.u_write_word.q[116]``
   * - ``emt_repair``
     - +97.9, ``cfg_seed[51]`` to a seed register of the sequencer's fourth hash
     - +9.3, ``u_write_sequencer.wr_key[17]`` to ``u_write_sequencer.wr_learn``
   * - ``emt_top``
     - +27.2, ``lrn_valid`` to ``u_learn_port.credits[0]``
     - +11.8, ``lrn_cmd[119]`` to ``u_learn_port.command[119]``
   * - flat
     - +24.9, ``lrn_valid`` to ``u_learn_port.credits[0]``
     - +7.3, ``lrn_cmd[119]`` to ``u_learn_port.command[119]``

.. list-table:: The top's and the flat design's worst setup at SS by class (ps)
   :header-rows: 1

   * - Class
     - Top, r49
     - Top, r47
     - Flat, r49
     - Flat, r47
   * - block port budget (the learn inputs)
     - +27.2
     - +24.3
     - +24.9
     - +24.1
   * - into a register gate's enable
     - +41.0
     - +27.1
     - +38.6
     - +26.9
   * - counters and status
     - +63.4
     - +34.8
     - +63.4
     - +34.8
   * - partition port, or across levels in flat timing
     - +68.7
     - +45.0
     - +69.5
     - +44.9
   * - other block port
     - +63.6
     - +60.2
     - +65.5
     - +61.1
   * - inside a stage
     - +164.9
     - +95.4
     - +51.4
     - +51.4
   * - into an SRAM
     -
     -
     - +65.8
     - +65.8

Every class is as good as release 1.6's or better. In shift mode every class keeps 400 ps or
more.

.. list-table:: Extraction on the final layout, ``make parasitics-compare`` (sign-off over flow at SS)
   :header-rows: 1

   * - Nets
     - Release 1.7 (r49)
     - Release 1.4's strip (r42)
   * - 200 longest, all M6, wire delay
     - 1.198 +- 0.266
     - 1.392 +- 0.259
   * - 167 learn port nets, wire delay
     - +3.2 +- 4.0 ps
     - +14.1 ps
   * - 25 H-tree nets, wire delay
     - +0.7 +- 1.0 ps
     -

.. list-table:: Clock (flat timing, estimates)
   :header-rows: 1

   * - Figure
     - Release 1.7 (r49)
     - Release 1.6 (r47)
   * - tap arrivals at SS, tap report
     - 182.5 to 184.9 ps; spread 2.4 ps as built, 0.7 ps as balanced
     - 178.9 to 184.1 ps; 5.2 ps as built, 1.4 ps as balanced
   * - tap spread, flat, SS and FF
     - 2.4 and 2.5 ps
     - 4.8 and 5.6 ps
   * - insertion at SS and FF
     - 417.9 to 453.6 ps, 275.5 to 301.1 ps
     - 418.7 to 456.8 ps, 271.6 to 295.4 ps
   * - skew at SS and FF
     - 35.7 and 25.7 ps
     - 38.2 and 23.8 ps

.. list-table:: Power, IR and cells (estimates)
   :header-rows: 1

   * - Figure
     - Release 1.7 (r49)
     - Release 1.6 (r47)
   * - workload power at TT: block, way, repair partition
     - 81.71, 17.96, 1.65 mW
     - 81.81, 17.96, 1.65 mW
   * - top's own cells: clock network, registers, logic
     - 2.08, 3.12, 3.04 mW
     - 2.09, 3.15, 3.10 mW
   * - IR drop at the top, the way and the repair partition, VDD and VSS
     - 1.40% and 1.51%, 0.52% and 0.46%, 0.31% and 0.30%
     - the same
   * - IR drop through the top and a way, and through the top and the repair partition
     - 1.93% and 1.97%, 1.71% and 1.82%
     - the same
   * - top's cells placed and final, spares apart
     - 11,750 and 13,442
     - 11,787 and 13,678
   * - top's SLVT share and hold buffers (routed)
     - 5.6%, 3.75% of cell area
     - 5.0%, 4.61%

The scan shift passed through the final netlists: 45 chains of 75 to 546 flip-flops, every
SRAM clocked at each of the 918 shift edges.

.. image:: images/emt_top_routed.png
   :width: 100%
   :alt: routed emt_top of release 1.7 with the four ways, the channels and the centre column

The routed top of release 1.7, drawn from the final DEF. The README's picture is the merged
GDS of the same layout.

What the aims gave
------------------

- Every plain channel within 12 um, by the channel check: met.
- Tap spread as built within 2 ps of the spread as balanced: met (+1.7 ps).
- Learn input at the top's sign-off at least the quad's +24.0 ps: met, +28.1 ps
  (``lrn_valid``), after the attempts in run r48's record.
- No other class of path at the top losing more than 5 ps against release 1.6's strip: met,
  no class lost.

Not run here: the DRC deck samples windows as before (the strip's top 247 of its 1,232
windows).
