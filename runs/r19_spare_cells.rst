r19: spare cells at every level
===============================

Every level rebuilt from its detailed placement to its final database with the spare cells
of the plan (section Spare cells), at ``FLOW_THREADS=4``. The run was made in a working copy of
2a0ff2c with the spare-cell commits alone, before the H-tree changes of run r20 were merged. On
main those commits are 3c841d9 to 691a31b. The partitions
ran ``make build/<level>/6_final.odb``, and the top ``make build/emt_top/6_final.odb`` on
their new views, which also took the top again through synthesis and placement. The timing figures rest on the SRAM's typical view with a
10% derate, so they are estimates.

Spares as placed
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of cell area
     - Utilization with spares
     - Farthest cell from its anchor
   * - ``emt_way``
     - 16
     - 224
     - 25.7
     - 1.46%
     - 52.9% (52.8% without)
     - 8.6 um
   * - ``emt_repair``
     - 18
     - 234
     - 25.7
     - 1.42%
     - 60.7% (59.9% without)
     - 5.3 um
   * - ``emt_top``
     - 20
     - 260
     - 28.6
     - 1.53%
     - no target
     - 5.0 um

Each placement log lists its groups, for example::

    SPARES slot0_primary_read: at 21.4 104.1 um beside u_slot0.u_primary_word.q\[92\]$_SDFF_PP0_ of 129, cells within 3.1 um
    SPARES req_station0_0: at 179.7 12.1 um beside u_req_station0.req_key\[23\]$_SDFF_PP0_ of 70, cells within 3.0 um

The first build named each tie net as its tie cell. Yosys then refused the final netlist in
the sign-off command's structure check (``Cannot add cell `\spare_slot0_mirror_check_tie'
because a signal with the same name was already created``), so the tie nets end in ``_low``.

Timing and checks
-----------------

.. list-table:: Flow figures at 6_final, without spares (commit 2a0ff2c) and with them
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_repair``
     - ``emt_top``
   * - setup SS
     - +2.0, now +43.1 ps
     - +175.2, now +187.9 ps
     - +20.5, now +15.5 ps
   * - hold SS
     - +36.4, now +36.7 ps
     - +32.0, now +31.7 ps
     - +31.7, now +30.9 ps
   * - hold FF
     - +13.4, now +13.8 ps
     - +9.8, now +10.2 ps
     - +12.5, now +12.2 ps
   * - hold buffers (flow log, spares in the area)
     - 5.12%, now 4.81%
     - 5.52%, now 5.37%
     - 7.22%, now 5.44%
   * - detailed route violations
     - 0
     - 0
     - 0

The spares change the legalization ahead of the repairs, so the way's setup slack moves by
more than the spares explain. No figure moved against a limit.

- ``make check-spares``: PASS at every level (224, 234 and 260 spares against the placement
  lists), with every spare but the tie cells still on its tie net.
- ``make check-spares-selftest``: the check failed on the way's placed database with one
  spare flip-flop moved by two sites and made PLACED, one inverter resized and one NAND2
  removed (five faults named), and on a missing list.
- ``make check-targets`` at placement and on the final databases: PASS, the spares printed
  apart. At 6_final, hold buffers are 4.87% (way), 5.44% (repair) and 5.51% (top) of the
  other cells' area, and SLVT 0.0%, 0.3% and 6.4% of the other cells.
- ``make check-floorplan-emt_way`` and ``-emt_repair``: PASS, 16 and 18 spare flip-flops off
  the chains, chains as before.
- ``make equivalence-emt_way`` and ``-emt_repair`` on the placed netlists: EQUIVALENT.
- ``make scan-shift`` on the placed netlists: PASS, 45 chains of 75 to 546 flip-flops.
- ``make clock-insertion flat-timing FLAT_STAGE=6_final``: PASS. Setup +16.3 ps at SS, hold
  +30.9 ps at SS and +10.2 ps at FF in both modes, insertion 439.7 to 491.8 ps at SS over
  17,089 flip-flops (the 102 spare flip-flops included), skew 52.0 ps, tap spread 17.6 ps.
- The sign-off command, one group at a time: structure and equiv and rtl of ``emt_way``,
  structure, equiv and rtl of ``emt_repair``, structure and equiv of ``emt_top``, placement
  and electrical of ``emt_way``. All passed, and none needed an entry in the configurations.

Not run
-------

- A whole sign-off run of any level, DRC and LVS, and the GDS of the top.
- The top's restitch of its scan chains, which the top's clock tree stage does not make at
  this commit. A restitch there must leave the spare flip-flops out by name, as the
  partitions' does.
- An ECO that uses a spare.
