r08: clean build of every level through placement
=================================================

``make ci`` on a fresh clone at commit a33ca6c, with 8 threads, as CI runs it. It took about
ten minutes and passed.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS, placement estimate (ps)
     - WNS, global route estimate (ps)
     - Cells
     - Utilization
     - SLVT
   * - ``emt_way``
     - +36.8
     - not reported
     - 9,989
     - 52.8% of 24,810 um2
     - 0.0%
   * - ``emt_repair``
     - +191.6
     - not reported
     - 8,419
     - 59.9% of 3,045 um2
     - 0.6%
   * - ``emt_top``
     - -59.2 (4 of 6,385 endpoints, TNS -156.6)
     - +30.7
     - 11,667
     - n/a
     - 4.2%

The top's four failing endpoints on the placement estimate are the far ways' ``scan_in``
ports, as in r03. We judge the top on the global route estimate, which follows the layers that
are really open over the ways (M6 and M7), and there it meets the -47 ps target with 78 ps to
spare. Detailed routing will give the real figure.

Also in this run: the way's global route had no overflow, both partitions' placed netlists
were proved equal to their RTL, the early sign-off passed its checks at all three levels, the
scan shift simulation found all 45 chains (75 to 546 flip-flops), the four-state reset check
passed, every check failed on its faulty inputs, and the sign-off command passed lock, design,
bench (7 lookups in 8 cycles, latency 13) and mutants. No hold repair has run, so the hold
buffer area of 0 says nothing yet.
