r28: the SRAM clock gates through layout
========================================

The RTL with a clock gate in front of every SRAM (commit 109c1e1) was taken through every
level in the build folder at ``FLOW_THREADS=8`` (the repair partition's first layout at 4),
on commits 109c1e1 to 3acfb74, with three whole ``make signoff`` runs. The timing figures
rest on the SRAM's typical-only view with a 10% derate, so they are estimates.

Tree stage of the way
---------------------

The first tree stage placed each gate 1.7 um from its SRAM's clock pin, as it does since, but
the tree builder put a buffer of its own behind each gate. The SRAM clock step then took that
buffer for the SRAM's leaf and moved its input up the tree, which left every SRAM clocked
past its gate::

    SRAM CLOCK u_sram_m0.u_macro: 47.3 ps late against the lead, gate clkbuf_0__03802_ to be fed from clknet_4_0_0_clk at 171.7 ps

The stage now removes the buffer behind each gate and stops where an SRAM's clock is driven
by anything but its gate. ``make worst-paths`` fails on such a way as well
(``make worst-paths-fault-ungated``, a way whose ``u_sram_p0`` clock is tied past its gate).

The gate, driving the SRAM's clock pin, adds 64 to 73 ps at SS. With the feed buffer's delay
taken as 30 ps the SRAMs led the flip-flops by 28.5 ps at the tree stage, with 50 ps by 51.4
ps. On the frozen outline the choice gave one feed buffer all eight gates, across the row,
and the lead fell to 28.0 ps at the final stage. The stage now measures each feed's SRAMs once
the feeds stand, and moves a feed's input up the tree while their mean lead misses 50 ps by
more than 8 ps:

.. list-table::
   :header-rows: 1

   * - Way, final stage
     - SRAM lead SS / FF (ps)
     - Hold buffers
     - Setup SS (ps)
   * - release 1.2 (run r26)
     - 31.9 / 24.0
     - 1,300 (4.81%)
     - +43.1
   * - gates, one feed across the row
     - 28.0 / 24.3
     - 1,436 (5.22%)
     - +33.2 (sign-off)
   * - gates, feeds moved once measured
     - 59.9 / 42.4
     - 1,235 (4.51%)
     - +34.9

Whole runs
----------

- First run: the top's tree stage stopped in the scan restitch, whose walk of the clock tree
  reached 2,589 of 2,655 scan flip-flops. The tree builder had put a ``CKINVDCx16`` and an
  ``INVx11`` pair behind the lookup gate, and the walk took only ``BUF``, ``INV`` and ``ICG``
  cells. It takes clock inverters too since commit 8d55ea1, and names the flip-flops that it
  misses.
- Second run: the way's goal on its frozen area failed, 25,160 um2 against at most 25,152. The
  floorplan derived the width from the cell area, and the eight gates made it one site wider
  (166.698 um). Both partitions now take their frozen outlines (166.644 x 150.93 um and
  46.008 x 68.85 um). The top's DRC sample also found 36 markers of M4.S.2 (line ends closer
  than 40 nm) at the slot 3 pin channel of all four ways, where a router via over the SRAM's
  pin stands 28 nm from the wire that leaves the pin. The SRAM has no layout in the GDS, so
  nothing fills that gap. The way's own sample of 55 windows did not reach them.
- Third run, on the frozen outlines: SIGNOFF PASS at every level. The way drew 28.797 mW with
  the IR floor (15.997 mW without it), the repair partition 1.489 mW and the block 123.09 mW
  (71.89 mW). Flat timing passed (setup +16.6 ps at SS, hold +0.8 ps at FF on ``res_ctx``,
  which the top's own sign-off gives as +12.1 ps), and every own check but the power
  report's floor case, which failed for the wrong reason (the changed floor figure broke the
  sums first). The case now raises the floor instead. No M4.S.2 marker was in the sample.

Not settled here: whether M4.S.2 markers of the second run's kind stand outside the windows
that the sign-off samples in the final layout (see run r29).
