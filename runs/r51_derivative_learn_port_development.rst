r51: the derivative's top with the strip's learn port method, layout by layout
==============================================================================

Run r51 is the development of release 1.8 in a working build folder at ``FLOW_THREADS=8``,
after the plan's section "Release 1.8: the derivative's learn port and tree". Only the
derivative's top (``emt_top_s3``) was laid out again. Its synthesized netlist, floorplan,
placement and pins are byte for byte run r47's, and so is the strip's top rebuilt on this
run's scripts. Layouts are named r51-1 to r51-4. Sign-off figures come from ``signoff run
signoff/emt_top_s3.toml --only slack`` on each layout, with the partitions' views of run r47,
and the classes of path from ``make worst-paths-emt_top SLOTS=3`` (the flow's timer on the
flow's extraction, as run r46's classes).

The learn wires
---------------

Release 1.6's derivative gave its learn nets twice the width and spacing, but the router drew
each straight M6 run from a west pin as one tapered segment at the default width. In run r47's
DEF all 24,553 um of the learn nets' M6 is tapered (the quad's too, 27,691 um), so the width
rule never applied along the runs. With twice the spacing at single width, r51-1 drew 24,514
um of M6 under the rule and 16 um tapered at the pins.

.. list-table:: Learn input wires at the top's sign-off, SS, driver included
   :header-rows: 1

   * - Layout
     - Rule as drawn
     - Input wire
     - Delay
   * - r47 (release 1.6)
     - tapered, default width and spacing
     - 18.2 to 19.6 fF
     - 44 to 50 ps
   * - r51-3
     - twice the spacing, single width
     - 16.3 to 17.3 fF
     - 43 to 45 ps
   * - r49 (release 1.7's strip, 170 um)
     - twice the spacing, single width
     - 19.7 fF
     - 51 ps

As the plan expected, the wire gained a few ps and the gain came from the hold buffers.

Extraction comparison
---------------------

``make parasitics-compare SLOTS=3`` on r51-1, the first routed layout of this release
(sign-off over flow at SS):

.. list-table::
   :header-rows: 1

   * - Nets
     - Resistance
     - Capacitance
     - Wire delay
   * - 200 longest, all M6 (242.9 to 159.5 um)
     - 1.008 +- 0.005
     - 0.950 +- 0.037
     - 1.081 +- 0.193 (release 1.6's first layout 1.255 +- 0.252, run r45)
   * - of them, 109 learn nets
     -
     -
     - 1.009 +- 0.073
   * - of them, 91 other nets
     -
     -
     - 1.168 +- 0.248
   * - 167 learn port nets
     -
     -
     - +1.4 +- 2.8 ps (release 1.6 +11.7 ps)
   * - 24 H-tree nets
     -
     -
     - +0.9 +- 2.0 ps

The learn nets, now a track from any neighbour, no longer show the offset, and they are more
than half of the 200 longest. The other long nets still do, at 1.17 +- 0.25 and up to about
1.6, as on the strip's final layout (1.35 on its long nets other than the learn nets, run r49).
The correction therefore stays. It only makes the flow's late delay on those nets pessimistic.

Layouts
-------

.. list-table:: Layouts of the derivative's top
   :header-rows: 1
   :widths: 8 30 14 14 34

   * - Layout
     - Change
     - Sign-off setup
     - Taps as built, as balanced
     - Result and cause
   * - r47
     - release 1.6
     - +4.2 (``lrn_valid`` to ``credits[2]``)
     - 3.6, 0.9 ps
     - 302 hold cells on the learn inputs' cones
   * - r51-1
     - the strip's learn rule and hold buffer recovery, the tree on the drawn wires
     - +11.9 (``gen_counter[4]`` ``count[31]``); learn +26.4
     - 3.6, 0.9 ps
     - recovery took 22 of 321 hold buffers out and gave 45 faster cells. The global routes'
       setup repair stopped with ``lrn_cmd[49]`` at -12.6 ps on its estimates, which it
       cannot repair, and left the event counters' carry chains at -0.7 ps, where release
       1.6's repair had given them SLVT cells. Extracted, they came to +3.7 ps in the
       flow, under its 10 ps margin.
   * - r51-2
     - setup repaired on the extracted wires after the recovery; the tree on r51-1's
       surroundings
     - +27.2 (``lrn_cmd[49]``); ``lrn_valid`` +29.5
     - 4.2, 1.3 ps
     - the counters came back to +61.6 ps at sign-off (the new repair found no violations).
       W3's branch, unfolded in r51-1 (1.8 ps of surroundings), was folded and took 4.5 ps.
       The top's chain 38 ended in the channel between W2 and W3, 570 um from its
       ``scan_out`` pin on the west edge, and its path to the pin in functional mode set the
       output ports' class 16 ps lower.
   * - r51-3
     - the top's chains end on the placement's last flop beside ``scan_out``; the tree on
       r51-2's surroundings
     - +30.5 (``lrn_valid`` to ``credits[0]``); ``lrn_cmd`` +40.2
     - 3.6, 1.4 ps
     - every class within 5 ps of release 1.6's or better. W3's branch stayed unfolded and
       arrived 2.6 ps before its balanced figure, which took r51-2's folded surroundings.
   * - r51-4
     - the tree on r51-3's surroundings
     - +23.7 (``lrn_valid`` to ``credits[1]``)
     - 3.3, 1.4 ps
     - W3 folded again. The taps came within 1.9 ps of the balanced spread, but the learn
       input fell under the quad's +24.0 ps and paths inside a stage lost 6.8 ps.

We keep r51-3. The flow's hold repairs before routing left 205 hold buffers on the learn
inputs' cones (321 in r51-1), and the recovery gave five of them faster cells. The learn
inputs' lowest hold at FF is +12.9 ps at sign-off (``lrn_cmd[34]``) and +13.1 ps flat in both
modes.

Classes of path
---------------

``make worst-paths-emt_top SLOTS=3``, functional mode, worst setup at SS (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - r46 (release 1.6)
     - r51-1
     - r51-2
     - r51-3
     - r51-4
   * - block port budget (the learn inputs)
     - +7.8
     - +27.4
     - +31.7
     - +34.0
     - +25.2
   * - counters and status
     - +55.8
     - +3.7
     - +56.9
     - +64.5
     - +61.1
   * - partition port
     - +57.8
     - +44.4
     - +54.5
     - +53.3
     - +70.1
   * - into a register gate's enable
     - +61.9
     - +56.2
     - +53.1
     - +64.2
     - +95.0
   * - other block port
     - +105.6
     - +74.7
     - +89.3
     - +118.0
     - +111.9
   * - inside a stage
     - +155.5
     - +174.0
     - +174.3
     - +154.0
     - +148.7

The partition port class holds ``u_repair/wr_valid`` into ``u_issue.issue_key[49]`` on r51-3,
whose setup at sign-off is +60.6 ps against +78.4 ps on release 1.6's layout. Other paths
of the class in the flow's figures lose less than that.

The tree
--------

The folding balances each branch against the latest unfolded one, and the top tap's branch,
at its shortest length, arrives 2.4 ps after W3's unfolded branch. W3 then folds by a few
um, and its hairpin picks up 2.6 ps more from its surroundings (4.5 ps folded against 1.8
to 1.9 ps unfolded). Surroundings measured on one shape therefore misplace W3 on the other.
r51-2 balanced on r51-1's unfolded W3 and folded it (2.9 ps from the balanced spread), r51-3
balanced on r51-2's folded W3 and left it unfolded (2.2 ps), and r51-4 balanced on r51-3's
and folded it (1.9 ps), at the cost of the learn input's aim. The aim of 2 ps stays missed on
the kept layout by 0.2 ps. Its taps arrive at 169.9 to 173.4 ps at SS, as in release 1.6
(170.0 to 173.6 ps).

What was not run
----------------

The layouts were judged with ``--only slack``, the flow's classes and the tap report. r51-3 had
the whole sign-off of ``emt_top_s3`` without a record, and its own checks, in the working folder
before run r52; the sign-off figures and hand-off set of the release are run r52's.
