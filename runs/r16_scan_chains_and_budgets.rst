r16: scan chains along the clock tree, hold margin and scan port budgets
=========================================================================

``make signoff`` in the working tree at commit 0872f8d, after the changes below, with the
sign-off command whole on every level (``--record``) and every own check. It exited 0. The
timing figures rest on the SRAM's typical view with a 10% derate, so they are estimates.

Hold buffers of the repair partition
------------------------------------

The repair partition carried 2,739 hold buffers after r13 (9.03% of its cell area, limit under
10%), and 1,675 of its 2,044 buffer chains ended at scan inputs. We measured the chain links on
a copy of its database taken right after the tree was built, before any hold repair:

- 3,266 links from a flip-flop's output to the next one's scan input. Only 1,110 shared a leaf
  buffer, and 2,065 crossed from one clock gate's branch to another's. Each queue entry has
  its own gate, and placement interleaves the entries' bits, so a chain stitched by place
  crosses branches at most links.
- The late-minus-early clock difference at FF is 15 to 27 ps on every link. The timer gives
  it back only above the point where the two clock paths split, so a link on one leaf keeps
  all of it and a link across branches loses 5% OCV on the uncommon path and the gate's arc
  spread. At FF the links on one leaf had +16.8 ps of hold at the median (+14.2 ps at
  least), and the links across branches +4.0 ps at the median, 1,522 of them under the 6 ps
  margin.
- Not the cause: the scan flip-flop's own SI hold (6.6 ps against 34.5 ps clock to QN at
  FF), real skew (10 to 12 ps), the mode (both modes gave the same links) or SS (no link
  under +15 ps).

The way had 1,916 of its 2,757 links on one leaf already and only 77 under the margin, so the
cause is mostly the repair partition's.

Fix: ``flow/scan_restitch.tcl`` runs in the partitions' tree stage, after the tree and before
any repair. It walks the tree from the clock port, nearest group first, starts each chain on
the flip-flop nearest its scan_in port, cuts the walk to the chains' old lengths, and joins
each scan input straight to the previous flip-flop's output. The repair partition's chains
now have 3,124 links on one leaf and 37 across branches, and the way's 2,661 and 44.

Hold margin on the extracted wires
----------------------------------

The flow repaired hold to its 6 ps margin on estimated wires only, and on the extracted wires
it repaired misses alone, so sign-off found +1.8 ps in the repair partition and +2.7 ps in the
way at FF. The detailed route stage now repairs hold on the extracted wires to the full margin,
and the margin is 8 ps, since the flow reads hold at FF about 1 ps better than sign-off.

Faults found on the way
-----------------------

- The first restitch moved the input of the first buffer on the way to scan_out to the new
  last flip-flop. Where that buffer also fed logic, the logic followed the new flip-flop: 158
  of the way's registers and 16 SRAM inputs differed from the RTL in sign-off's equivalence
  check, and the gate-level runs failed the new SRAM check of the bench
  (``way 0 mirror SRAM 1 address 00: wrote ... index bce5 ..., expected ... index 9ce5``). The
  chain is now cut at the first net on the way that serves nothing but the port, and
  equivalence passes. The slack runs of the trial builds had not shown it.
- The way's scan ports had a window of about 20 ps between setup at SS and hold at FF
  (minimum -20 ps in and -77 ps out, the station's hold need). The flow's timer reads these
  port paths 10 to 15 ps more pessimistically than sign-off and could not place them: the
  way's setup fell to +2.1 ps and then +3.6 ps on scan_in paths, and with the fixed restitch
  scan_out[7] missed hold at FF by 0.6 ps. The scan ports are wired straight to the top's
  pins, where no station register meets them, so their minimum is now zero in both
  partitions and modes. Flat timing checks these paths with the top's real wires.

The top's clock delay line
--------------------------

With the restitched partitions the top was rebuilt, and flat hold at FF failed by 2.1 ps on
``res_ctx[8]`` and ``res_ctx[0]``, whose budgets count from the mean clock arrival of all
flip-flops. The top's flip-flops ended 21 ps ahead of the ways' mean (13 ps in r15). The
top's delay line is sized on placement estimates against each way's own final report: a
way's tree runs about 12 ps deeper in the block, where the tap driver feeds its clock pin,
than alone, and the top's tree comes out about 10 ps faster on extracted wires than
estimated. The line now aims 20 ps behind the ways' mean, gets two buffers, and the top's
flip-flops end at the ways' mean.

Results
-------

.. code-block:: text

   SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup func SS: WNS 21.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS insertion core_clk: 450.5 to 514.2 ps over 16987 flip-flops, limit 595 ps
   PASS tap-spread: 17.4 ps, limit 20 ps, from u_way0 at 185.5 ps to u_way2 at 202.9 ps
   PASS hold-buffer-area emt_repair: 1398 hold buffers, 109.4 of 1982.0 um2 of cells (5.52%), limit under 10%
   SCAN SHIFT PASS: 45 chains of 75 to 546 flops

The goals check of every level passed, the outline goal on ``die_area_um2`` included (way
25,152 um2, repair 3,167.7 um2, top 118,580 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - setup at SS: way, repair, top (sign-off)
     - +9.5, +100.6, +18.9 ps
     - +25.1, +180.0, +28.7 ps
   * - hold at FF: way, repair, top (sign-off)
     - +2.7, +1.8, +9.4 ps
     - +12.9, +9.4, +12.4 ps
   * - flat setup at SS, hold at SS and FF
     - +10.5, +14.7, +3.9 ps
     - +21.2, +30.7, +5.9 ps
   * - hold buffers: top, way, repair
     - 1,209 (3.90%), 1,547 (5.66%), 2,739 (9.03%)
     - 2,294 (7.22%), 1,370 (5.12%), 1,398 (5.52%)
   * - insertion at SS (FF), flat
     - 440.6 to 501.1 ps (286.8 to 323.2 ps)
     - 450.5 to 514.2 ps (292.1 to 332.8 ps)
   * - skew at SS (FF), flat
     - 60.5 ps (36.4 ps)
     - 63.7 ps (40.7 ps)
   * - tap spread at SS, flat extracted
     - 12.6 ps
     - 17.4 ps
   * - SLVT share: top, way, repair
     - 7.0%, 0.0%, 0.4%
     - 5.0%, 0.0%, 0.3%
   * - static IR drop: top, way, repair
     - 1.42%, 0.66%, 0.26%
     - 1.42%, 0.67%, 0.26%
   * - final standard cells: top, way, repair
     - 14,294, 11,869, 11,750
     - 15,142, 11,794, 10,330
   * - mutants caught: top, way, repair
     - 100%, 96.7%, 90.0%
     - 100%, 96.7%, 96.7%

The r15 insertion at FF was measured afterwards on the r15 databases, when the check gained
its FF session.

The top's hold buffers rose from 3.90% to 7.22% of its cell area. The top is repaired to the
8 ps margin on its extracted wires now as well, and its own chains are still stitched by
place: in its final netlist about half of its hold buffer chains (443 of 896) end at scan
inputs. The tap spread
rose from 12.6 to 17.4 ps because the top was placed and routed afresh: the folds are
balanced on placement estimates (0.6 ps there), and the long folds' routes move the taps by
several ps from one route to the next. Both stay inside their limits, with little room on the
tap spread.

Not run: the DRC of all windows (the sign-off command ran 247 of the top's 1,232 windows, 55
of the way's 272 and all of the repair partition's), the TT corner in timing, and the protocol
models (``make model``).
