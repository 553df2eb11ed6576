r01: first synthesis
====================

The first synthesis of every level, with LVT first, registers kept under their names and
polarity, and clock gates kept, at 943 ps (``make synth-emt_way synth-emt_repair synth-emt_top``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Plan estimate
   * - ``emt_way``
     - 8,879
     - 2,765
     - 20,000
   * - ``emt_repair``
     - 8,017
     - 3,272
     - 20,000
   * - ``emt_top``
     - 8,173
     - 2,730
     - 12,000

Every level came out well under its estimate. With placement buffers the placed total is
61,661 cells and 32 SRAMs (4 x 10,379 + 8,417 + 11,728), against the plan's 112,000. ``SLOTS``
already stands at 4, the largest value that the requirements accept, so we keep it, and we
do not add logic to reach a size. The estimate of 0.10 um2 per cell was close (the way's cells
take 1,745 um2 after placement), so the outlines that the plan derived still hold.

Two decisions came from this run:

- The repair partition holds 3,272 flip-flops. Four chains would be 818 long, over the limit
  of 600, so the partition has six chains (``REPAIR_SCAN_CHAINS``), and the top's own scan
  bits moved from 36 to 44 up to 38 to 44.
- The top's four hashes were first written as the serial CRC loop. Synthesis built that as a
  chain of about 40 XOR gates, which missed 943 ps by 560 ps at SS. Each bucket bit is now the
  parity of the key and seed bits that a constant mask selects, with the masks computed from
  the same CRC function at elaboration. The unit then met the clock with 248 ps to spare
  (synthesis estimate).
