r29: whole sign-off of release 1.3
==================================

``make signoff FLOW_THREADS=8`` from a clean clone of commit 3acfb74, with an empty build
folder, took 23 min 47 s and exited 0. It synthesized and laid out every level anew in its
frozen outline, gave SIGNOFF PASS at every level, passed every own check and wrote the
sign-off record (``runs/signoff.csv``). Timing, power and IR rest on the SRAM's typical-only
view, so they are estimates.

::

    SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS setup func SS: WNS 12.6 ps, TNS 0.0 ps, 0 failing endpoints
    PASS hold func FF: WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS tap-spread: 3.4 ps, limit 20 ps, from u_repair at 178.8 ps to u_way1 at 182.2 ps
    workload power without the IR floor: way 15.9710 mW, block 71.7562 mW (targets 21.5 and 92.0 mW)
    POWER REPORT PASS

Power
-----

``make power-report`` in the same run, at TT on the final databases and the sign-off
workload (25,823 cycles), with 1.60 mW added to every SRAM for the IR floor (12.8 mW in a way,
51.2 mW in the block), which the workload figures below leave out:

.. list-table::
   :header-rows: 1

   * - Group
     - Way (mW)
     - Block (mW)
   * - primary SRAMs
     - 9.635 (2.391 to 2.446 each)
     - 38.54
   * - mirror SRAMs
     - 1.831 (0.439 to 0.499 each)
     - 7.32
   * - clock network
     - 1.181
     - 6.92, of which the top's own 1.750
   * - registers
     - 2.234
     - 12.27
   * - combinational
     - 1.090
     - 6.70
   * - total
     - 15.971
     - 71.756

The plan derived 16.2 mW a way and 72.9 mW for the block; the run gives 1.4% and 1.6% less.
Each SRAM's clock toggles in exactly its accessed cycles (within 0.001 of its enable's duty),
and the access fractions are release 1.2's to the cycle. The least-accessed SRAM,
``u_sram_m3``, draws 0.439 mW, so with the added 1.60 mW it is taken at 2.039 mW in the IR run.
The repair partition draws 1.489 mW and the top's own logic 6.383 mW. The power report's
self-test failed on all four of its faulty inputs.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - SLVT
   * - ``emt_way``
     - +34.5
     - +34.2 / +13.0
     - 1,235 (4.57%)
     - 0.0%
   * - ``emt_repair``
     - +160.2
     - +32.1 / +10.4
     - 1,389 (5.47%)
     - 0.4%
   * - ``emt_top``
     - +24.6
     - +30.3 / +12.2
     - 1,060 (3.40%)
     - 4.3%
   * - flat, both modes
     - +12.6
     - +29.6 / +5.7
     -
     -

The flat worst setup path runs from the repair partition's dropped-write event to the top's
``REPAIR_DROPPED`` counter, and the flat worst hold at FF is at the ``res_ctx`` outputs
(+5.7 ps, against +10.2 ps in release 1.2). Insertion is 441.0 to 479.6 ps at SS and 285.9
to 318.0 ps at FF over 17,089 flip-flops, skew 38.7 and 32.2 ps. The H-tree's taps spread by
3.4 ps at SS and 4.4 ps at FF in flat timing, 3.7 ps on the top's extracted wires and 1.3 ps
as balanced. In the way the SRAM clock pins lead the flip-flops' mean by 59.9 ps at SS and
42.4 ps at FF.

``make worst-paths WORST_RUN=r29`` on the same databases gives, for each SRAM, the worst
path into its gate's enable (setup +524.5 to +638.0 ps at SS, hold +97.9 to +148.8 ps at FF,
every one from the SRAM's own enable register) and out of it (setup +604.4 to +655.4 ps, hold
+127.5 to +139.6 ps), and over all SRAMs the worst path into one (setup +125.8 ps, hold +34.7
ps at the ``ce_in`` of ``u_sram_m2``).

Other figures
-------------

- IR drop: way 0.60% on VDD and 0.69% on VSS, repair partition 0.16% and 0.16%, top 1.33% and
  1.43%; through the top and a way 1.93% and 2.12%, under 3%.
- Size: 60,601 standard cells placed and 69,749 final (top 11,850 and 13,465, way 10,064 and
  11,491, repair partition 8,495 and 10,320), spares apart. Utilization at placement: way
  52.9%, repair partition 60.8%.
- Scan: 45 chains of 75 to 546 flip-flops shifted through the final netlists, and each of the
  32 SRAMs clocked at all 918 shift edges. The four-state run passed.
- Mutants: top 30 of 30, way 29 of 30, repair partition 29 of 30, with the survivors that the
  verification note explains. Coverage 100% of lines at every level.
- DRC: no marker beyond the stock blocks' in the windows that the sign-off samples (247 of
  the top's 1,232). A second draw of the top's windows (``--seed 2``) is in run r30's
  record.
