r48: the strip's top within the channel rule, layout by layout
==============================================================

Run r48 is the development of release 1.7 in a working build folder at ``FLOW_THREADS=8``,
after the plan's section "Release 1.7: the strip within the channel rule". The way and the
repair partition were built again on the changed scripts and gave databases, GDS, netlists and
SPEF byte for byte equal to run r47's, and the strip top's synthesized netlist equals run r47's.
The quad's top and the derivative's way and top, built again on this run's scripts, gave final
databases, GDS, netlists and SPEF byte for byte equal to run r47's, as they did again in run
r49 on the final scripts. Layouts are named r48-1 to r48-7. Sign-off figures come from ``signoff run
signoff/emt_top.toml --only slack`` on each layout, with the partitions' views of run r47.

The channel check
-----------------

The top's floorplan check now measures every plain channel (review row C1). On release 1.6's
databases (run r47), ``make check-floorplan-top FLOORPLAN_DATABASE=...``:

::

    FAIL channels strip: 4 plain channels, limit 12.0 um; over it: u_way0 to u_way1 12.012 um,
         u_way1 to u_repair 12.012 um, u_way2 to u_way3 12.012 um; ...
    PASS channels quad: 4 plain channels, limit 12.0 um; over it: none; ...
    CHANNEL u_way1 to u_way0 0.504 um
    CHANNEL left out: u_way0 to u_way2 52.524 um, the centre column, ...
    PASS channels strip: 4 plain channels, limit 12.0 um; over it: none; ...   (derivative)

The strip had three channels of 12.012 um, not the two that review row D2 counted by hand. The
faulty copy of the check's self-test, with W0 moved 0.144 um west, fails it with 12.108 um.
From r48-1 on, the ways stand from the repair partition outward at x 4.800, 183.408, 420.000
and 598.608 um, and the check gives 11.964, 11.964, 11.976 and 11.964 um.

Extraction comparison
---------------------

``make parasitics-compare`` on r48-1, the first routed layout of this release (sign-off over
flow at SS):

