r61: the tops laid out again on the mended APB handshake
=========================================================

Release 1.11 takes the APB handshake's response and captured access out of reset (design
review, rows K1 to K4). The change is in the top's RTL alone, so the partitions keep release
1.9's databases and each of the three tops is laid out again. Run r61 is the development of
those layouts in the working folder, ``FLOW_THREADS=8``, judged with ``signoff run
signoff/LEVEL.toml --only slack,electrical``, ``make flat-timing`` and ``make htree-report`` on
the final databases. Figures rest on the SRAM's typical-only view and are estimates.

- r61-1: the first form of the mend (response and captured access without reset, no other
  change).
- r61-2: the mend as committed (d5a61f4), with the review's fixes: the core acts only outside
  its reset, and the captured access's gate opens only outside the APB reset.
- r61-3: r61-2 with the setup ECO on the final database (8b82d4d).

The partitions rebuilt byte for byte release 1.9's databases (their DEF, SPEF, LEF and Liberty
views against run r56's checksums), and in r61-3 the quad's and the derivative's final
databases are byte for byte r61-2's.

The strip's learn input in r61-2
--------------------------------

The two review fixes changed the top's netlist by a few gates, and the strip's layout moved
with them. Its sign-off slack check failed on the learn port's credit registers:

.. code-block:: text

   fail setup/func/SS: -0.002181 ns (at least 0), lrn_valid to u_learn_port.credits[2]$_SDFFE_PP0P_/D;
   2 of 6481 endpoints miss, by 0.004236 ns in all

The path is the 515 ps input budget, 54 ps of wire behind the specification's driver, the
port's receiver (BUFx6f, LVT, 39.5 ps) and six SLVT gates into the credit register, whose clock
came 63 ps before the budget's reference register's. The flow's timer read -10.3 ps on the same
path. The routed setup repair tried one resize on it, found the path worse when timed in full,
took the resize back and left the path, because the flow keeps a port's receiver as placed.

Giving the receiver its SLVT twin by hand on the final database took the flow's timer from
-10.3 to -4.7 ps on that path, and left hold at FF from ``lrn_valid`` at +28.2 ps on the same
timer. An SLVT twin has the footprint and pins of its LVT cell, so no wire moves. The fix is
the setup ECO
on the final database of each top (``flow/eco_setup.tcl``): every LVT or RVT cell on a setup
path still failing at SS on the extracted wires takes its SLVT twin, receivers included. In
r61-3 it changed that one receiver in the strip and nothing in the quad or the derivative.

The first r61-3 build wrote the database after its extraction, and flat timing then took
estimated parasitics for the strip's top, because it reads a level's extraction only where it
is newer than the database (setup -9.1 ps in 6 endpoints). The ECO now extracts the wires again
after it saves the database.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - r61-1
     - r61-2
     - r61-3
   * - top's sign-off setup: strip, quad, derivative
     - +25.5, +19.2, +29.0
     - -2.2, +32.6, +29.7
     - +3.5, +32.6, +29.7
   * - top's sign-off hold: strip, quad, derivative
     - +9.7, +12.2, +11.0
     - +11.4, +11.3, +4.1
     - +11.4, +11.3, +4.1
   * - flat setup, functional mode
     - +20.1, +22.0, +31.4
     - -1.1, +48.7, +26.3
     - +4.5, +48.7, +26.3
   * - flat hold at FF, both modes
     - +8.1, +8.2, +6.7
     - +8.2, +8.2, +8.2
     - +8.2, +8.2, +8.2
   * - taps as built (balanced)
     - 5.2 (0.6), 1.8 (1.4), 2.8 (1.1)
     - not run, 1.8 (1.4), 2.9 (1.4)
     - 3.4 (0.9), 1.8 (1.4), 2.9 (1.4)

The electrical check passed on every top in every round. The derivative's worst hold at its
top's sign-off in r61-2 and r61-3 is a scan link in functional mode, ``scan_in[44]`` into the
APB reset synchronizer's first stage, at +4.1 ps.

Not taken and not checked
-------------------------

r61-1 passed with wider margins than r61-2, but its RTL lacks the review's fixes, so it was
not taken. The strip's top keeps 3.5 ps of setup at its sign-off and 4.5 ps flat, under release
1.9's 16.9 and 17.1 ps. Only the slack and electrical checks ran in these rounds. The whole
sign-off of r61-3's databases is run r62.
