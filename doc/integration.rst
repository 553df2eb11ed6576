Briarpatch-EMT integration notes
================================

Briarpatch-EMT is placed in the chip as one hard block of 770 x 154 um, in the strip between
the packet parser (north) and the action stage (south). Since release 1.5 the same block also
comes in a near-square outline of 388.8 x 305 um, ``emt_top_quad`` (see the section on
release 1.5), for chips that offer a square slot instead. It contains four copies of the way
partition (``emt_way``, eight SRAMs each), one repair partition (``emt_repair``) and the top
logic in the channels and the centre column. Since release 1.6 a three-slot derivative,
``emt_top_s3`` of 672.8 x 134.6 um with 24 SRAMs and 3,072 entries, is built beside it (see
the section on release 1.6). The block runs one core clock (``clk``,
1.20 GHz, 833 ps, since release 1.4) and one APB clock (``apb_pclk``, 250 MHz, asynchronous to
the core). Release 1.3 is the same block's 1.06 GHz (943 ps) grade. It
routes and draws its power grid on every metal layer from M1 to M9, so the chip reaches it
only at its pins and from above M9 at its supply straps.

These notes give what the chip needs to place, clock, supply and test the block. Every figure
names the run that gave it. Release 1.4 laid every level out anew in its frozen outline at
833 ps, with the same pins, grid, H-tree and clock structure, and its figures (run r40,
``make signoff`` from a clean checkout of commit 1e1476e) stand in the section on release 1.4,
the power section and the clock table's rows that name r40. Release 1.7 laid the strip's top
out again within the channel rule on the same partitions, and its figures (run r49,
``make signoff`` from a clean checkout of commit e4d8320) stand in the section on release 1.7,
the outline table, the timing table and the clock table's rows that name r49. Release 1.8 laid
the derivative's top out again on the same partitions, and its figures (run r52,
``make signoff`` from a clean checkout of commit 7fd044a) stand in the section on release 1.8.
Release 1.9 laid every level of the three builds out again on release 1.9's RTL, and its
figures (run r55, ``make signoff`` from a clean checkout of commit 8495cde) stand in the
section on release 1.9. Release 1.10 hands over release 1.9's databases unchanged (section
"Release 1.10"). Release 1.11 lays the three tops out again on the same partitions, and its
figures (run r62, ``make signoff`` from a clean checkout of commit 8b82d4d) stand in the
section on release 1.11. The clock and budget figures elsewhere are from run r22 (release 1.1,
at 943 ps), and from run r16 (release 1.0) where they describe the outline, pins and grid,
which are unchanged since. A few were measured by hand on the r15 hand-off views and name run
r15 (release 1.0): the slews and capacitances at the clock and reset pins, the top's wire on M6
and the Liberty views' clock paths and minimum periods. The SRAM (``fakeram_256x128``) has a
typical timing view only, which the constraints derate by 10% at every corner, so every timing
figure below is an estimate.

Hand-off set
------------

``make handoff`` writes the set, one folder per level, to ``build/handoff/emt_top``,
``build/handoff/emt_way`` and ``build/handoff/emt_repair``, with ``OUTLINE=quad`` to
``build/handoff/emt_top_quad``, and with ``SLOTS=3`` to ``build/handoff/emt_top_s3`` and
``build/handoff/emt_way_s3``. ``make signoff`` writes all of them. Run r30's record lists release 1.3's set with its checksums. At release 1.2's commit,
``make handoff-eco`` wrote that release's set to ``build/handoff_1.2`` in the same form.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - File
     - Contents
     - Kind
   * - ``LEVEL.gds``
     - final layout. The top's file takes in the partitions' layouts. The SRAM
       ``fakeram_256x128`` is an empty cell in it.
     - full layout
   * - ``LEVEL.lef``
     - outline, signal and supply pins, and an obstruction over the whole outline on every
       layer that the level uses
     - abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - abstract
   * - ``LEVEL.v``
     - final netlist of the level, one module. The top instantiates ``emt_way`` (``emt_way_s3``
       in the derivative) and ``emt_repair``, and the way instantiates ``fakeram_256x128``.
     - full
   * - ``LEVEL.spef``
     - parasitics extracted from the level's final layout, the level alone
     - full
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode. The partitions' files are
       the per-partition budgets.
     - constraints
   * - ``SHA256SUMS``
     - checksums of the files above
     -
   * - ``htree_taps.txt`` (top only)
     - the H-tree tap report on the final database and its extracted parasitics
     - report
   * - ``flat_timing.txt`` (top only)
     - flat timing of the final databases of all levels with their extracted parasitics,
       both modes, setup at SS and hold at SS and FF
     - report
   * - ``clock_insertion.txt`` (top only)
     - insertion delay and skew over all flip-flops of each clock, and the tap arrivals, at
       SS and FF in flat timing
     - report

The LEF and Liberty files are abstracts. Each Liberty model is written from the level's final
database and extracted parasitics, one corner in a session of its own, so that no corner takes
another's clock-to-output. The constraints for the models are the level's functional ones
without their ``set_driving_cell`` lines, because a driver on the clock port would be counted
into every arc of the model. The top's models take the partitions' models of the same corner.
Every timing figure and every Liberty arc that passes an SRAM rests on the SRAM's typical view.

The constraints source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which is not part of the hand-off set. We read them with
``::clock_tree_built`` set to 1 and propagated clocks, so that each budget takes as its
reference the register clock pin nearest the mean arrival. Without that variable the budgets
count from the ideal clock edge. The input driver that they name, ``BUFx4_ASAP7_75t_R``,
needs the kit's RVT buffer library.

For flat timing of the whole block we read the three netlists, the top's SPEF and each
partition's SPEF on its instance path (``u_way0`` to ``u_way3``, ``u_repair``), with the top's
constraints and a 10% derate on ``fakeram_256x128``. The flat timing report was made that way.

Outline and floorplan
---------------------

The outlines are frozen with the RTL (the Briarpatch-EMT plan, section "RTL freeze").

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Lower-left corner in the top (um)
     - Orientation
   * - ``emt_top``
     - 770 x 154
     -
     -
   * - ``emt_way``
     - 166.644 x 150.93
     - ``u_way0`` (4.800, 1.536), ``u_way1`` (183.408, 1.536), ``u_way2`` (420.000, 1.536),
       ``u_way3`` (598.608, 1.536)
     - R0, R0, MY, MY
   * - ``emt_repair``
     - 46.008 x 68.85
     - ``u_repair`` (362.016, 42.576)
     - R0

The places are those of release 1.7 (run r49). The strip is symmetric about the clock pin at
x = 385 um. The centre column runs from x = 362 to 408 um, and the ways stand from the repair
partition outward on the 0.048 um pitch, so each plain channel between neighbours is 11.964 to
11.976 um wide, within the specification's 12 um. The ways leave 4.8 and 4.75 um at the west
and east ends of the strip and 1.5 um above and below them. Every way's pins face the centre.

Keep-outs and halos:

- The top's rows keep 1 um off every partition, and row pieces narrower than 8 um are
  dropped. So the strip's ends and the margins above and below the ways hold no cells, and
  the top's standard cells stand only in the channels and the centre column.
- Inside a way each SRAM has a 1 um halo, and the SRAMs block M1 to M4 over their bodies.
- Each partition keeps its rows two rows (0.54 um) inside its edge, so that its M1 and M2
  rails stay off the edge and only its M5 straps are supply pins.
- The top's layout of release 1.0 reaches 23 nm below its south edge (run r15). The M1 and M2
  rails, some M3 and M5 shapes and the M9 straps cross the edge there, and the LEF obstruction
  starts at y = -0.023 um to match. The partitions' layouts stay inside their outlines.

Pins
----

We measured the pins from the LEF abstracts of release 1.0 (run r16), which the sign-off
command compares with the layout. All top pins are 24 to 32 nm wide.

.. list-table:: Top pins (release 1.0, run r16)
   :header-rows: 1
   :widths: 44 10 8 38

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``clk``
     - north
     - M7
     - x 384.960 to 384.992, the centre of the edge
   * - ``lkp_valid``, ``lkp_ready``, ``lkp_key[103:0]``, ``lkp_ctx[11:0]`` (118 pins)
     - north
     - M5
     - x 368.928 to 399.960
   * - ``res_valid``, ``res_hit``, ``res_index[15:0]``, ``res_ctx[11:0]``,
       ``res_uncorrectable`` (31 pins)
     - south
     - M5
     - x 363.456 to 368.088
   * - ``apb_*`` with ``apb_pclk`` and ``apb_presetn``, ``scan_in[44]``, ``scan_out[44]``
       (85 pins)
     - west
     - M6
     - y 4.608 to 49.184 (``apb_pclk`` at 47.9, ``apb_presetn`` at 43.2)
   * - ``rst_n``, ``scan_en``, ``scan_in[43:0]``, ``scan_out[43:0]`` (90 pins)
     - west
     - M6
     - y 53.888 to 98.464 (``rst_n`` at 65.2, ``scan_en`` at 85.5)
   * - ``lrn_valid``, ``lrn_ready``, ``lrn_cmd[159:0]``, ``lrn_cpl_valid``,
       ``lrn_cpl[15:0]`` (179 pins)
     - west
     - M6
     - y 103.168 to 149.280
   * - ``VDD``, ``VSS``
     - top face
     - M9, M8
     - M9 straps over the full height, M8 strap ends on the west edge (see Power)

