r05: H-tree on placed partitions
================================

``make top-clock htree-report`` on the top after placement, with the partitions' views from
their placed databases, which have no clock tree yet.

The script places four buffers on every branch (root, branch, fold and tap driver), moves the
fold buffers until the six taps agree at SS on placement estimates, and holds the tree nets
to M6 and M7. It converged in 16 rounds.

.. list-table::
   :header-rows: 1

   * - Tap
     - Arrival, placement estimate (ps)
     - Arrival, global routes (ps)
   * - ``u_way0``
     - 325.6
     - 333.0
   * - ``u_way1``
     - 325.6
     - 326.5
   * - ``u_way2``
     - 323.3
     - 327.4
   * - ``u_way3``
     - 325.5
     - 332.9
   * - ``u_repair``
     - 324.3
     - 336.6
   * - top logic
     - 325.4
     - 318.0

The spread is 2.3 ps on placement estimates and 18.6 ps on global routes, where it moved
between 13 and 58 ps from one route to the next, so the report judges the placement figure.
With one fold removed the report failed as it must (58.9 ps).

Root to tap is about 325 ps, not the plan's 150 ps. The partitions' views carry their whole
clock load at the clock pin (396 fF for a way, 339 fF for the repair partition) and no
latency, so each tap driver takes about 110 ps into its pin, and the top branch folds 527 um
to match. Below the taps the top logic's own tree then reached 512 to 655 ps of insertion
with 143 ps of skew, and setup (-412.8 ps) and hold (-319.0 ps at SS) failed, because the ways'
flip-flops are timed at their taps while the top's are timed up to 330 ps later.

The fix is in the partitions: views written from a database with its clock tree give a small
clock pin load and the tree's latency, and the H-tree then balances to them. Not checked yet:
the spread at FF, the slew on the tree's pins, and the matching of the top tree to the ways.
