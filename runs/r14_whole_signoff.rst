r14: whole sign-off of every level
==================================

Both partitions were rebuilt by the back end of r13 (the repair partition with its new pins)
and run whole again, one after the other, and then the top. All runs used ``--record``.

First top run
-------------

The first whole run of the top failed on five causes:

.. code-block:: text

   ERROR gatesim  ... final.v:34852: ERROR: Cannot add cell `\clock_htree_repair_branch' because
                  a signal with the same name was already created
   FAIL  parasitics  20 of 16091 loaded nets have no or partial parasitics: clock_htree_repair_branch, ...
   FAIL  electrical  fail port_buffers: 135 ports meet logic with no buffer or pad between: lkp_ctx[0], ...
   FAIL  drc  fail rule/M6.W.2: 918 of 'Max. vertical width of M6 : 640nm' at (394.69, 138.30) ...
   FAIL  levels  fail pending/*: nothing fails under the pending row emt_top:levels: remove the row

- The H-tree's branch and fold nets, and the new delay lines' nets, had the name of the buffer
  that drives them. The netlist keeps instances and nets in one name space, so every check
  that reads the final netlist (rtl, structure, crossings, equiv, power, ir, gatesim) stopped,
  and the same names left 20 nets without parasitics. The nets now end in ``_out``.
- The top's stages never buffered its ports, as the partitions' tree stage does. The top's
  tree stage now does.
- The supply stacks from the 0.12 um M5 straps to the 1.6 um M8 straps left M6 pads 1.6 um
  high, against 0.64 um. They keep to four rows of cuts now.

The second run passed but for crossings and levels. The shift mode's crossing entry for the
resets matched nothing, because the shift constraints hold both resets by case analysis, and
the pending row had nothing left under it. Both were removed, and ``--only crossings,levels``
passed before the third whole run.

Results
-------

Whole runs at commit e0e2169 with the top's configuration of c87adc7, every level on its
final database. Timing rests on the SRAM's typical view, derated by 10%, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_repair``
     - ``emt_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, SS
     - +9.5 ps
     - +100.6 ps
     - +18.9 ps
   * - hold, worst corner (FF)
     - +2.7 ps
     - +1.8 ps
     - +9.4 ps
   * - static IR drop
     - 0.66% (share 1.0%)
     - 0.26% (share 1.0%)
     - 1.42% (share 2.0%)
   * - power at TT
     - 28.6 mW
     - 1.49 mW
     - 122.5 mW, the partitions' own runs included
   * - DRC, beyond stock markers
     - 0
     - 0
     - 0 (247 of 1,232 windows)
   * - router violations
     - 0
     - 0
     - 0
   * - mutants caught
     - 96.7%
     - 90.0%
     - 100%

The top's timing is by its partitions' Liberty views. Flat timing of all levels with
extracted parasitics at the same commits (``make flat-timing clock-insertion
FLAT_STAGE=6_final``) gives setup +10.5 ps, hold +14.7 ps at SS and +3.9 ps at FF in both
modes, insertion 440.6 to 501.1 ps and skew 60.5 ps over 16,987 flip-flops, and a tap spread
of 12.6 ps. The project's other checks on the final databases passed: the SLVT share (top
7.0%, way 0.0%, repair 0.4%), the hold buffers (top 3.90%, way 5.66%, repair 9.03%), the scan
shift through the final netlists (45 chains of 75 to 546 flip-flops) and the H-tree report.

The IR drops of the two levels add to 2.08%, under the 3% per rail. The repair partition's
hold slack at FF is 1.8 ps, the smallest of any level, and flat timing finds 3.9 ps at FF
across the levels.

Not run here: ``make signoff`` from a clean checkout, which rebuilds every level and runs
these checks in one go.