The west-edge pins are on M6, which crosses ``u_way0`` to reach the channel beside it. The APB
clock's wire from its pin to its tree's root buffer in the channel between ``u_way0`` and
``u_way1`` (x = 173.6 um) is about 174 um long (release 1.0, run r16). The pin capacitances in
release 1.0's SS view of run r15 were 2.41 fF on ``clk``, 24.96 fF on ``apb_pclk``, 17.51 fF on
``rst_n``, 23.66 fF on ``apb_presetn`` and 20.52 fF on ``scan_en``.

.. list-table:: Partition pins (release 1.0, run r16, at R0)
   :header-rows: 1
   :widths: 16 44 10 8 22

   * - Level
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``emt_way``
     - ``clk``
     - east
     - M4
     - y 32.46, top of the request band
   * - ``emt_way``
     - ``req_*``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``
     - east
     - M4
     - y 1.056 to 31.416, south of the SRAM row
   * - ``emt_way``
     - ``rsp_*``, ``scan_out[7:0]``
     - east
     - M4
     - y 119.520 to 135.672, north of the SRAM row
   * - ``emt_way``
     - ``VDD``, ``VSS``
     - top face
     - M5
     - 93 straps of each net
   * - ``emt_repair``
     - ``clk``
     - north
     - M5
     - x 22.19, middle of the edge
   * - ``emt_repair``
     - ``wr_*``
     - north
     - M5
     - x 8.928 to 41.496
   * - ``emt_repair``
     - ``cfg_seed[63:0]``
     - east
     - M4
     - y 48.960 to 59.064
   * - ``emt_repair``
     - ``lrn_cmd``, ``lrn_valid``, ``lrn_credit``, ``cpl_*``, ``rst_n``, ``scan_en``,
       ``scan_in[5:0]``, ``scan_out[5:0]``
     - west
     - M4
     - y 0.720 to 67.992
   * - ``emt_repair``
     - ``rep_*``, ``evt_*``
     - south
     - M5
     - x 5.184 to 43.800
   * - ``emt_repair``
     - ``VDD``, ``VSS``
     - top face
     - M5
     - 27 straps of each net

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Blocked in its LEF over the whole outline
   * - ``emt_way``, ``emt_repair``
     - M1 to M5 (M1 only inside cells)
     - M1 and M2 rails, M5 straps (the supply pins)
     - M1 to M5
   * - ``emt_top``
     - M1 to M7, with the H-tree on M6 and M7
     - M1, M2 and M5 in the channels and the centre column, M8 and M9 over all of it
     - M1 to M9

The top crosses the partitions on M6 (east to west) and M7, and in release 1.0 (run r15) it
laid 230,728 um of its 415,341 um of signal wire on M6. M8 and M9 carry its power grid. So no
routing layer of the kit is left to the chip over the block. Chip wires go around the strip,
and the chip reaches the block's supply through V9 to the M9 straps.

Clocking
--------

