r45: the three-slot derivative's first layouts
==============================================

Run r45 is the development of the three-slot derivative (release 1.6) in a working build
folder at ``FLOW_THREADS=8``, after the plan's section "The three-slot derivative" and its
review (D1 and D2). The four-slot way, repair partition and strip top were built again on
the changed scripts and gave databases, views, GDS and netlists byte for byte equal to run
r44's. The quad's top, built again under its own name ``emt_top_quad``, gave netlists, DEF,
SPEF, LEF and Liberty equal to run r44's once that name is replaced by ``emt_top``, and
``make equivalence-release-1.5`` proved its RTL equal to run r44's final quad netlist
(EQUIVALENT).

The three-slot way
------------------

The first synthesis at three slots gave 7,431 cells, 2,319 registers and 1,049 um2 of cells
(four slots: 9,243, 2,765 and 1,275 um2). The floorplan put the six SRAMs in one row with
14.098 um pin channels (four slots: 7.951 um), and the placement met the plan.

.. list-table:: ``emt_way_s3`` at placement and after routing (r45)
   :header-rows: 1

   * - Figure
     - Three slots
     - Four slots (r44)
   * - outline
     - 143.694 x 131.49 um
     - 166.644 x 150.93 um
   * - utilization at placement, with spares
     - 53.7% of 18,598 um2
     - 53.1% of 24,810 um2
   * - cells placed and final, without spares
     - 8,360 and 10,043
     - 10,421 and 11,920
   * - setup at SS, placed
     - +26.2 ps
     -
   * - global route
     - no overflow; 115 to 310 nets across a south opening, 335 to 485 across a north one
     - no overflow
   * - setup and hold at SS, hold at FF, final (the flow's)
     - +34.2, +11.0 and +8.3 ps
     - +42.3, +9.6 and +10.3 ps
   * - hold buffers, SLVT share (routed)
     - 6.27%, 1.1%
     - 4.53%, 2.4%

The way's sign-off run (``signoff run signoff/emt_way_s3.toml``) passed every check but the
record, which has no row for the derivative until a run writes one: bench 12 of 12 runs,
gate-level simulation, coverage, mutants, equivalence, DRC windows and LVS, setup +34.7 ps,
hold +8.4 ps, power 23.58 mW with the IR floor against the goal of 24.55 mW, and IR within
1.0%.

The three-slot top
------------------

The top placed at +4.5 ps of setup at SS on the first try, every station within its
channel, and its floorplan check passed. The ways stand from the repair partition outward on
the pitch (review D2), with channels of 11.970 to 11.976 um.

.. list-table:: The derivative's top, attempt by attempt
   :header-rows: 1
   :widths: 6 30 34 30

   * - Attempt
     - Change
     - Result
     - Cause found
   * - T1
     - the plan's floorplan and the four-slot strip's grid
     - the H-tree stage stopped: no route for ``clock_htree_way0_tap`` among 4,806 candidates
     - a channel's M5 pair stood 0.34 um outside W0's pin edge, at x = 146.04 um, where the
       stack from the way's clock pin rises to M6. The four-slot strip's ways happen to leave
       1.35 um there.
   * - T2
     - the channels' M5 pairs offset to 1.44 um, which keeps every pair 0.36 um or more from
       the partitions' edges
     - routed, 0 violations; the flow's setup +14.9 ps, hold at FF +8.3 ps; sign-off setup
       +5.2 ps (``lrn_cmd[74]``), hold +12.0 ps; flat setup +10.6 ps, hold at FF +7.1 ps
     - the learn inputs cross W0 as single 148 um M6 runs, which the sign-off's extraction
       takes at about twice the flow's delay (62 against 31 ps on ``lrn_cmd[74]``)
   * - T3
     - the learn port's nets at twice the width and spacing on M4 to M7, and the long-run
       correction after detailed routing, as in the quad
     - routed, 0 violations; the flow's setup -10.2 ps (``lrn_valid``), hold at FF +12.4 ps;
       sign-off setup +4.2 ps (``lrn_valid`` to ``u_learn_port.credits[2]``), hold +12.1 ps;
       flat setup +5.4 ps, hold at FF +9.3 ps
     - the learn port's registers are clocked 63 ps before the reference register that the
       port budgets count from, as in the four-slot strip (62 ps, run r40)

We keep T3. The comparison below shows the derivative's top with the offset that decides the
correction, and the learn port's rule follows the quad's reason. The sign-off's setup slack
is 1 ps below T2's, within the run-to-run change that any change of the top brings, and the
flow's own figure at the learn inputs is now 14 ps pessimistic where T2's was 10 ps
optimistic.

.. list-table:: ``make parasitics-compare SLOTS=3`` on T2 (sign-off over flow at SS)
   :header-rows: 1

   * - Nets
     - Resistance
     - Capacitance
     - Wire delay
   * - 200 longest, all M6 (198.9 to 155.3 um)
     - 1.008 +- 0.006
     - 0.977 +- 0.052
     - 1.255 +- 0.252 (release 1.4's strip 1.392 +- 0.259, run r42)
   * - 167 learn port nets
     -
     -
     - +11.7 +- 6.2 ps (strip +14.1 ps, quad +5.4 ps)
   * - 24 H-tree nets
     -
     -
     - +0.9 +- 1.9 ps

Sign-off of T3 (``signoff run`` of both levels, without a record): ``emt_top_s3`` passed every
check but ``levels`` and ``record``. The record has no row for the derivative yet, and the
repair partition's report of run r44's build predates the RTL's text changes of this release,
which leave its netlist unchanged. Setup at SS +4.2 ps, hold +12.1 ps at FF, IR drop 1.25% on
VDD and 1.36% on VSS, 104.2 mW with the IR floor against the goal of 109.2 mW, DRC windows
and LVS clean.

.. list-table:: The derivative's own checks on T3's final databases (r45)
   :header-rows: 1

   * - Check
     - Result
     - Plan
   * - flat setup at SS, hold at SS and FF
     - +5.4 ps (``lrn_valid``), +29.5 ps, +9.3 ps
     - near +24 ps, and hold as the four-slot strip's
   * - hold into W0's ``scan_in`` at FF (flat)
     - +23.9 ps
     - +25 to +28 ps
   * - tap arrivals at SS, spread
     - 170.0 to 173.6 ps, 3.6 ps (0.9 ps as balanced)
     - about 175 ps
   * - insertion and skew at SS, at FF
     - 397.7 to 440.6 ps and 42.9 ps; 257.0 to 285.8 ps and 28.7 ps
     - about 411 to 450 ps, under 40 ps
   * - workload power without the IR floor, way and block
     - 14.28 and 67.04 mW
     - 13.86 and 65.44 mW, goals 15.25 and 72.0 mW
   * - IR drop stacked through a way, VDD and VSS
     - 1.54% and 1.79%
     - 1.80 to 1.97% and 1.82 to 2.01%
   * - scan shift through the final netlists
     - 45 chains of 75 to 546 flip-flops, 24 SRAMs clocked at each of 918 shift edges
     - at most 600
   * - hold buffers, SLVT share of the top (routed)
     - 4.45%, 5.0%
     - under 10%, at most 32%

Two figures came out far from the plan. The learn inputs, whose wire the plan took as 25 um
shorter and so no worse than the four-slot strip's, are the worst setup paths at +4.2 ps
(four-slot strip +13.6 ps): the learn port's registers are clocked 63 ps before the reference
register, as in the four-slot strip, and their inputs pass two hold buffers where the strip's
passed one. The way's own drop is 0.29% and 0.43% where the plan scaled the four-slot way's
0.52% and 0.46%, so the stacked drop is lower than planned.

The flow's timer and the sign-off's at the output ports
-------------------------------------------------------

Release 1.5 left open why the flow's timer, with the sign-off's SPEF of release 1.4's strip,
put ``u_way3`` to ``scan_out[31]`` at -11.8 ps where the sign-off passes it. The data path,
the output delay (250 ps), the derates, the loads and the slews agree within 0.09 ps. The
difference is the clock arrival at the register that the port budget counts from. For a
setup check at an output the flow's timer takes that register's early arrival and credits
back the clock path that it shares with the launch, as it would for a capture register. The
sign-off's timer takes its late arrival, on the same side as the data.

.. list-table:: ``u_way3`` to ``scan_out[31]``, setup at SS, run r41's top with the sign-off's SPEF (ps)
   :header-rows: 1

   * - Line
     - Flow's timer
     - Sign-off's timer
   * - reference register and its mean arrival
     - ``u_learn_port.command[22]``, 414.40
     - ``u_config.core_rdata[31]``, 414.42
   * - data arrival at the port
     - 955.67
     - 955.58
   * - reference clock arrival as timed
     - 384.01 (early)
     - 446.37 (late)
   * - clock reconvergence pessimism
     - +4.86
     - 0.00
   * - data required time
     - 943.87
     - 1001.37
   * - slack
     - -11.79
     - +45.79

The sign-off is right. A port budget counts from the registers' mean clock arrival, and the
chip's neighbour shares no clock path with our reference register. Counted from the mean
itself the path has +13.7 ps. Setting that one port's output delay against the late arrival
of the sign-off's register as a plain latency brought the flow's timer to +45.7 ps. On r41's
strip every output port reads 1.7 to 57.7 ps worse in the flow's timer than at sign-off
(26.6 ps on ``res_*``, up to 57.7 ps on ``scan_out``), and on r44's quad up to 62.1 ps. Both
timers take the late arrival at inputs and agree there within 1.7 ps. So the flow's figures
at output ports are pessimistic in every outline and are judged at sign-off. The quad's
worst output port in the flow's timer is +78.8 ps, so its repairs spent nothing there, and
the derivative's worst setup paths are inputs. The constraints stay as they are. Only setup
and hold at SS in the functional mode were compared.

What was not run
----------------

- The derivative's levels were not recorded here; the clean run r46 records them.
- DRC ran on the sign-off command's sample of windows (42 of 210 in the way, and its sample
  of the top's), as for the four-slot levels.
- The four-slot levels' mutants and coverage were not run again here, except ``emt_top``'s.