.. list-table::
   :header-rows: 1

   * - Nets
     - Resistance
     - Capacitance
     - Wire delay
   * - 200 longest, all M6 (246.4 to 182.3 um)
     - 1.004 +- 0.004
     - 0.952 +- 0.035
     - 1.238 +- 0.257 (release 1.4's strip 1.392 +- 0.259, run r42)
   * - 167 learn port nets
     -
     -
     - +5.2 +- 5.0 ps (release 1.4's strip +14.1 ps)
   * - 25 H-tree nets
     -
     -
     - +1.3 +- 2.3 ps

The offset is there, so from r48-2 on the strip takes the long-run correction of the quad and
the derivative (1.40 x 1.05 on the late delay of nets with a straight run of 100 um or more).

The learn input
---------------

.. list-table:: Layouts of the strip's top (setup at SS and hold at FF, ps)
   :header-rows: 1

   * - Layout
     - Change
     - Flow, final
     - Sign-off setup
     - Cause
   * - r47
     - release 1.6
     - +23.7
     - +13.6 (``lrn_cmd[114]``)
     - one hold buffer on the input, 23 ps at SS
   * - r48-1
     - new origins, the quad's learn rule (twice width and spacing), the command registers
       clocked later by one buffer on each leaf net
     - -8.2
     - -17.0 (``lrn_cmd[105]``), hold +12.1
     - the buffer moved them 27.4 ps, not the 12 ps aimed, and the command inputs' hold at FF,
       about 7 ps before repair, took two to four hold buffers each
   * - r48-2
     - the tree's own clock, the long-run correction
     - -6.4
     - +3.5 (``lrn_cmd[109]``), hold +12.1
     - the wide rule raised the input wire to 38.8 fF and its delay to 98.6 ps (r47: 34.1 fF,
       87.2 ps) behind the specification's BUFx4 driver, and two hold buffers stayed
   * - r48-3a
     - command registers moved to the net above their leaf buffer
     - stopped at the tree stage
     -
     - 10.5 ps later, not earlier: the nets above drove eleven more flip-flops each
   * - r48-3b
     - command registers on branches of their own, a BUFx12f from two buffers up
     - stopped at the tree stage
     -
     - 24.8 ps later: two branches of 74 flip-flops
   * - r48-4
     - the learn nets at twice the spacing, single width
     - -5.9
     - +13.8 (``lrn_cmd[113]``), hold +12.2
     - the input wire came to 20.5 fF and 52.9 ps, but three hold buffers (65 ps at SS) took
       the gain; with them that input's hold at FF was +37.1 ps
   * - r48-5
     - no learn rule (variant at ``FLOW_THREADS=4``)
     - -33.9
     - -6.9 (``lrn_cmd[31]``)
     - neighbours raised the wire to 43.5 fF
   * - r48-6
     - r48-4 with the hold buffer recovery on ``lrn_cmd``, the tree on r48-4's surroundings
     - +2.9
     - +23.0 (``lrn_valid`` to ``credits[1]``), ``lrn_cmd`` +28.2, hold +12.4
     - 73 hold buffers taken out; ``lrn_valid``'s buffer on ``credits[1]`` kept, since its
       hold at FF (+20.2 ps) would fall under the floor without it
   * - r48-7
     - the recovery on ``lrn_valid`` too, with faster cells where a buffer cannot go
     - +10.7
     - +28.1 (``lrn_valid`` to ``credits[0]``), ``lrn_cmd`` +32.0, hold +12.4
     - 63 hold buffers taken out and 64 given faster cells

In r48-4 the learn command inputs under +24 ps of setup at sign-off (40 of 148) all had more
than 19 ps of hold at FF, and the narrowest window, setup plus hold, was 50.8 ps. The hold
buffers came from the hold repairs on placement and global-route estimates, which see the
long input wire lighter than it is routed; the flow's final timing put ``lrn_cmd[113]``'s hold
at +36.7 ps and the sign-off at +37.1 ps. The recovery therefore runs after the last hold
repair, on extracted wires. Its floor is the 8 ps hold margin and a 6 ps guard: on r48-6 the
sign-off read the learn registers' hold at FF up to 3.7 ps worse than the flow. On r48-7 the
learn inputs' lowest hold at FF is +13.9 ps at sign-off (``lrn_cmd[15]``).

The plan's arithmetic for a later command clock held for the sign-off's figures, but the flow
adds hold buffers against its own estimates before routing, and one buffer on a leaf net gave
twice the delay aimed. An earlier clock could not be had from the top's tree without a tree of
its own for the learn port. We keep the tree's clock, the twice-spacing rule and the recovery.

The tree
--------

.. list-table:: Taps at SS on the final layouts (ps)
   :header-rows: 1

   * - Layout
     - Surroundings
     - Spread as balanced
     - Spread as built
     - Moved
   * - r47
     - r20-3
     - 1.4
     - 5.2
     - +3.8
   * - r48-1
     - r47
     - 1.5
     - 4.9
     - +3.4 (W3 3.2 ps late)
   * - r48-4
     - r47
     - 1.5
     - 5.0
     - +3.6 (W3 3.2 ps late)
   * - r48-6, r48-7
     - r48-4
     - 0.7
     - 2.4
     - +1.7, within the 2 ps aimed

W3's branch picked up 5.1 ps from its surroundings on the new origins, where release 1.6's
layout gave it 1.9 ps. With the surroundings of r48-4 in the settings
(``make htree-surroundings`` on r48-4's tap report) the taps arrive at 182.5 to 184.9 ps.

Paths by class
--------------

``make worst-paths`` with the flow's extraction, functional mode, worst setup at SS (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Top, r47
     - Top, r48-7
     - Flat, r47
     - Flat, r48-7
   * - block port budget (the learn inputs)
     - +24.3
     - +27.2
     - +24.1
     - +24.9
   * - into a register gate's enable
     - +27.1
     - +41.0
     - +26.9
     - +38.6
   * - counters and status
     - +34.8
     - +63.4
     - +34.8
     - +63.4
   * - partition port, or across levels in flat timing
     - +45.0
     - +68.7
     - +44.9
     - +69.5
   * - other block port
     - +60.2
     - +63.6
     - +61.1
     - +65.5
   * - inside a stage
     - +95.4
     - +164.9
     - +51.4
     - +51.4
   * - worst hold at FF
     - +10.9
     - +11.8
     - +5.8
     - +7.3

No class loses against release 1.6's strip. In shift mode every class keeps 400 ps or more.
The recovery brings the learn command inputs' hold at FF to the flat design's worst, +7.3 ps
(``lrn_cmd[119]``; release 1.6: +5.8 ps at ``res_ctx``).

What was not run
----------------

The layouts of this run were judged with ``--only slack`` (r48-1 with ``parasitics`` too); the
whole sign-off, the own checks and the hand-off set of the final layout are run r49's.
