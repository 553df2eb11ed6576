r59: the whole sign-off of release 1.10, which wrote the record
===============================================================

Run r59 is ``make signoff FLOW_THREADS=8`` from a clean checkout of commit b5f9026 with an
empty build folder, 57 min 58 s, exit 0. Release 1.10 takes no layout change (run r57's record),
so its flow, constraints and settings are release 1.9's, and the run rebuilt release 1.9's
databases. Figures rest on the SRAM's typical-only view and are estimates.

.. code-block:: text

   SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_way_s3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS emt_top_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS emt_top_s3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on each build: flat timing, insertion and skew, the tap report, the top's
floorplan and channels, the targets, the spare cells, the scan shift, the power report and the
stacked IR drop, the hand-off sets, the four-state run at both sizes, and once the fault cases of
the power report and the stacked drop, the queue's unit test with its fault cases, the port
stream comparison with its self-test and the unit proofs with their fault cases.

Against release 1.9
-------------------

The final DEF and GDS of all six levels are byte for byte run r56's, and the record that the
run wrote, ``runs/signoff.csv``, is release 1.9's line for line. Every figure of runs r55 and r56
therefore stands for release 1.10: timing by level and flat, the paths by class, the taps,
insertion and skew, power by group, IR drop per level and stacked, the SLVT share, hold buffers,
cells and channels (run r55's record), and the hand-off sets' checksums (run r56's record). The
routed pictures in ``runs/images`` are release 1.9's and stand as they are.

The losses that release 1.10 set out to take back keep release 1.9's figures. Run r57's record
gives each one's cause, the fix tried and its best figure:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Figure
     - Release 1.8
     - Release 1.9 and 1.10
     - Best in run r57, and why it was not taken
   * - ``emt_way`` worst setup
     - +43.9 ps
     - +16.7 ps
     - +38.6 ps (r57-13); its tops did not keep the strip's learn inputs' hold
   * - ``emt_way_s3`` worst setup
     - +34.7 ps
     - +28.6 ps
     - +36.9 ps (r57-13); its derivative top lost 14 ps of setup
   * - strip top worst setup
     - +28.1 ps
     - +16.9 ps
     - +28.2 ps (r57-9, on a way that failed the slew limit), +31.9 ps (r57-16, learn hold +0.7 ps)
   * - strip learn inputs
     - +28.1 ps
     - +20.5 ps
     - +30.1 ps with +10.7 ps of hold (r57-9, same way)
   * - flat setup: strip, quad, derivative
     - +24.9, +45.5, +27.0 ps
     - +17.1, +19.5, +31.1 ps
     - +33.3 (r57-16), +20.5 (r57-11), +32.4 ps (r57-8)
   * - flat hold at FF: strip, quad, derivative
     - +7.3, +9.3, +9.3 ps
     - +3.3, +8.2, +3.9 ps
     - +8.2, +8.1, +8.2 ps (r57-9, r57-11, r57-8)
   * - taps as built against balanced: strip, derivative
     - 2.4/0.7, 3.6/1.4 ps
     - 4.6/0.6, 5.4/1.3 ps
     - 2.3/1.0 (r57-9), 4.8/1.0 ps (r57-9's derivative)

Worst functional path and worst scan link
-----------------------------------------

``make worst-paths WORST_RUN=r59`` on the run's databases, for each build, functional mode, with
the flow's timer and extraction (ps). A scan link is a path into a scan flip-flop's ``SI`` pin
or from or to a scan port or a partition's scan pin.

.. list-table::
   :header-rows: 1
   :widths: 18 20 31 31

   * - Level
     - Check
     - Worst functional path
     - Worst scan link
   * - ``emt_way``
     - setup SS / hold FF
     - +56.4 / +16.6
     - +12.2 (to ``scan_out[6]``) / +13.7
   * - ``emt_way_s3``
     - setup SS / hold FF
     - +59.6 / +16.2
     - +31.5 (``scan_in[7]``) / +12.9
   * - ``emt_repair``
     - setup SS / hold FF
     - +94.3 / +8.1
     - +124.7 / +8.2
   * - strip top
     - setup SS / hold FF
     - +21.1 (``lrn_valid``) / +9.2
     - +39.5 (``u_way3/scan_out[6]``) / +12.4
   * - quad top
     - setup SS / hold FF
     - +31.3 (``lrn_valid``) / +18.0
     - +105.4 / +12.2
   * - derivative top
     - setup SS / hold FF
     - +33.4 (``lkp_valid`` to the input gate) / +15.5
     - +86.7 / +11.7
   * - flat strip
     - setup SS / hold FF
     - +17.1 (``lrn_cpl[9]``) / +3.3 (``res_ctx[6]``)
     - +69.3 / +8.2
   * - flat quad
     - setup SS / hold FF
     - +19.5 (``lrn_cpl[12]``) / +11.4
     - +97.8 / +8.2
   * - flat derivative
     - setup SS / hold FF
     - +31.1 (``lrn_cpl[13]``) / +3.9 (``res_valid``)
     - +89.3 / +8.2

The way's function keeps 44 ps at SS above its worst scan link, and the three-slot way's 28
ps. The sign-off reads the way's worst paths at +68.4 ps (function) and +16.7 ps (``scan_in[3]``).
The report's own extraction reads about 5 ps lower at SS in the way, and 27 to 43 ps lower at
the partitions' output ports, whose budgets count from a reference register that each timer
picks from its own clock arrivals.

What was not run
----------------

A new routed picture (the databases are release 1.9's). ``make model``, since the RTL is
release 1.9's, whose models were run on it.
