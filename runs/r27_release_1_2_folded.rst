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
