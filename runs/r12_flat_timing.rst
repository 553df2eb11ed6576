r12: first flat timing across both levels
=========================================

``make flat-timing clock-insertion`` with the top at its clock tree stage (``4_cts``, parasitics
estimated from placement) and both partitions at ``6_final`` with their extracted SPEF, read on
each instance path. The linked design has 70,525 instances. These are estimates: the top is not
routed, and the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, SS
     - FAIL, -114.8 ps, 35 endpoints, TNS -1,988.9 ps
   * - hold, func, SS
     - PASS, +1.9 ps
   * - hold, func, FF
     - FAIL, -8.1 ps, 2 endpoints (``res_ctx[5]``, ``res_ctx[6]``)
   * - setup, shift, SS
     - PASS, +6,149.8 ps
   * - hold, shift, SS / FF
     - FAIL, -73.3 / -82.1 ps, APB to core register paths
   * - insertion at SS
     - PASS: top 358.3 to 509.1 ps, ways 469.3 to 508.9 ps (SRAMs 422 to 446 ps), repair
       361.6 to 374.3 ps
   * - skew, ``core_clk``
     - FAIL, 150.8 ps, from a top counter to the top's hit merge
   * - skew, ``apb_clk``
     - PASS, 77.6 ps
   * - H-tree taps
     - PASS, 1.2 ps of spread, taps at 199.9 to 201.1 ps

The worst setup paths are the far way's scan ports in func mode (way 3's registers to
``scan_out``, and ``scan_in`` into way 3), about -97 to -115 ps, as in r10. Smaller misses of
-0.3 to -17 ps cross ways 1 and 2 and the repair partition. With the partitions' placed
databases instead of their routed ones, hold at FF also failed from the request stations into
ways 1 to 3 (-12.5 ps) and out of the repair partition into the issue stage (-8.6 ps); with the
routed partitions, which carry the interface hold need in their port budgets, these pass.

The shift mode times the two clocks together, as the tester pulses them in phase, so the
APB to core paths, which func mode bounds as crossings, get a hold check in shift mode that
the top's hold repair has not yet been run against.

Both checks failed as they must on faulty netlists (10 delay cells before a way's
``req_valid``, and 8 between way 3's tap driver and its clock pin).
