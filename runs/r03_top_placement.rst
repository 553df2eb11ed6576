r03: top placement
==================

The top through detailed placement with the partitions as abstracts from their placed
databases (``make partition-views emt_top``).

Each way's request and response stations are fenced into the channel on that way's pin side,
the learn port into the W0 to W1 channel and the learn station into the W1 to centre channel.
The fences are dissolved after global placement, because a fenced channel takes no other
cells, and the placer's buffers are rebuilt. No station register ends outside its channel.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS, placement estimate (ps)
     - WNS, global route estimate (ps)
   * - ``core_clk``
     - -53.0 (5 of 6,385 endpoints, TNS -156.4)
     - +39.6
   * - ``apb_clk``
     - +1,216.5
     - +1,269.3

The five failing endpoints of the placement estimate are ``scan_in`` ports of the far ways
(``scan_in[30]`` to ``u_way3``), about 600 um of wire with buffers only in the channels. The
estimate prices them at the average wire of M2 to M7, while over the ways only M6 and M7 are
open. The global route estimate, which follows the real layers, meets them. The worst path
there is a 32-bit counter of the register block. The top's target of -47 ps is met on the
global route estimate and missed by 6 ps on the placement estimate.