The constraints put the clock edge at the ``clk`` pin at time zero, with no source latency,
and time the block with propagated clocks from there. The block brings its own insertion.
A scripted H-tree on M6 and M7 takes the clock from the pin to six taps (the four ways' clock
pins, a line of five buffers ahead of the repair partition's clock pin, and the root of the top
logic's tree), and each level's own tree matches the ways' mean arrival at its flip-flops. The
tree's script draws the tree's wires itself, and they are fixed wiring in the final database
(see The H-tree's wires below).

The port budgets count from the mean clock arrival at the block's registers, so the chip clocks
the registers that talk to the block's ports at that mean arrival, measured from its edge at
the ``clk`` pin. Any offset from it comes out of the port budgets. The block's port registers
lie within a few ps of that mean (port skew below). The sign-off command reports the mean as
412.8 ps at SS (release 1.7, run r49). The late arrivals of the top's flip-flops in flat timing
average 436.5 ps in release 1.4 (run r40), and under the 5% derate their early arrivals lie
lower, so the reference lies between the two. For the chip's own timing the Liberty views give
the exact setup and hold arcs of every port against the ``clk`` pin.

.. list-table:: Core clock (release 1.1, run r22, at 943 ps unless named)
   :header-rows: 1
   :widths: 46 14 12 12 16

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - mean clock arrival that the top's port budgets take as reference (release 1.7, run r49)
     - 412.8 ps
     - 324.8 ps
     - 276.8 ps
     - sign-off of ``emt_top``
   * - port registers from that mean, greatest (release 1.4, run r40)
     - 13.8 ps (limit 41.65)
     - 8.6 ps
     - 6.6 ps
     - sign-off of ``emt_top``
   * - insertion to the flip-flops, all levels (17,113 flip-flops with the spares,
       release 1.7, run r49)
     - 417.9 to 453.6 ps (limit 595)
     - not measured
     - 275.5 to 301.1 ps
     - clock insertion, flat
   * - skew over the same flip-flops (release 1.7, run r49)
     - 35.7 ps (limit 100)
     - not measured
     - 25.7 ps
     - clock insertion, flat
   * - tap arrival spread, extracted (release 1.7, run r49)
     - 2.4 ps (limit 20), ``u_way3`` at 182.1 ps to ``u_way1`` at 184.5 ps
     -
     - 2.5 ps
     - clock insertion, flat
   * - worst slew at a clock pin of a register (release 1.4, run r40)
     -
     - 32.5 ps (limit 60)
     -
     - sign-off of ``emt_top``
   * - clock tree path in the top's Liberty view, at zero input slew, min to max
     - 360.5 to 467.0 ps
     - 282.5 to 363.0 ps
     - 237.7 to 303.0 ps
     - release 1.0's views, run r15
   * - minimum period in the Liberty views, greatest of the three levels
     - 932.7 ps (top)
     - 699.8 ps (way)
     - 654.3 ps (way)
     - release 1.0's views, run r15

The top's own Liberty views of release 1.0 (run r15) give a minimum period of 674.0 ps at TT
and 535.3 ps at FF, below the way's views (699.8 ps and 654.3 ps), so the chip takes the
greatest over the three levels' views, as the table does.

Per level at SS in flat timing of release 1.1 (run r22), the flip-flops' late arrivals are:

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops
     - Least
     - Mean
     - Greatest
     - SRAM clock pins
   * - top
     - 2,675
     - 433.5 ps
     - 453.5 ps
     - 464.1 ps
     -
   * - ``u_way0``
     - 2,781
     - 441.6 ps
     - 453.3 ps
     - 461.8 ps
     - 402.9 to 449.4 ps
   * - ``u_way1``
     - 2,781
     - 440.3 ps
     - 452.0 ps
     - 460.5 ps
     - 401.6 to 448.2 ps
   * - ``u_way2``
     - 2,781
     - 439.7 ps
     - 451.4 ps
     - 459.9 ps
     - 401.0 to 447.6 ps
   * - ``u_way3``
     - 2,781
     - 442.0 ps
     - 453.7 ps
     - 462.2 ps
     - 403.3 to 449.9 ps
   * - ``u_repair``
     - 3,290
     - 438.0 ps
     - 443.4 ps
     - 449.1 ps
     -

The counts include the spare flip-flops, 20 at the top, 16 in each way and 18 in the repair
partition. The repair partition's delay line of five buffers comes out 7 ps short of the way's
tree, so its flip-flops lead the ways' by about 10 ps (release 1.1, run r22).

The SRAM clock pins are tapped ahead of the way's flip-flops on purpose, so that the SRAMs'
input hold is met by the clock. Insertion and skew leave them out. The H-tree report on the
final database judges the tap spread as balanced on the drawn wires (0.9 ps in release 1.1, run
r22) and on the top's extracted parasitics (3.0 ps in the same run). The flat figure above,
with every level's parasitics, is the one that counts.

The APB clock has a tree of its own from the ``apb_pclk`` pin. In flat timing of release 1.1
(run r22) it reaches its 75 flip-flops at 243.6 to 251.9 ps at SS, with 8.3 ps of skew, and the
sign-off of ``emt_top`` gives its mean arrival at the APB port registers as 239.7 ps at SS,
186.1 ps at TT and 158.3 ps at FF. The APB budgets count from that mean. Every transfer between
the two clocks passes two-stage synchronizers or is held stable until a synchronized handshake,
and the constraints bound those paths by one core period, so the chip need not relate the
phases of the two clocks.

The H-tree's wires
~~~~~~~~~~~~~~~~~~

Every net of the H-tree from the ``clk`` pin to the tap drivers is drawn by the tree's script
(``flow/htree_top.tcl`` with ``flow/htree_wires.tcl``) on M6 and M7 tracks, with via stacks
down to its pins, and is FIXED wiring in the final database. Each net keeps its drawing in
the property ``htree_route``. The short nets from the tap drivers into the partitions' clock
pins and the repair partition's delay line into its pin are routed. Keep-out blockages on M6
and M7 keep two tracks free on either side of every drawn wire. They are in the final database
and its DEF, and not in the GDS. A well tap cell stands on either side of each buffer of the
tree (``htree_halo_*``).

A change at the top must leave these wires as they stand:

- Before any routing of the top (an ECO's global or detailed route), source
  ``flow/htree_wires.tcl`` and call ``htree_hold``, which turns the drawn nets into special
  wiring that the router keeps and routes around. Routing over the fixed wiring of the final
  database was not tried.
- After routing and before extraction or writing the database, call ``htree_release``, which
  turns them back into fixed wiring. Extraction then sees them as ordinary nets.
- Never move, resize or reconnect a buffer of the tree (``clock_htree_*``, ``clock_top_root``).
  They are FIRM and dont_touch.
- Run ``make htree-report`` on the changed database. It shows the tap arrivals as balanced and
  as built and checks that the drawing still reaches every pin.

What the chip's clock must give at the pins:

- an edge at ``clk`` whose slew is close to what the block was closed with. The constraints
  drive every input, ``clk`` included, with ``BUFx4_ASAP7_75t_R``. On release 1.0's hand-off
  netlist and parasitics of run r15 this gives 19.1 ps of slew at the H-tree's root buffer at
  SS (13.0 ps at TT, 9.8 ps at FF). The Liberty views take other slews through their tables, up
  to 319 ps on ``clk`` in release 1.0's views (run r15).
- an edge at ``apb_pclk`` from a strong driver, because of its long wire. The same driver gives
  130.2 ps of slew at the APB tree's root buffer at SS (release 1.0's hand-off views, run r15).
- jitter and the chip's own clock error towards the block within the uncertainty that the block
  was closed with, 28 ps for setup and 8 ps for hold. Anything beyond it comes out of small
  margins (setup +19.8 ps at SS and hold +10.2 ps at FF in flat timing, release 1.2, run r25).
- no latency at the pin beyond the block's own. The block assumes none, so the chip balances
  its registers against the block's mean register arrival above, not against the pin.

Port budgets of the block
-------------------------

These are the block's constraints as the chip sees them. A maximum is the time that the chip
takes outside the pin, counted from the mean clock arrival at the block's registers, and a
minimum of zero means that the chip's data must not change before that mean arrival. The
specification's limits for the top hold the same figures. Every input is driven by
``BUFx4_ASAP7_75t_R`` in the analysis, and every output drives 5 fF (10 fF on ``lrn_``
outputs).

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 30 14 12 16 16 12

   * - Ports
     - Edge
     - Clock
     - Input max / min
     - Output max / min
     - Load
   * - ``lkp_valid``, ``lkp_key``, ``lkp_ctx`` in, ``lkp_ready`` out
     - north
     - ``clk``
     - 380 / 0 ps
     - 380 / 0 ps
     - 5 fF
   * - ``res_*`` out
     - south
     - ``clk``
     -
     - 420 / 0 ps
     - 5 fF
   * - ``lrn_valid``, ``lrn_cmd`` in, ``lrn_ready``, ``lrn_cpl_valid``, ``lrn_cpl`` out
     - west
     - ``clk``
     - 515 / 0 ps
     - 515 / 0 ps
     - 10 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` in,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - west
     - ``apb_pclk``
     - 2,000 / 0 ps
     - 2,000 / 0 ps
     - 5 fF
   * - ``scan_in[43:0]``, ``scan_out[43:0]``
     - west
     - ``clk``
     - 283 / 0 ps (30%)
     - 283 / 0 ps (30%)
     - 5 fF
   * - ``scan_in[44]``, ``scan_out[44]``
     - west
     - ``apb_pclk``
     - 1,200 / 0 ps (30%)
     - 1,200 / 0 ps (30%)
     - 5 fF
   * - ``rst_n``
     - west
     - ``clk``
     - at most 943 ps from the pin to the first synchronizer stage, no hold check
     -
     -
   * - ``apb_presetn``
     - west
     - ``apb_pclk``
     - at most 4,000 ps from the pin to the first synchronizer stage, no hold check
     -
     -

``scan_en`` is held low in the functional mode and carries no budget. In the shift mode every
port has 30% of the 10 ns shift period (3,000 ps in and out, with a minimum of zero) on the
clock of the logic behind it, ``apb_pclk`` for the APB ports and ``scan_in[44]`` and
``scan_out[44]``, and ``clk`` for the others. ``scan_en`` is high and both resets are held
inactive there.

The lookup and learn ports are handshakes (valid and ready), and every output comes straight
from a register. The first learn and completion registers stand in the channel between
``u_way0`` and ``u_way1``, about 170 um from the west pins, which the 515 ps budget allows.

Partition budgets
-----------------

Each partition's constraints carry its port budgets, so that a partition can be rebuilt or
re-timed alone against them. The budgets are derived in the Briarpatch-EMT plan, section
"Partition budgets", and each figure is worked out beside it in the partition's functional
constraints. A maximum is the time that the top takes outside the pin, from the mean clock
arrival at the partition's registers. A negative minimum is the interface hold need (about
85 ps at SS and 60 ps at FF, from the plan's section "Clock tree") that the partition carries,
so that its delay cells are placed inside it and not in the top's channels.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Partition
     - Ports
     - Input max / min
     - Output max / min
   * - ``emt_way``
     - ``req_*`` in, ``rsp_*`` out
     - 180 / -20 ps
     - 140 / -77 ps
   * - ``emt_way``
     - ``rst_n``
     - 300 / -20 ps
     -
   * - ``emt_way``
     - ``scan_in``, ``scan_out``, functional mode
     - 640 / 20 ps
     - 640 / 0 ps
   * - ``emt_way``
     - ``scan_in``, ``scan_out``, shift mode
     - 3,400 / 0 ps
     - 3,400 / 0 ps
   * - ``emt_repair``
     - ``lrn_*``, ``cfg_*``, ``rep_*`` in, ``lrn_*``, ``cpl_*``, ``wr_*``, ``evt_*`` out
     - 180 / -20 ps
     - 140 / -77 ps
   * - ``emt_repair``
     - ``rst_n``
     - 200 / -20 ps
     -
   * - ``emt_repair``
     - ``scan_in``, ``scan_out``, functional mode
     - 520 / 0 ps
     - 520 / 0 ps
   * - ``emt_repair``
     - ``scan_in``, ``scan_out``, shift mode
     - 3,300 / 0 ps
     - 3,300 / 0 ps

In the shift mode the functional ports keep their functional budgets. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. Both partitions are closed at 943 ps
with 28 ps and 8 ps of uncertainty and 5% OCV, and the way derates its SRAMs by 10%.

The partition's port budgets are not all that the top relies on. A rebuilt partition must also
keep:

- its outline, pin edges and layers, and its M5 supply straps at 5.4 um pitch (0.12 um wide,
  offset 0.3 um), where the top's M5 to M8 via stacks land.
- its clock tree depth. The ways' trees reached their flip-flops at a mean of 261.9 ps from the
  clock pin at SS (250.5 to 269.8 ps) and the repair partition's at 160.8 ps (155.4 to
  166.1 ps) in release 1.1 (run r22). The top sizes the repair partition's delay line (five
  buffers, 94.2 ps at SS) and its own (two buffers, aimed 20 ps behind the ways' mean) from
  these reports, so a rebuilt partition with another depth means rebuilding the top's clock
  stages and timing the top and the flat design again.
- its static IR drop within 1.0% of the supply, and hold buffers under 10% of its cell area.

Power
-----

The top's grid runs M8 along the strip and M9 across it:

- M8 carries 14 VDD and 14 VSS straps, 1.6 um wide, from x = 0 to 767.16 um. A VDD strap
  stands at y = 2.5 to 4.1 um and every 10.8 um above it, and each VSS strap 5.4 um above its
  VDD strap. The pair pitch is twice the partitions' M5 strap pitch, so every pair crosses every
  partition strap, where stacks with four rows of cuts join M5 to M8.
- M9 carries four 1.6 um straps of one net under each bump column, at 4 um pitch, over the
  full height. Their east edges lie 6 um and 2 um either side of the column's centre.
- The top's own cells get M1 and M2 rails and M5 straps (0.12 um at 5.4 um pitch) in the
  channels and the centre column. M6 and M7 carry no supply.

The IR runs assume bumps at 50 um pitch on each rail, in columns that alternate VDD and VSS
every 25 um. VDD columns stand at x = 35, 85 and so on to 735 um (15 columns), VSS columns at
x = 10, 60 and so on to 760 um (16 columns), and both in rows at y = 27, 77 and 127 um. Each
bump has a 16 um pad over its four M9 straps and gives the grid 16 points, where those straps
cross four lines across the pad. That makes 720 VDD points and 768 VSS points, which the IR
run takes as ideal supplies. A chip whose bumps stand elsewhere, or whose package adds
resistance, needs the IR run again with its own supply points.

The specification limits static IR drop to 3% per rail, split as 2.0% in the top (from the
bumps to the partition pins) and 1.0% in each partition, because the drops of the two levels
add. The IR runs take every SRAM at no less than 2 mW. Since release 1.3 each SRAM's clock is
gated by its own access, so the least-accessed SRAM (a mirror, accessed in 10.7% of the
workload's cycles) draws 0.48 mW at 833 ps in release 1.4 (run r40). The way's configuration
adds 1.55 mW to every SRAM (``[power] macro_mw``), primaries and mirrors alike, so every SRAM
is taken at 2.03 mW or more, a primary at about 4.2 mW (release 1.4, run r40). The
Briarpatch-EMT plan, sections "Power" and "The 1.20 GHz grade", derives the figure. The added
power also enters the sign-off command's power figures, 12.4 mW in a way and 49.6 mW in the
block, and the workload power below leaves it out.

.. list-table:: Power and IR drop (release 1.4, run r40, workload run at TT, 833 ps)
   :header-rows: 1
   :widths: 18 26 18 10 14 14

   * - Level
     - Workload power
     - SRAMs
     - IR share
     - Drop on VDD
     - Drop on VSS
   * - ``emt_way``, each
     - 18.0 mW (30.4 mW with the IR floor)
     - 12.7 mW (8 SRAMs)
     - 1.0%
     - 0.52% (3.66 mV)
     - 0.46% (3.21 mV)
   * - ``emt_repair``
     - 1.65 mW
     -
     - 1.0%
     - 0.31% (2.15 mV)
     - 0.30% (2.12 mV)
   * - ``emt_top``
     - 81.8 mW (131.4 mW with the IR floor), of which 8.3 mW in the top's own cells
     - 51.0 mW
     - 2.0%
     - 1.40% (9.82 mV)
     - 1.51% (10.6 mV)

Through the top and a way the drops add to 1.93% on VDD and 1.97% on VSS in release 1.4 (run
r40), under the 3% per rail. The top's figure counts each partition with the power of its own
run, and at the workload the block draws about 117 mA at 0.70 V (188 mA with the IR floor) in
the same run. The activity comes from a simulation without cell delays, so glitch power is left
out, and the SRAM power is what its Liberty view states, which is mostly its clock pin's
energy. Both power and IR drop are estimates. ``make power-report`` gives every group and every
SRAM apart.

Resets
------

Both resets are asynchronous inputs, active low. Each passes a two-stage synchronizer in its
own clock domain, and every flip-flop is reset synchronously, so each reset needs its clock
running. The exceptions are the way's pipeline registers of cycles 4 to 8 (from release 1.9),
which take reset registers, and the registers that carry a core-register access between the
clocks, which hold it until the next access. Both resets may be asserted at any time and in
any order. The minimum lengths are specified in the Briarpatch-EMT interface note, section
"Clocks and resets", and derived in the plan's section "Clocks, resets and modes".

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles, with ``clk`` running
   * - ``apb_presetn``
     - ``apb_pclk``
     - 4 ``apb_pclk`` cycles, with ``apb_pclk`` running

A core reset alone (``rst_n``):

- holds ``lkp_ready``, ``lrn_ready``, ``res_valid`` and ``lrn_cpl_valid`` low from the sixth
  ``clk`` edge after ``rst_n`` falls until the reset ends. Before that edge the outputs may
  still move, and a transfer accepted there is discarded.
- discards every lookup and learn command in flight, without a result or a completion.
- empties the table with a sweep of every SRAM address after the reset. ``lkp_ready`` rises
  256 to 300 cycles after ``rst_n`` rises. ``lrn_ready`` rises only after software has
  restored the seeds and set ``CTRL.ENABLE``.
- leaves the APB side running. Core register accesses during the reset and the sweep complete
  with ``apb_pslverr``.

An APB reset alone (``apb_presetn``) returns the APB slave to idle and leaves the core's
registers and the lookup and learn traffic untouched. An access to a core register is carried
out only if ``apb_presetn`` stays high from its setup phase until three ``apb_pclk`` edges after
the slave captured it.

Scan and test
-------------

The block has full scan with mux-D flip-flops, one set of chains per clock domain, on
``scan_en``, ``scan_in[44:0]`` and ``scan_out[44:0]`` at the west edge. The scan flip-flop has
only an inverted output, so a chain with an odd number of flip-flops inverts and one with an
even number does not. No chain is longer than 600 flip-flops or ends on the first stage of a
synchronizer.

.. list-table:: Chains (release 1.0, run r16 scan shift simulation through the final netlists)
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Flip-flops
     - Inverting
   * - 8w to 8w+6 (w = 0 to 3)
     - ``u_way<w>``
     - ``clk``
     - 346 each
     - no
   * - 8w+7
     - ``u_way<w>``
     - ``clk``
     - 343
     - yes
   * - 32 to 36
     - ``u_repair``
     - ``clk``
     - 546 each
     - no
   * - 37
     - ``u_repair``
     - ``clk``
     - 542
     - no
   * - 38 to 42
     - top logic
     - ``clk``
     - 443 each
     - yes
   * - 43
     - top logic
     - ``clk``
     - 440
     - no
   * - 44
     - APB slave
     - ``apb_pclk``
     - 75
     - yes

That is 45 chains of 75 to 546 flip-flops, 17,062 in all (release 1.0, run r16).

Shift mode:

- ``scan_en`` high. The clock gates take ``scan_en`` as their test enable, so they are open.
- ``clk`` and ``apb_pclk`` pulsed together at 10 ns (100 MHz).
- ``rst_n`` and ``apb_presetn`` held high.
- each chain shifts one bit at each rising edge of its clock.
- every SRAM is clocked at each rising edge of ``clk``, through its own clock gate, and may
  read or write any word. The scan shift simulation counts the edges at each of the 32 SRAMs
  and fails where one misses an edge or gains one.

In flat timing of the shift mode of release 1.1 (run r22) setup has +433.6 ps at SS and hold
+31.7 ps at SS and +10.2 ps at FF.

The functional mode needs ``scan_en`` low, which its constraints assume and under which the
equivalence of each netlist with the RTL was proved. The ``scan_in`` bits may be tied or driven
in functional operation, and the ``scan_out`` bits then toggle with the logic and carry no
meaning. There is no separate capture mode in the constraints, so capture at speed is the
functional mode.

Release 1.11: the APB handshake
-------------------------------

Release 1.11 changes the top's RTL only. A core-register access cut by a core reset completes
with ``apb_pslverr``, or, where the core carried it out first, without error and for a read with
the value from before the reset (the Briarpatch-EMT interface note, section "Clocks and
resets", which also gives the clocks' range over which the handshake holds). The partitions'
hand-off sets are release 1.9's, byte for byte. The three tops are laid out again on the same
outlines, pins, bumps, grid and clock structure, so their LEF, Liberty views, netlists, SPEF and
GDS are new, with the checksums in run r62's record. Each top's final stage ends with a setup ECO
that gives the cells of a still failing setup path their SLVT twins, and in the strip it gave
the receiver of ``lrn_valid`` one. Figures are run r62's and are estimates.

.. list-table:: Tops of release 1.11 (run r62)
   :header-rows: 1

   * - Figure
     - Strip
     - Quad
     - Derivative
   * - top's sign-off: setup SS, hold FF
     - +3.5, +11.4 ps
     - +32.6, +11.3 ps
     - +29.7, +4.1 ps
   * - flat: setup SS, hold FF
     - +4.5, +8.2 ps
     - +48.7, +8.2 ps
     - +26.3, +8.2 ps
   * - insertion and skew at SS, flat
     - 430.3 to 474.0 ps, 43.7 ps
     - 407.0 to 465.6 ps, 58.6 ps
     - 410.3 to 458.9 ps, 48.6 ps
   * - tap spread at SS, flat
     - 3.1 ps
     - 1.9 ps
     - 2.7 ps
   * - workload power at TT, block
     - 81.94 mW
     - 80.87 mW
     - 66.78 mW

The strip's worst setup at its top's sign-off is ``lrn_valid`` into the learn port's credit
registers, whose share of the 515 ps budget the chip must keep as specified.

Release 1.10: release 1.9's databases
-------------------------------------

Release 1.10 changes no level. Its layout changes were tried and not taken (the plan, section
"Release 1.10: margins taken back at their causes"), and ``make signoff`` from a clean checkout of
commit b5f9026 (run r59) rebuilt every database and hand-off file of release 1.9 byte for byte,
so the hand-off sets, their checksums in run r56's record, the pins, the budgets and every figure
of the section on release 1.9 stand for release 1.10. Run r60, the release run from commit
1f8dd6e, gave every hand-off set's ``SHA256SUMS`` byte for byte run r56's. The way's ``scan_in`` minimum stays 20 ps.

The worst-path report (``make worst-paths``) now gives each level's and the flat design's worst
functional path apart from the worst scan link. Integration can read from it that the scan
links, not the function, set the ways' and the strip's worst setup in functional mode: on
release 1.9's databases the way's worst functional path reads +56.4 ps and its worst scan link
+12.2 ps with the flow's extraction (run r56's databases; the sign-off reads +68.4 and +16.7 ps).
The functional mode keeps timing every scan link, since the specification budgets the scan
ports in that mode.

Release 1.9: area recovery
--------------------------

Release 1.9 takes logic that serves no function out of the RTL and lays every level of the
three builds out again on their floorplans. The function at the top's ports, the register map,
the outlines, the partitions' positions, the channels, the bumps, the grid and the clock pins
are release 1.8's. Release 1.9 is commit a9e96f3, signed off in runs r55 and r56. Figures are
run r55's (``make signoff`` from a clean checkout of commit 8495cde) and are estimates, and the
hand-off sets' checksums are in run r56's record.

The way loses its ``rsp_valid`` pin, so the way's LEF and Liberty views have one output pin
fewer, and the top no longer connects it. The repair partition's pins are the same by name.
Every signal pin of every level stays on its edge and in its span, and the pin placer moved
pins within their spans as below (largest move along the edge).

.. list-table:: Pins moved against release 1.8, by level and group
   :header-rows: 1

   * - Level
     - Group (pins moved of all, largest move)
   * - ``emt_way``
     - ``req_*`` 47 of 139, 3.17 um; ``rsp_*`` 103 of 161, 3.65 um; ``scan_out`` 8 of 8,
       0.10 um; ``rsp_valid`` taken out; the rest unchanged
   * - ``emt_way_s3``
     - ``req_*`` 28 of 139, 2.40 um; ``rsp_*`` 88 of 161, 7.87 um; ``scan_out`` 8 of 8,
       0.10 um; ``rsp_valid`` taken out; the rest unchanged
   * - ``emt_repair``
     - ``lrn_*`` 150 of 162, 64.80 um; ``cpl_*`` 17 of 17, 35.14 um; ``evt_*`` 3 of 3,
       32.98 um; ``rep_*`` 147 of 147, 32.26 um; ``wr_*`` 138 of 138, 27.94 um; ``scan_out``
       6 of 6, 27.07 um; ``cfg_*`` 63 of 64, 7.78 um; ``rst_n`` 3.60 um; ``scan_en``
       0.14 um; ``clk`` and ``scan_in`` unchanged
   * - ``emt_top``
     - ``lkp_*`` 116 of 118, 21.02 um; ``lrn_*`` (command, valid, ready) 112 of 162,
       13.82 um; ``res_*`` 25 of 31, 4.42 um; ``apb_*`` 15 of 83, 0.77 um; ``scan_in``
       6 of 45, 2.18 um; ``scan_out`` 10 of 45, 27.01 um; ``rst_n`` 11.78 um; ``scan_en``
       1.79 um; ``lrn_cpl*`` and ``clk`` unchanged
   * - ``emt_top_quad``
     - ``lkp_*`` 118 of 118, 16.61 um; ``lrn_*`` 118 of 162, 12.03 um; ``res_*`` 31 of 31,
       15.65 um; ``scan_in`` 1 of 45, 5.89 um; ``scan_out`` 19 of 45, 27.01 um; ``apb_*``,
       ``lrn_cpl*``, ``rst_n``, ``scan_en`` and ``clk`` unchanged
   * - ``emt_top_s3``
     - ``lkp_*`` 118 of 118, 20.83 um; ``lrn_*`` 126 of 162, 18.05 um; ``res_*`` 29 of 31,
       5.28 um; ``apb_*`` 26 of 83, 1.66 um; ``scan_out`` 25 of 45, 25.60 um; ``rst_n``
       2.69 um; ``scan_in``, ``scan_en``, ``lrn_cpl*`` and ``clk`` unchanged

.. list-table:: What moved against release 1.8 (r55 against r52)
   :header-rows: 1

   * - Item
     - Strip
     - Quad
     - Derivative
   * - top at sign-off, setup at SS and hold at FF
     - +16.9 and +10.3 ps (+28.1 and +12.4)
     - +28.5 and +11.9 ps (+24.0 and +11.3)
     - +37.4 and +11.6 ps (+30.5 and +12.3)
   * - learn inputs at the top's sign-off, setup at SS
     - +20.5 ps (+28.1)
     - +28.5 ps (+24.0)
     - +37.4 ps (+30.5)
   * - flat, setup at SS and hold at FF (both modes)
     - +17.1 and +3.3 ps (+24.9 and +7.3)
     - +19.5 and +8.2 ps (+45.5 and +9.3)
     - +31.1 and +3.9 ps (+27.0 and +9.3)
   * - H-tree taps at SS, flat spread
     - 4.4 ps (2.4)
     - 1.4 ps (1.3)
     - 5.2 ps (3.8)
   * - insertion at SS, skew (flat)
     - 430.7 to 473.7 ps, 43.0 ps
     - 407.4 to 462.8 ps, 55.4 ps
     - 409.0 to 453.8 ps, 44.8 ps
   * - workload power at TT, block
     - 82.1 mW (81.7)
     - 81.0 mW (80.5)
     - 66.6 mW (66.9)
   * - IR drop at the top and stacked through a way, VDD
     - 1.40% and 1.85%
     - 1.47% and 1.92%
     - 1.25% and 1.52%
   * - final standard cells, block
     - 71,539 (71,599)
     - 70,096 (69,993)
     - 63,390 (63,987)

Every level's GDS, LEF, Liberty views, netlist and SPEF are new, and the hand-off sets in
``build/handoff`` are renewed; run r56's record gives their checksums. The ports' budgets and
the learn engine's 515 ps at ``lrn_*`` are as before. The flat design's worst hold at FF is now
at the result ports (+3.3 ps at ``res_ctx[6]`` in the strip, +3.9 ps at ``res_valid`` in the
derivative), against their output budget of 0 ps minimum from the mean clock arrival.

Release 1.8: the derivative's top with the strip's learn port method
--------------------------------------------------------------------

Release 1.8 lays out the derivative's top (``emt_top_s3``) again with release 1.7's learn port
method and a tree balanced on its own measured layout, so that its learn inputs no longer
hold the thinnest margin of the three builds. The RTL, the register map, both partitions of the
derivative and every level of the strip and the quad are release 1.7's, byte for byte, and
the derivative top's synthesized netlist and placement are release 1.6's. Release 1.8 is
commit c46d367, signed off in runs r52 and r53. Figures are run r52's and are estimates, and
the hand-off set's checksums are in run r53's record.

.. list-table:: What moved against release 1.6's derivative (r52)
   :header-rows: 1

   * - Item
     - Release 1.8
     - Release 1.6
   * - outline, partitions, channels (11.970 to 11.976 um), bumps, grid, ``clk`` pin
     - unchanged
     -
   * - signal pins
     - unchanged, and the LEF is byte for byte release 1.6's
     -
   * - learn nets inside the block, M4 to M7
     - twice the spacing at single width, drawn along the whole run
     - the quad's rule of twice the width and spacing, drawn at the default width
   * - hold cells on the learn inputs' cones
     - 207
     - 302
   * - learn inputs at the top's sign-off, setup at SS and hold at FF
     - +30.5 and +12.9 ps
     - +4.2 and +17.1 ps
   * - top at sign-off, worst setup at SS and hold at FF
     - +30.5 and +12.3 ps
     - +4.2 and +12.1 ps
   * - flat, worst setup at SS and hold at FF
     - +27.0 and +9.3 ps
     - +5.4 and +9.3 ps
   * - H-tree taps at SS, spread
     - 169.9 to 173.4 ps, 3.6 ps
     - 170.0 to 173.6 ps, 3.6 ps
   * - insertion and skew at SS, flat
     - 396.0 to 439.7 ps, 43.7 ps
     - 397.7 to 440.6 ps, 42.9 ps
   * - mean clock arrival that the port budgets count from, SS
     - 387.6 ps
     - 397.7 ps
   * - workload power at TT, block
     - 66.9 mW
     - 67.0 mW
   * - IR drop at the top, VDD and VSS
     - 1.25% and 1.36%
     - the same

The top's GDS, netlist, SPEF, Liberty views, tap report and flat timing are new, and the
hand-off set in ``build/handoff/emt_top_s3`` is renewed. The mean clock arrival that the port
budgets count from is 10.1 ps earlier at SS than in release 1.6, so a chip that clocks the
registers beside the block's ports at that mean takes the new figure, which the Liberty
views' arcs carry. The learn inputs keep +30.5 ps of setup at the top's sign-off, so they no longer hold
the least margin of the derivative's ports, and the chip's learn engine meets the 515 ps
budget at ``lrn_*`` as before.

Release 1.7: the strip within the channel rule
----------------------------------------------

Release 1.7 lays out the strip's top again so that every plain channel between its partitions
is within the specification's 12 um. Releases 1.0 to 1.6 had three channels of 12.012 um (W0
to W1, W1 to the repair partition and W2 to W3). The RTL, the register map, the partitions and
their views, the quad and the derivative are release 1.6's, byte for byte. Release 1.7 is commit
6e61737, signed off in runs r49 and r50. Figures are run r49's and are estimates, and the
hand-off set's checksums are in run r50's record.

.. list-table:: What moved against release 1.6 (r49)
   :header-rows: 1

   * - Item
     - Release 1.7
     - Release 1.6
   * - ``u_way0`` to ``u_way3``, x of the lower-left corner
     - 4.800, 183.408, 420.000, 598.608 um
     - 4.704, 183.360, 420.000, 598.656 um (0.096 um east, 0.048 um east, unchanged, 0.048 um
       west)
   * - ``u_repair``, die, bumps, ``clk`` pin, grid
     - unchanged
     -
   * - signal pins, along their edges within their groups' spans
     - 221 of 506 moved: ``lrn_*`` by up to 3.712 um, ``res_*`` 1.824 um, ``lkp_*`` 1.152
       um, ``apb_*`` 0.896 um, ``rst_n`` 0.768 um, ``scan_*`` 0.256 um
     -
   * - plain channels
     - 11.964 to 11.976 um
     - 11.976 to 12.012 um
   * - H-tree taps at SS, spread
     - 182.5 to 184.9 ps, 2.4 ps
     - 178.9 to 184.1 ps, 5.2 ps
   * - insertion and skew at SS, flat
     - 417.9 to 453.6 ps, 35.7 ps
     - 418.7 to 456.8 ps, 38.2 ps
   * - mean clock arrival that the port budgets count from, SS
     - 412.8 ps
     - 414.4 ps
   * - learn inputs at the top's sign-off, setup at SS and hold at FF
     - +28.1 and +13.9 ps
     - +13.6 and +11.6 ps
   * - workload power at TT, block
     - 81.7 mW
     - 81.8 mW
   * - IR drop at the top, VDD and VSS
     - 1.40% and 1.51%
     - the same

The LEF's outline and the bump file are unchanged, and the LEF's pins stand where the table
above says. The top's GDS, netlist, SPEF, Liberty views, tap report and flat timing
are new, and the hand-off set in ``build/handoff/emt_top`` is renewed. The learn nets route at twice the spacing on M4 to M7 across W0, and
the top's M6 and M7 tracks over the ways are otherwise used as before.

Release 1.6: the three-slot derivative
--------------------------------------

Release 1.6 adds a smaller block for tables that need no more than 3,072 entries:
``emt_top_s3``, with three slots per bucket, four ways of six SRAMs (``emt_way_s3``) and the
same repair partition. Its ports, port widths, register map, clocks, modes, port budgets,
latency and throughput are the four-slot block's, so it drops into the same slot of the
chip's strip, 97 um shorter. The four-slot block is unchanged, and since every view of the
derivative carries the names ``emt_top_s3`` and ``emt_way_s3``, one chip library can hold
both. The quad's hand-off set is now named ``emt_top_quad`` too. The derivative's hand-off set
is in ``build/handoff/emt_top_s3`` and ``build/handoff/emt_way_s3``, with the shared
``build/handoff/emt_repair``. Release 1.6 is commit 41b8cbb, signed off in runs r46 and r47.
Its figures are those of run r46 (``make signoff`` from a clean checkout) and are estimates,
and the hand-off sets' checksums are in run r47's record.

Function. A command whose slot is 3, or a move whose old slot is 3, is rejected: it writes
nothing, completes in order with status 1, and no counter counts it (the interface
specification, section "Learn commands"). The learn engine must place entries in slots 0 to 2.
The table holds 3,072 entries, and a random fill first fails at about 2,300 of them (the
bench's fill run, 2,322 at worst).

.. list-table:: Three-slot outline (r46)
   :header-rows: 1

   * - Level
     - Outline (um)
     - Lower-left corner in the top (um)
     - Orientation
   * - ``emt_top_s3``
     - 672.8 x 134.6
     -
     -
   * - ``emt_way_s3``
     - 143.694 x 131.49
     - ``u_way0`` (2.064, 1.536), ``u_way1`` (157.728, 1.536), ``u_way2`` (371.376, 1.536),
       ``u_way3`` (527.040, 1.536)
     - R0, R0, MY, MY
   * - ``emt_repair``
     - 46.008 x 68.85
     - ``u_repair`` (313.392, 32.880)
     - R0

The plain channels between partitions are 11.970 to 11.976 um, and the centre column is
x 313.4 to 359.4 um, as in the four-slot strip's arrangement.

.. list-table:: Three-slot pins (r46)
   :header-rows: 1
   :widths: 44 10 8 38

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``clk``
     - north
     - M7
     - x 336.4, the centre of the edge
   * - ``lkp_*`` (118 pins)
     - north
     - M5
     - x 321.6 to 347.1, within 314.9 to 357.9
   * - ``res_*`` (31 pins)
     - south
     - M5
     - x 315.0 to 320.1, within 314.9 to 357.9
   * - ``apb_*`` with ``apb_pclk`` and ``apb_presetn``, ``scan_in[44]``, ``scan_out[44]``
     - west
     - M6
     - y 4.2 to 43.0 (``apb_pclk`` at 40.8, ``apb_presetn`` at 37.0)
   * - ``rst_n``, ``scan_en``, ``scan_in[43:0]``, ``scan_out[43:0]``
     - west
     - M6
     - y 47.2 to 86.0 (``rst_n`` at 81.2, ``scan_en`` at 60.3)
   * - ``lrn_*`` (179 pins)
     - west
     - M6
     - y 90.3 to 130.4

Inside the block the learn port's nets of release 1.6 carry the quad's rule of twice the width
and spacing on M4 to M7, drawn at the default width along their runs (design review, row L1).
Release 1.8 routes them at twice the spacing alone. The chip does not see either.

Clock. The root is the ``clk`` pin at the centre of the north edge. The H-tree's taps arrive
at 170.0 to 173.6 ps from the pin at SS, within 3.6 ps of each other. Insertion to the
flip-flops is 397.7 to 440.6 ps at SS and 257.0 to 285.8 ps at FF, skew 42.9 and 28.7 ps (flat
timing). The tap report is ``htree_taps.txt`` in the top's hand-off folder.

Power and bumps. The grid is the four-slot strip's: 12 M8 pairs across the width (VDD from
y = 4.4 um and every 10.8 um, VSS 5.4 um above each) and four M9 straps under each bump
column. The channels' M5 pairs start at x = 1.44 um, not 0.3 um, so that none stands at a
partition's pin edge. The IR runs take bumps at the strip's pitches, symmetric about the
middle of the strip: VDD columns at x = 36.4, 86.4 and so on to 636.4 um (13 columns), VSS
columns at x = 11.4, 61.4 and so on to 661.4 um (14 columns), both in rows at y = 17.3, 67.3
and 117.3 um, 39 VDD and 42 VSS bumps, 624 and 672 feed points
(``signoff/emt_top_s3.bumps.toml``).

.. list-table:: Three-slot power and IR drop (r46, workload run at TT, 833 ps)
   :header-rows: 1

   * - Figure
     - Three slots
     - Four-slot strip (r40)
   * - workload power of the block
     - 67.0 mW (104.2 mW with the IR floor)
     - 81.8 mW (131.4 mW)
   * - workload power of a way
     - 14.3 mW (23.6 mW with the IR floor)
     - 18.0 mW
   * - top's drop on VDD and VSS
     - 1.25% and 1.36%
     - 1.40% and 1.51%
   * - through the top and a way
     - 1.54% and 1.79%
     - 1.93% and 1.97%

Timing at sign-off (r46): the top's worst setup at SS is +4.2 ps, on the learn input
``lrn_valid``, and its worst hold +12.1 ps at FF; the way's are +34.7 and +8.4 ps. Flat timing
across the levels gives +5.4 ps of setup at SS and +9.3 ps of hold at FF. The learn inputs
hold the least margin of any port, so the chip's learn engine should meet the 515 ps budget at
``lrn_*`` without counting on slack inside the block.

Release 1.5: the quad outline
-----------------------------

Release 1.5 adds a second layout of the same top, for a near-square slot of the strip's area.
Its function, ports, register map, clocks, port budgets and partitions are release 1.4's, and
the strip is unchanged, so a chip takes one block or the other. The quad's hand-off set is in
``build/handoff/emt_top_quad``. Release 1.5 named its files ``emt_top`` like the strip's, and
since release 1.6 every view of it carries the cell name ``emt_top_quad``, with the same
layout (run r46). Release 1.5 is commit a42832b, signed off in runs r43 and r44, and the
quad's figures are those of run r43 (``make signoff`` from a clean checkout) and are
estimates. The hand-off set's checksums are in run r44's record.

.. list-table:: Quad outline (r43)
   :header-rows: 1

   * - Level
     - Outline (um)
     - Lower-left corner in the top (um)
     - Orientation
   * - ``emt_top``
     - 388.8 x 305.0
     -
     -
   * - ``emt_way``
     - 166.644 x 150.93
     - ``u_way0`` (1.488, 152.784), ``u_way1`` (1.488, 1.350), ``u_way2`` (220.656, 152.784),
       ``u_way3`` (220.656, 1.350)
     - R0, MX, MY, R180
   * - ``emt_repair``
     - 46.008 x 68.85
     - ``u_repair`` (171.408, 194.160)
     - R0

W0 stands over W1 at the west edge and W2 over W3 at the east edge, each facing the centre
column (x 168.132 to 220.656 um) with its pins. The rows of ways stand 0.51 um apart. The
repair partition stands in the column 3.3 um from each way, with a 42 um north band over it.
The top's cells stand only in the column, which holds 11,800 um2 of rows.

.. list-table:: Quad pins (r43)
   :header-rows: 1
   :widths: 44 10 8 38

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``clk``
     - north
     - M7
     - x 194.4, the centre of the edge
   * - ``lkp_*`` (118 pins)
     - north
     - M5
     - x 193.3 to 208.8, within 173.0 to 215.8
   * - ``res_*`` (31 pins)
     - south
     - M5
     - x 191.6 to 211.3, within 173.0 to 215.8
   * - ``apb_*`` with ``apb_pclk`` and ``apb_presetn``, ``scan_in[44]``, ``scan_out[44]``
     - west
     - M6
     - y 9.2 to 91.4 (``apb_pclk`` at 90.4, ``apb_presetn`` at 85.4)
   * - ``lrn_*`` (179 pins)
     - west
     - M6
     - y 125.1 to 179.9
   * - ``rst_n``, ``scan_en``, ``scan_in[43:0]``, ``scan_out[43:0]``
     - west
     - M6
     - y 192.3 to 289.7 (``rst_n`` at 192.3, ``scan_en`` at 200.1)

The west-edge pins cross ``u_way0`` or ``u_way1`` on M6 to the column, as they cross
``u_way0`` in the strip. Inside the block the learn port's nets carry a rule of twice the
width and spacing on M4 to M7, which the chip does not see, and the router draws their
straight M6 runs at the default width (design review, row L1). The port budgets are the
strip's.

Clock. The root is the ``clk`` pin at the centre of the north edge. The H-tree's taps arrive at
161 to 162 ps from the pin at SS, within 1.1 ps of each other, against 179 to 184 ps in the
strip. Insertion to the flip-flops is 400 to 454 ps at SS and skew 53 ps (flat timing, r43).

Power and bumps. The grid is the strip's: 28 M8 pairs across the width (VDD from y = 3.2 um and
every 10.8 um, VSS 5.4 um above each) and four M9 straps under each bump column. The IR runs
take bumps at the strip's pitches, with the rows 25 um off the middle of the height: VDD
columns at x = 44.4, 94.4 and so on to 344.4 um (7 columns), VSS columns at x = 19.4, 69.4
and so on to 369.4 um (8 columns), both in rows at y = 27.5, 77.5 and so on to 277.5 um (6
rows), 42 VDD and 48 VSS bumps, 672 and 768 feed points (``signoff/emt_top_quad.bumps.toml``).

.. list-table:: Quad power and IR drop (r43, workload run at TT, 833 ps)
   :header-rows: 1

   * - Figure
     - Quad
     - Strip (r40)
   * - workload power of the block
     - 80.5 mW (130.1 mW with the IR floor)
     - 81.8 mW (131.4 mW)
   * - the top's own cells
     - 7.0 mW
     - 8.3 mW
   * - top's drop on VDD and VSS
     - 1.47% and 1.52%
     - 1.40% and 1.51%
   * - through the top and a way
     - 1.99% and 1.98%
     - 1.93% and 1.97%

Timing at sign-off (r43): the top's worst setup at SS is +24.0 ps and its worst hold +11.3 ps,
both on the learn port, and flat timing across the levels gives +45.5 ps of setup at SS and
+9.3 ps of hold at FF.

Release 1.4
-----------

Release 1.4 is the block's 1.20 GHz grade. The function, ports, pins, register map, outline,
power grid and H-tree are release 1.3's, and a lookup's result, a write's visibility and every
handshake keep their cycles. Release 1.4 is commit 36c54ee, signed off in runs r40 and r41.
Release 1.3 stays the 1.06 GHz grade. What the chip sees:

- Clock. ``clk`` runs at 833 ps in the functional mode. The uncertainty (28 ps setup, 8 ps
  hold), the 5% OCV, scan shift at 100 MHz and the APB clock are unchanged. The bounds on the
  transfers between the two clocks and on the core reset pin are one core period, now 833 ps.
- Port budgets. Every budget of the block stays in ps: lookup in 380 ps, result out 420 ps,
  learn 515 ps in and out, APB 2.0 ns, so the chip's side of each is unchanged and the block
  takes the shorter cycle inside. The scan ports' budget is 30% of the period, 250 ps in the
  functional mode. The partitions' budgets (see Partition budgets) are unchanged but for the
  scan ports, 640 and 520 ps, and the way's ``scan_in`` minimum of 20 ps.
- Counters. An event counter moves one core cycle after its event, which only an APB read
  can see (interface note, section on the counters).
- Power. At the workload at 833 ps the block draws 81.8 mW, a way 18.0 mW and the repair
  partition 1.65 mW at TT (run r40), against 71.8, 16.0 and 1.49 mW at 943 ps in release 1.3.
  The IR floor adds 1.55 mW to each SRAM, against 1.60 mW.
- Liberty views. The way's clock pin presents 4.14, 4.32 and 4.60 fF at SS, TT and FF, against
  3.18, 3.36 and 3.64 fF in release 1.3, and the repair partition's 2.78, 2.96 and 3.24 fF,
  against 2.46, 2.64 and 2.92 fF, as the new trees present them.
  The cells are now 97.6% LVT and 2.4% SLVT in the way (all LVT in release 1.3), 99.5% and
  0.5% in the repair partition (99.6% and 0.4%) and 94.9% and 5.0% in the top (95.5% and
  4.3%), and 0.2% of the top's cells are RVT. The views are written one corner a session, as
  before.

Release 1.3
-----------

Release 1.3 gates each SRAM's clock by its own access and lays every level out anew in its
frozen outline. No port, pin, register address or field changes, and the function is release
1.2's. What the chip sees:

- Power. At the workload the block draws 71.8 mW, a way 16.0 mW and the repair partition
  1.49 mW at TT (run r29), against 122.6, 28.7 and 1.51 mW in release 1.2. The power table
  above gives each level with its IR drop, and the sign-off command's own figures with the
  IR floor added (28.8 mW a way, 123.0 mW in the block).
- IR floor. The IR runs take every SRAM at 2.04 mW or more: 1.60 mW is added to each SRAM's
  own power, since the least-accessed one draws 0.44 mW gated. A chip that runs its own IR
  analysis of the block should do the same, or use the SRAM's real power model.
- The way's clock pin. Each SRAM's clock now passes its own gate, which stands beside the
  SRAM's clock pin and is fed from the way's tree so that the SRAM still leads the way's
  flip-flops, by 59.9 ps at SS and 42.4 ps at FF (run r29). The clock pin of the way's Liberty
  views now presents 3.18, 3.36 and 3.64 fF at SS, TT and FF, against 4.36, 4.54 and 4.82 fF
  in release 1.2. The views carry no internal power, as before: the top's power takes each
  way at its own run's figure, and a chip that reads the views for power must do the same.
- Scan. With ``scan_en`` high every SRAM is clocked at each shift edge, as before. In capture
  an SRAM is clocked only where its enable flip-flop holds 1. The table's contents are undefined
  after a scan test, and a core reset must follow (interface note, section "Scan").
- Spares. Every level's spare cells are free again, since release 1.2's change is now
  synthesized logic: 260 at the top, 224 in each way and 234 in the repair partition.

Release 1.2
-----------

Release 1.2 changes two rules of the function by a metal-only ECO on release 1.1's
databases. The interface note specifies both. What the chip sees:

- ``res_uncorrectable`` is set only on a miss (``res_hit`` low) on which some slot failed
  parity in both copies. A hit never carries it. ``UNCORRECTABLE`` counts exactly the
  results returned with it, and ``PRIMARY_ERRORS`` and ``MIRROR_ERRORS`` count as before.
- A repair request that finds the repair queue full while its head is written back or
  dropped at the same edge is queued in the head's place. ``REPAIR_LOST`` counts only the
  requests that find the queue full with no entry leaving, besides those of higher ways in
  one lookup as before.
- No port, pin, register address or field changes. The repair partition's LEF is byte for
  byte release 1.1's, and its Liberty views differ only in arc values. The way is release
  1.1's.

.. list-table:: Layers changed (runs r24 and r25)
   :header-rows: 1

   * - Level
     - Changed
     - Unchanged
   * - ``emt_top``
     - M1 to M5 and V1 to V4 (wires of 5 nets)
     - cells, M6 to M9 and V5 to V8, pins
   * - ``emt_repair``
     - M1 to M5 and V1 to V4 (wires of 7 nets)
     - cells, pins and outline
   * - ``emt_way``
     - none
     - all

In a mask set, the ECO remakes the masks of M1 to M5 and of V1 to V4 for the top and the
repair partition. Base layers, the cells' own layers and every layer above M5 stay as
released. The sign-off of each ECO'd level holds its base layers, cell places, pins, ports,
outline and clock tree to release 1.1's database, and the top's M6 to M9 and V5 to V8 as
well.

.. list-table:: Spares used and left (runs r24 and r25)
   :header-rows: 1

   * - Level
     - Used
     - Left
   * - ``emt_top``
     - ``spare_rsp_station1_0_2`` (NAND2x1), ``spare_rsp_station1_0_0`` (INVx1)
     - 258 of 260: the group ``rsp_station1_0`` keeps one INVx1, one NAND2x1, two NOR2x1,
       the AOI21, OAI21, AOI22, AO22, BUFx2 and the flip-flop, and 19 groups are whole
   * - ``emt_repair``
     - ``spare_grid_1_0_2`` (NAND2x1), ``spare_grid_1_0_0`` (INVx1),
       ``spare_grid_1_0_9`` (AO22x1)
     - 231 of 234: the group ``grid_1_0`` keeps one INVx1, one NAND2x1, two NOR2x1, the AOI21,
       OAI21, AOI22, BUFx2 and the flip-flop, and 17 groups are whole
   * - ``emt_way``
     - none
     - 224 of 224 in each way

A used spare stays FIRM and dont_touch, and its unused inputs stay on its group's tie net,
so ``make check-spares`` still finds every spare in its place and cell and counts the free
ones. The plan's section "Release 1.2: metal-only ECO" gives the gate changes and why each
group was taken.

Spare cells
-----------

From run r19 (release 1.1) on, every level holds groups of spare cells, placed at its detailed
placement and kept in place to its final database. The released 1.0 databases (runs r16 and
r18) hold none. A group stands beside the logic that a fix is most likely to touch:

.. list-table:: Groups (release 1.1, run r19)
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Groups
     - Places
   * - ``emt_way``
     - 16
     - in and beside each slot's pin channel: beside the primary read register
       (``slot<s>_primary_read``), the mirror read register (``slot<s>_mirror_read``) and the
       parity check and key compare behind each (``slot<s>_primary_check``,
       ``slot<s>_mirror_check``)
   * - ``emt_repair``
     - 18
     - on a grid of three columns by six bands over the outline (``grid_<column>_<band>``)
   * - ``emt_top``
     - 20
     - in the channels, the south and north halves of each way's request station
       (``req_station<w>_0`` and ``_1``) and response station (``rsp_station<w>_0`` and
       ``_1``); in the centre column, beside the lookup input, issue stage, hit merge and
       result register (``lookup_input``, ``issue``, ``hit_merge``, ``result``)

Each group holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``AO22x1`` and ``BUFx2``, one scan flip-flop ``SDFHx1`` and one
``TIELOx1``, and in the way also one ``XOR2x1``. All are LVT. ASAP7 has no multiplexer cell,
so a 2:1 multiplexer is the ``AO22x1`` with one of the group's inverters on its select.

A spare is named ``spare_<group>_<n>``, its tie cell ``spare_<group>_tie`` and the tie net
``spare_<group>_low``. Every input of a spare, the flip-flop's ``SE`` and ``SI`` included, is
on that net, and every output is open. The flip-flop's ``CLK`` is a sink of the level's
clock tree beside its neighbours, ungated. Each placement writes the spares' cells and places
to ``build/<level>/3_3_place.spares``. Every spare is FIRM, the logic spares and the tie nets
are dont_touch, and ``make check-spares`` holds the final database to that list.

An ECO reaches a spare in metal only:

- Take the spare nearest to the fix from the list, and lift dont_touch from it and from its
  group's tie net.
- Disconnect each input that the fix needs from ``spare_<group>_low`` and connect it to its
  new driver. Unused inputs stay on the tie net.
- Connect the output to the loads, which leave their old driver.
- For the flip-flop, connect ``D`` and the output ``QN``. Its clock is already in place. To
  keep full scan, stitch it into the chain whose flip-flops sit beside it (``SI`` from the
  previous flip-flop's ``QN``, ``SE`` to the ``scan_en`` net, its ``QN`` to the next ``SI``),
  which makes that chain one flip-flop longer. Left with ``SE`` and ``SI`` tied low, it is
  not scanned, and the ECO must say so.
- Route on the changed nets only, and run the ECO's sign-off with a ``[frozen]`` table that
  keeps the base layers. New connections to a spare count as neither moved nor changed
  cells, so release 1.2 needed no ``except`` entry.

The spare flip-flops are off the scan chains, so the chains in the table above do not count
them. The sign-off command's structure and equivalence checks pass on every level with the
spares in place (release 1.1, run r19).

Timing at sign-off
------------------

.. list-table:: r49 (release 1.7, 833 ps; the partitions as release 1.4 built them), estimates
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_repair``
     - ``emt_top``
     - Flat
   * - setup, functional, SS
     - +43.9 ps
     - +100.0 ps
     - +28.1 ps
     - +24.9 ps
   * - hold, functional, SS
     - +10.2 ps
     - +29.3 ps
     - +34.7 ps
     - +29.5 ps
   * - hold, functional, FF
     - +10.4 ps
     - +9.2 ps
     - +12.4 ps
     - +7.3 ps

The top is timed at sign-off with its partitions' Liberty views, and flat timing reads every
level's netlist and extracted parasitics. Flat timing checks setup at SS only and hold at SS and
FF.

Not delivered or not checked
----------------------------

- The SRAM layout. ``fakeram_256x128`` is an empty cell in the GDS, the way's DRC takes it as
  its LEF pins, and the chip must merge its layout.
- Timing on a real SRAM model. The SRAM has a typical view only, derated by 10%, and the way's
  SS and FF views and every timing figure here rest on it.
- DRC of every window. In release 1.1's run r22 the sign-off deck ran on 247 of the top's 1,232
  windows and on 55 of the way's 272 windows. Markers in rules that stock blocks break too were
  not judged (65,241 in 13 rules at the top, 12,271 in 9 at the way, 14,360 in 10 at the repair
  partition). The drawn H-tree's wires and stacks were checked in full only by the router's own
  check at the end of detailed routing, which left no violation.
- LVS against devices. The kit has no LVS deck, so the layout's metal and vias were traced to
  the cells' pins and no device was extracted. At the top the partitions were traced to their
  pins only.
- Antenna rules, which the kit does not have.
- Timing at the fast corner with its own wire model. One set of RC rules serves the slow and
  the fast corner.
- Insertion delay, skew and tap spread at TT. The clock insertion check runs at SS and FF.
- The tap spread after a change at the top. The drawn wires stay as they are, but the wires
  that the router lays beside and across them added 2 to 6 ps to a tap in runs r20, r48 and r51
  (releases 1.1, 1.7 and 1.8), and a change moves that. The spread as built (2.4 ps in the
  strip, release 1.7, run r49, and 3.6 ps in the derivative, release 1.8, run r52) leaves 16 ps
  or more to the limit.
- Dynamic IR drop and electromigration. The IR runs are static with ideal supplies at the
  assumed bumps.
- Glitch power, because the activity comes from a simulation without cell delays.
- Equivalence in the shift mode. Each netlist was proved equal to the RTL with ``scan_en`` low,
  and the scan outputs were not compared.
- Test patterns, fault coverage and a scan chain order file. The chains were shifted through
  the final netlists in simulation, and nothing more.
- A spare flip-flop in an ECO, and an ECO whose nets run over the top's drawn H-tree on M6 or
  M7. Release 1.2's ECO used five logic spares and routed below M6 (runs r25 and r26).
- Both resets are timed by their maximum delays alone, with no port budget.
- The protocol models are outside the release run. Release 1.2's (``make eco-model`` at its
  commit) passed on the patched copy in run r24. ``make model`` failed on its own recipe, which
  stopped at the first weakened variant's expected error before testing it. With the recipe
  fixed after the release (commit 462fe32) it passed in 7 min 7 s (release 1.1, run r23's
  record): both models without an error and all eight variants caught.
- Constraints that stand alone. They source the sign-off command's SDC procedures, which are not
  in the hand-off set.
