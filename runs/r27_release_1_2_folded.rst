r27: release 1.2's function in the sources, and the power of release 1.2
=========================================================================

The sources took release 1.2's patches to the specification, the models, the RTL and the
verification note (commit 9b0f45b), and the bench as it stands for the next release, which is
the patched bench of release 1.2. Before any other change, equivalence proved the repair
partition's and the top's RTL of commit e9cecc0 equal to release 1.2's ECO'd final netlists.
Those netlists are run r26's, from ``make signoff RELEASE=1`` on a clean checkout of commit
0780be1, kept in that run's build folder.

Equivalence
-----------

``make equivalence-release-1.2 RELEASE_1_2_BUILD=<r26 build folder> FLOW_THREADS=8`` took
45 s. The top's partitions are black boxes on both sides, compared at their five instances'
pins, with the checker's control rule off for the two clocks. ``scan_en`` is held at 0 and
the scan outputs are taken off both sides, as for every level's proof.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
   * - ``emt_repair``
     - release 1.2, ``eco/6_final.v``
     - EQUIVALENT
   * - ``emt_top``
     - release 1.2, ``eco/6_final.v``
     - EQUIVALENT
   * - ``emt_repair``
     - release 1.1, ``6_final.v`` of the same build
     - DIFFERENT, as it must be
   * - ``emt_top``
     - release 1.1, ``6_final.v`` of the same build
     - DIFFERENT, as it must be

The last two rows are the check seen to fail: release 1.1's netlists of the same build
hold the old flag and queue rules, and the same script with the same hints reports each as
different.

Power of release 1.2
--------------------

``make power-report`` on run r26's sign-off output (its ``emt_way``, ``emt_repair_eco`` and
``emt_top_eco`` folders), with the workload simulated again from that run's checkout to count
each SRAM's accesses, at ``FLOW_THREADS=4``. Power is at TT, from the final databases with
extracted parasitics and the sign-off command's own workload activity. Each group sum matches
the run's figures within 0.1%, and each SRAM's counted accesses match its enable's duty in the
sign-off activity within 3e-6. ``make power-report-selftest`` fails on both of its faulty
inputs (scrub counts dropped, an activity line that cannot be read).

.. list-table:: Way, mW
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - primaries ``u_sram_p0`` to ``p3``
     - 11.419
     - 0.028
     - 0.516
     - 11.963 (2.987 to 2.993 each)
   * - mirrors ``u_sram_m0`` to ``m3``
     - 11.424
     - 0.043
     - 0.516
     - 11.983 (2.991 to 3.004 each)
   * - clock network
     - 0.454
     - 0.810
     - 0.001
     - 1.265
   * - registers
     - 1.972
     - 0.252
     - 0.008
     - 2.232
   * - combinational
     - 0.398
     - 0.814
     - 0.008
     - 1.220
   * - total
     - 25.667
     - 1.947
     - 1.048
     - 28.662

The repair partition draws 1.512 mW (clock network 0.478, registers 0.899, combinational
0.136). The top draws 122.614 mW: its ways 4 x 28.662 (each instance takes the way's own run,
whose activity is ``u_way0``'s), the repair partition 1.512, and its own clock network 1.814,
registers 2.442 and combinational 2.198.

.. list-table:: Access fractions of ``u_way0``, of 25,823 cycles
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
     - Retries
     - Scrubs
     - Sum
     - Enable duty
   * - ``p0``
     - 0.78225
     - 0.02389
     - 0
     - 0
     - 0.80614
     - 0.80614
   * - ``p1``
     - 0.78225
     - 0.01413
     - 0
     - 0
     - 0.79638
     - 0.79638
   * - ``p2``
     - 0.78225
     - 0.01007
     - 0
     - 0
     - 0.79232
     - 0.79231
   * - ``p3``
     - 0.78225
     - 0.00991
     - 0
     - 0
     - 0.79216
     - 0.79216
   * - ``m0``
     - 0
     - 0.02389
     - 0.00337
     - 0.09755
     - 0.12481
     - 0.12481
   * - ``m1``
     - 0
     - 0.01413
     - 0.00004
     - 0.09778
     - 0.11195
     - 0.11195
   * - ``m2``
     - 0
     - 0.01007
     - 0
     - 0.09778
     - 0.10785
     - 0.10785
   * - ``m3``
     - 0
     - 0.00991
     - 0
     - 0.09778
     - 0.10769
     - 0.10769

Writes include the 256 of the sweep after the reset. A scrubbing lookup whose primary
failed counts as a retry. The SRAM clock pin's energy in the Liberty view, 1.345 pJ an edge,
gives 2.853 mW at every edge. Gating each SRAM by its own access would save 0.553 to
0.593 mW a primary and 2.497 to 2.545 mW a mirror, 12.44 mW a way and 49.76 mW in the block
(49.81 mW with each way's own simulated fractions). The least-accessed SRAM, ``u_sram_m3``,
would draw 0.446 mW gated, 1.554 mW short of the 2 mW floor of the IR analysis. The plan's
section Power takes these figures.

Not checked: the ways other than ``u_way0`` have no sign-off activity of their own, so their
fractions come from the simulation alone (mirror 0 of ways 1 to 3 at 0.120 to 0.129).
