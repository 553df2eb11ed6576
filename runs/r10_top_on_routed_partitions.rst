r10: top on the routed partitions' views
========================================

``make emt_top top-clock htree-report`` once the partitions' views came from their routed
databases (r09) instead of their placed ones. The views now carry each partition's clock tree,
so a clock pin is a small load with the tree's latency behind it.

.. list-table::
   :header-rows: 1

   * - Figure
     - On placed partitions (r03, r05)
     - On routed partitions
   * - top WNS after placement, placement estimate
     - -59.2 ps
     - -22.9 ps (12 endpoints, TNS -146.0)
   * - top WNS after placement, global route estimate
     - +30.7 ps
     - +50.1 ps
   * - root to tap at SS
     - 325 ps
     - 200 ps
   * - tap spread at SS, placement estimate
     - 2.3 ps
     - 1.1 ps
   * - top flip-flops' insertion at SS
     - 512 to 655 ps
     - 358 to 509 ps
   * - top flip-flops' skew
     - 143 ps
     - 150.8 ps
   * - setup at SS after the tree
     - -412.8 ps
     - -138.3 ps
   * - hold at SS / FF after the tree
     - -319.0 / -224.6 ps
     - +13.8 / +9.2 ps

The top now meets the placement target of -47 ps on both estimates.

The worst setup paths after the tree are the far ways' scan outputs in func mode (for example
``u_way3`` to ``scan_out[25]``, -138.3 ps): the way's clock arrives at 200 ps plus the way's own
274 ps, and the wire to the west edge is about 600 um, against an output budget of 30% of the
period. A scan path crosses the whole strip in one cycle, so it needs a pipeline register in a
channel or a budget set for it; this is open.

Skew over all flip-flops is not yet balanced: the taps agree, but the partitions' own trees
differ (the way's 274 ps against the repair partition's 159 ps), and the top's gated branches
spread over 150 ps. The H-tree must balance the flip-flop arrivals, tap plus the partition's
own latency, rather than the taps alone. The top's flip-flops reach at most 509 ps of
insertion and the ways' about 474 ps, both inside 595 ps. These figures use estimated
parasitics; the top is not routed.
