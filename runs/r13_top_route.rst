r13: matched clock trees and the routed top
===========================================

Run r12 left the core clock's flip-flops spread over 150.8 ps. The top logic's flip-flops
alone spread from 358 to 509 ps: the 551 flip-flops that the tree from the top tap reached
directly came at 358 to 366 ps, and those behind the 25 clock gates at 427 to 509 ps. The
tree builder had built each gated net as a tree of its own, and with no skew limit it had
spent skew on setup. The repair partition's flip-flops came at 361 to 374 ps, because its
own tree is 112 ps shallower than a way's (160 against 272 ps from the clock pin).

Fix
---

- The top's tree is built in two calls with the partitions' tree limits: the nets behind
  the clock gates first, then the tap's net and the APB clock's, whose tree then balances
  each gate's tree against the flip-flops that it reaches directly. One call with the skew
  limit alone still gave 386.8 to 545.1 ps; the two calls gave 430.9 to 450.2 ps.
- The H-tree stage puts six buffers (108.4 ps at SS) between the repair tap driver and the
  partition's clock pin, sized from the partitions' final clock reports. The tap is the
  line's input, and the taps are balanced to 3.6 ps on placement estimates.
- A line after the top's root buffer brings the top's mean arrival to the ways'. Its first
  form used the partition line's small buffer, whose single step moved the top by 40 ps,
  past the ways (490 against 473 ps); with the root buffer's cell three buffers bring it to
  474.8 ps.

Routing
-------

The back-end stages after the tree now take the top too. Its first detailed route left two
shorts on M6 at the repair partition's north edge, between seed and write-key nets whose
pins stood on neighbouring M5 tracks, where the top reached some of them from M6 over the
partition. A second router call did not clear them, nor did two tracks between pins (two
other shorts at the same edge). With the 64 seed pins moved to the east edge, which faces
the channel, and three tracks between pins, the top routes with no violation in one call.

The repair partition was rebuilt with its new pins. Its hold buffers rose from 1,724
(6.27% of cell area) to 2,739 (9.03%), and 1,675 of the 2,044 buffer chains end at scan
inputs, whose order follows the new placement. That is still under the 10% target, but
with little room.

Flat timing on the extracted final databases
--------------------------------------------

``make flat-timing clock-insertion FLAT_STAGE=6_final``, every level at ``6_final`` with
its extracted SPEF on its instance path, at commit 7f89950 (the repair's pins and the
shift constraints as committed there). The SRAMs have a typical view only, so these are
estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - r12
     - r13
   * - setup, func, SS
     - -114.8 ps
     - +12.0 ps
   * - hold, func, SS / FF
     - +1.9 / -8.1 ps
     - +12.5 / +3.9 ps
   * - setup, shift, SS
     - +6,149.8 ps
     - +388.7 ps
   * - hold, shift, SS / FF
     - -73.3 / -82.1 ps
     - +12.5 / +3.9 ps
   * - insertion, ``core_clk``
     - 358.3 to 509.1 ps
     - 435.6 to 500.7 ps
   * - skew, ``core_clk``
     - 150.8 ps
     - 65.1 ps
   * - tap spread
     - 1.2 ps
     - 9.7 ps

Per level at SS: ways 452.7 to 500.7 ps (means 467.5 to 477.1), repair 460.6 to 473.7 ps,
top 435.6 ps and later. The far ways' scan ports, which missed by up to 138 ps on
placement estimates, meet on the routed wires. The shift mode's APB-to-core hold misses
went with the shift constraints' crossing bounds; the lower shift setup figure is the
one-period bound that they now carry.

The top's own final stage reports setup +11.9 ps, hold +19.9 ps at SS and +4.9 ps at FF,
and 1,830 hold buffers (5.85% of its cell area). The H-tree report on the final database
gives 3.6 ps of spread on placement estimates and 16.1 ps on global routes, which it shows
without judging. The clock insertion check failed on its fault case (eight delay cells
between way 3's fold buffer and tap driver) with a tap spread of 494.8 ps.
