r62: the whole sign-off of release 1.11, which wrote the record
===============================================================

Run r62 is ``make signoff FLOW_THREADS=8`` from a clean clone of commit 8b82d4d with an empty
build folder, 80 min 24 s, exit 0. It built the strip, the quad and the three-slot derivative
from release 1.11's RTL, with the mended APB handshake (design review, row K1) and the setup
ECO on each top's final database, ran the sign-off command on all six levels with
``--record``, and then the project's own checks. Figures rest on the SRAM's typical-only view
and are estimates.

.. code-block:: text

   SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_way_s3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS emt_top_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS emt_top_s3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on each build: flat timing, insertion and skew, the tap report, the
top's floorplan and channels, the targets at placement and on the routed databases, the spare
cells, the scan shift through the final netlists, the power report and the stacked IR drop,
the hand-off sets, the four-state run at both sizes, and once the fault cases of the power
report and the stacked drop, the queue's unit test with its fault cases, the port stream
comparison with its self-test and the unit proofs with their fault cases.

The partitions' databases, DEF, GDS, netlists, SPEF and views are byte for byte release 1.9's
(run r56's hand-off checksums), and their figures in ``runs/signoff.csv`` are unchanged. The
three tops' final DEF files are byte for byte the working build's of run r61-3. The run took 22
minutes longer than run r59, mostly in the bench's ``reset_core`` run, which now simulates
about 97,000 core cycles, about 5.5 times as many as before, on the RTL, on every netlist and
under the mutants.

Tops against release 1.9
------------------------

Release 1.9's figures are run r55's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Strip r62 (r55)
     - Quad r62 (r55)
     - Derivative r62 (r55)
   * - top's sign-off: setup SS
     - +3.5 (+16.9) ps
     - +32.6 (+28.5) ps
     - +29.7 (+37.4) ps
   * - top's sign-off: hold FF
     - +11.4 (+10.3) ps
     - +11.3 (+11.9) ps
     - +4.1 (+11.6) ps
   * - flat setup SS, functional mode
     - +4.5 (+17.1) ps
     - +48.7 (+19.5) ps
     - +26.3 (+31.1) ps
   * - flat hold FF, both modes
     - +8.2 (+3.3) ps
     - +8.2 (+8.2) ps
     - +8.2 (+3.9) ps
   * - tap spread, flat, SS and FF
     - 3.1 and 4.6 (4.4 and 5.0) ps
     - 1.9 and 1.3 (1.4 and 1.0) ps
     - 2.7 and 2.1 (5.2 and 4.0) ps
   * - taps as built and as balanced
     - 3.4 and 0.9 (4.6 and 0.6) ps
     - 1.8 and 1.4 (1.5 and 1.4) ps
     - 2.9 and 1.4 (5.4 and 1.3) ps
   * - insertion at SS
     - 430.3 to 474.0 (430.7 to 473.7) ps
     - 407.0 to 465.6 (407.4 to 462.8) ps
     - 410.3 to 458.9 (409.0 to 453.8) ps
   * - skew at SS
     - 43.7 (43.0) ps
     - 58.6 (55.4) ps
     - 48.6 (44.8) ps
   * - top cells placed and final
     - 11,844 and 13,716 (11,786 and 13,780)
     - 10,641 and 11,773 (10,616 and 12,337)
     - 11,637 and 13,371 (11,651 and 13,491)
   * - SLVT share and hold buffers, top
     - 4.7% and 4.25% (4.4% and 4.65%)
     - 6.2% and 2.96% (4.9% and 5.43%)
     - 5.5% and 3.77% (5.0% and 3.82%)
   * - workload power at TT, block
     - 81.94 (82.11) mW
     - 80.87 (81.04) mW
     - 66.78 (66.65) mW
   * - IR drop stacked through a way, VDD and VSS
     - 1.85% and 1.92% (the same)
     - 1.92% and 1.93% (the same)
     - 1.52% and 1.69% (the same)

The strip's worst setup at its top's sign-off is the learn input ``lrn_valid`` into the credit
registers, whose receiver the setup ECO gave its SLVT twin (run r61). The derivative's worst
hold at FF is a scan link in functional mode, ``scan_in[44]`` into the APB reset
synchronizer's first stage. The bench figures are unchanged: 7 lookups in 8 cycles, a latency
of 13 cycles and a fill of 3,461 entries at four slots and 2,322 at three. The draws catch 30 of
30 mutants and 18 of 20 in control logic at each top (survivors 97 and 109, 94 and 108 at three
slots, as in release 1.9), and coverage is 100% of lines and 99.6% of branches at each top.

Hand-off sets of the tops
-------------------------

``build/handoff/LEVEL/SHA256SUMS``, first 16 digits. The partitions' sets are run r56's.

::

    emt_top
      81c76645421e7553  clock_insertion.txt
      308a47ea1cbe5b91  emt_top.func.sdc
      529e2c92b960cf5b  emt_top.gds
      8394870fc2a82fd1  emt_top.lef
      4d4b27e54656c59b  emt_top.shift.sdc
      d1e7c583451b07a3  emt_top.spef
      dca4b9c285553eec  emt_top.v
      5eb2cf8cf05d9d6b  emt_top_FF.lib
      fe2ca49d7e75e1b6  emt_top_SS.lib
      b7f73ea54d4a128e  emt_top_TT.lib
      8f07dd60757589d0  flat_timing.txt
      eb503b6a56e53917  htree_taps.txt

    emt_top_quad
      c725f132eb95be8b  clock_insertion.txt
      308a47ea1cbe5b91  emt_top_quad.func.sdc
      f67d524b387e5711  emt_top_quad.gds
      abad6906a7679aab  emt_top_quad.lef
      4d4b27e54656c59b  emt_top_quad.shift.sdc
      a1775d4fc545cc94  emt_top_quad.spef
      e4bfffbdbed622b5  emt_top_quad.v
      dc647d4b216fe169  emt_top_quad_FF.lib
      08ef0820215a6d03  emt_top_quad_SS.lib
      9556b58af0524105  emt_top_quad_TT.lib
      30065aaf1bad7c91  flat_timing.txt
      86a7731ea92006db  htree_taps.txt

    emt_top_s3
      94fa419a780525f2  clock_insertion.txt
      308a47ea1cbe5b91  emt_top_s3.func.sdc
      aaefea82b8524d4e  emt_top_s3.gds
      fb24c1c3e1df7104  emt_top_s3.lef
      4d4b27e54656c59b  emt_top_s3.shift.sdc
      7e2f8eae590adfb3  emt_top_s3.spef
      4258559eb8e2b729  emt_top_s3.v
      68515f66c6cb347f  emt_top_s3_FF.lib
      f56a9f7ff687a7d1  emt_top_s3_SS.lib
      6bdee64f17333cb4  emt_top_s3_TT.lib
      8951e0473578b4a2  flat_timing.txt
      44d50679d7ee23a7  htree_taps.txt

Not run
-------

``make worst-paths`` was not run on these databases. The quad's learn outputs keep their
default-width wires (design review, row L1), as in release 1.9.
