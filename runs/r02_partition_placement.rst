r02: partition placement
========================

Both partitions through detailed placement with scan stitched
(``make emt_way emt_repair``).

With the placer's usual target density of 0.6, the way's cells gathered in the request and
response bands and left the four pin channels between the SRAMs empty. The slot logic then sat
far from the read data pins, and the worst path missed by 5.0 ps. At a target density of 0.35
the cells spread into the pin channels as the plan intends, and the way met the clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Density
     - WNS (ps)
     - Worst path
   * - ``emt_way``
     - 0.60
     - -5.0
     - mirror word of slot 0, parity tree, slot select (fanout 31) to the repair word register
   * - ``emt_way``
     - 0.35
     - +30.3
     - the same path
   * - ``emt_repair``
     - default
     - +164.5
     - the repair queue's ages

The scan ports of the way were first the worst paths, because the chains started and ended
anywhere. The stitching now starts each chain at the flip-flop nearest its ``scan_in`` pin and
ends it nearest its ``scan_out`` pin.

Utilization came to 52.9% for the way and 60.0% for the repair partition, both inside the
floorplan check's tolerance of three points. Hold, clock tree and routing were not run.
