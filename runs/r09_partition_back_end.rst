r09: partition back end
=======================

``make backend`` from the placed partitions through clock tree, routing, GDS and views, then
``signoff run signoff/emt_way.toml --only slack,electrical,clocks,placement,routing,macros,grid,antenna``
and ``--only drc,lvs`` on each partition (each with its own output folder). Built from the RTL
of commit 3d9a837 with the back-end scripts of commit 4f6f882.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_repair``
   * - insertion at SS, sign-off mean
     - 273.7 ps (257 to 294), budget 220 ps, missed
     - 159.2 ps (153 to 165), budget 200 ps
   * - skew, port skew
     - 38.6 ps, 15.4 ps
     - 11.5 ps, 6.5 ps
   * - clock slew at TT
     - 38.0 ps
     - 33.8 ps
   * - SRAM clocks ahead of the flip-flops
     - 44.1 ps at SS, 27.6 ps at FF
     - n/a
   * - setup at SS, sign-off
     - +9.5 ps
     - +84.0 ps
   * - hold at SS / FF, sign-off
     - +21.5 / +2.7 ps
     - +20.1 / +4.4 ps
   * - hold buffers
     - 1,547 cells, 5.66% of cell area
     - 1,724 cells, 6.27%
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - utilization at the end, sign-off
     - 53.4%
     - 66.1%
   * - partial sign-off, DRC and LVS
     - no failing item
     - no failing item

The clock gates were first the RVT ICGx1 of the wrapper, 43 ps each. The tree stage sizes them
to ICGx3 LVT (18 ps), which took about 45 ps off the way's insertion. ICGx5 brought the way to
254 ps, but then the way's ``scan_out[4]`` missed its output hold at FF by 1.1 ps, so ICGx3
stayed. The way's tree has 8 to 9 levels of about 30 ps, with two levels after each clock gate.
Its 274 ps uses about 55 ps of the 225 ps that the plan keeps in reserve below the 595 ps
insertion limit.

The hold margins at FF are thin, 2.7 ps and 4.4 ps, where flat timing of a hierarchy has been
seen 4 to 6 ps worse than the block alone. The flow's own extraction showed the way's
``scan_out[0]`` failing hold at FF by 14.6 ps where sign-off shows +2.7 ps, so the flow is
pessimistic there. Every remaining miss of the flow's own extraction is on the way's scan ports
in func mode, whose budgets leave a window of 20 to 30 ps.

The repair partition ends at 66.1% utilization after the tree, port buffers and 1,724 hold
buffers, from 59.9% after placement. The requirements give 58% as the starting utilization,
which the placed database meets within three points.

The fakeram has no GDS in the platform, so DRC and LVS take it as a black box by its LEF pins.
