r54: release 1.9's RTL laid out on every level, layout by layout
=================================================================

Run r54 is the development of release 1.9 in a working build folder at ``FLOW_THREADS=8``,
after the plan's section "Release 1.9: area recovery". Every level was synthesized from the
new RTL and laid out on the floorplans of releases 1.7 (strip), 1.5 (quad) and 1.8
(derivative). Layout rounds are named r54-1 to r54-9. Sign-off figures come from ``signoff run
signoff/LEVEL.toml --only slack`` (and ``electrical`` where named) on each layout. Figures are
estimates, since they rest on the SRAM's typical-only view.

Partitions
----------

The partitions were laid out once, in round r54-1, and kept: the later rounds changed only
the tops' settings and the back-end scripts in ways that give the partitions the same
databases byte for byte. The way's draw on the first RTL change (commit 92f01ec) left the
reset value of ``scrub_c5`` as a survivor and proved the reset values of ``write_slots_c4`` and
``bucket_c8`` without effect, so the reset came out of the whole block of the way pipeline's
registers of cycles 4 to 8 before the layouts were kept (commit 58b6ddf).

.. list-table:: Partitions at sign-off against release 1.8 (run r52)
   :header-rows: 1

   * - Level
     - Synthesized cells (flow's count)
     - Setup at SS
     - Hold at FF
   * - ``emt_way``
     - 9,198 (9,243)
     - +16.7 ps (+43.9), ``scan_in[3]`` to the write word's first scan flop
     - +13.4 ps (+10.2)
   * - ``emt_way_s3``
     - 7,417 (7,431)
     - +28.6 ps (+34.7), ``scan_in[7]`` to the write word's first scan flop
     - +12.4 ps (+8.4)
   * - ``emt_repair``
     - 7,934 (8,217)
     - +102.7 ps (+100.0)
     - +7.8 ps (+9.2)

The ways' worst setup is now a scan input in functional mode. The scan input's budget is
640 ps from the mean clock arrival with a 20 ps minimum, so a hold cell and a hold-sized
input buffer (about 80 ps) stand between the pin and the chain's first flop. That flop is
the write word register's, behind its clock gate, and its clock arrives about 40 ps before
the way's mean, where release 1.8's first flops were closer to the mean. The aim of no more
than 5 ps below release 1.8 is missed at both ways. No layout attempt was aimed at it.

Tops
----

.. list-table:: The tops' layout rounds (sign-off at SS and FF)
   :header-rows: 1
   :widths: 10 44 16 16 14

   * - Round
     - Change
     - Strip
     - Quad
     - Derivative
   * - r54-1
     - first layout; quad with the strip's learn rule and hold buffer recovery
     - -5.1 / +12.3
     - +28.5 / +11.9
     - +24.7 / +12.3
   * - r54-2
     - setup repaired once more on extracted wires after the recovery (all tops)
     - +7.0 / +12.3
     -
     -
   * - r54-3
     - strip's tree balanced on r54-2's surroundings
     - +6.8 / +12.1
     -
     -
   * - r54-4
     - hold buffer recovery again after the last hold repair
     - +16.9 / +10.3
     -
     -
   * - r54-5
     - learn nets timed at 1.16 times the flow's wire delay in place of 1.40
     - +16.4 / +12.1
     - +22.5 / +11.9
     - +27.8 / +11.6
   * - r54-6
     - r54-5's change taken back; derivative's tree on r54-1's surroundings
     - +16.9 / +10.3
     - +28.5 / +11.9
     - +37.4 / +11.6
   * - r54-7
     - strip's and derivative's trees on r54-6's surroundings
     - +24.5 / +2.9
     - 
     - +12.5 / +2.8
   * - r54-8
     - r54-6 built again from the same settings
     - as r54-6
     -
     - as r54-6
   * - r54-9
     - quad's slew repaired on extracted wires with a 20% margin
     -
     - +28.5 / +11.9
     -

Kept: the strip and the derivative of r54-6 and the quad of r54-9. Run r55 rebuilt every level
from a clean checkout byte for byte as these.

First layout of the strip. The sign-off failed at -5.1 ps, ``lrn_valid`` to
``u_learn_port.credits[1]``, with three endpoints under zero. The flow had left the learn inputs
at -20.1 ps on its own estimates. The strip's placement left the learn port's credit logic more
spread (the receiver drove 6.5 fF against 2.8 fF in release 1.8), and the tree builder gave the
top's logic a tree 28.6 ps later than the delay line aimed at (486.5 ps against 457.9 ps, with
no delay buffer), so the learn port's flops sat 8 ps before the mean arrival that the port
budgets count from. Repairing setup on the extracted wires after the hold buffer recovery, as
release 1.8's derivative does, brought the strip to +7.0 ps.

Hold padding after the recovery (r54-3). With that repair, the learn inputs still kept up to
four HB1 cells with 32 to 36 ps of hold at FF and 7 to 15 ps of setup. The hold repair that
follows the setup repair pads hold checks that pass narrowly ("163 endpoints meet hold too
narrowly for coupling and variation") and had put 65 hold buffers back on the learn inputs.
Running the recovery again after it (r54-4) gave +20.5 ps at the learn inputs, and the strip's
worst setup became a scan output in functional mode, ``u_way3/scan_out[5]`` to ``scan_out[29]``,
at +16.9 ps (+58.2 ps in release 1.8). The new way drives its ``scan_out`` pins from BUFx2
port buffers where release 1.8's way had BUFx6f, and the top's wire crosses the strip from W3
to the west edge.

Learn nets at their own correction (r54-5). The extraction comparisons of this release give
the learn nets, a track from any neighbour, 1.16 times the flow's wire delay on the strip and
1.10 and 1.11 on the quad and the derivative, against the 1.40 that the flow applies to every
long straight run. Timed at 1.16, the flow saw more setup on the learn inputs, so the recovery
took out fewer hold buffers (43 and 52 against 58 and 65 on the strip, none on the quad), and the
sign-off's learn inputs lost 4 to 6 ps on the strip and the quad. The change was taken back.

Trees on their own surroundings (r54-7). Balanced on the surroundings of r54-6, the strip's taps
came to 2.4 ps as built against 0.1 ps as balanced and the derivative's to 3.0 against 0.9 ps.
The changed trees moved the tree builder's top trees, and the second hold buffer recovery on
those layouts left the learn inputs at +2.9 ps (strip) and +2.8 ps (derivative) of hold at FF at
the sign-off, where the flow read 3.6 ps after the re-routes. The derivative's setup fell to
+12.5 ps at its lookup input gate. Flat hold ran 5 ps under the top's sign-off in release 1.8's
strip, so with 2.9 ps at the top it would have been near zero, and r54-6's trees were kept. Flat
timing was not run on r54-7.

Quad's slew (r54-9). The whole sign-off of the quad on r54-6 failed the slew limit at one pin,
``load_slew3650/A`` at 323.3 ps against 320 ps, at the end of a 115 um wire driven by an INVx1.
The flow's extraction gives the quad's long straight runs 1.17 +- 0.22 times less wire delay than
the sign-off's, and its slew repair had no margin. With a 20% margin on the extracted wires the
repair inserted 25 buffers, and the worst slew is 311.6 ps. Setup and hold did not move.

Extraction comparison
---------------------

``make parasitics-compare`` (sign-off over flow at SS, 200 longest signal nets). The strip's
first layout was not kept, so its comparison is on r54-4.

.. list-table::
   :header-rows: 1

   * - Top
     - Layout
     - Wire delay, 200 longest nets
     - Learn nets (167), difference
     - H-tree nets, difference
   * - strip
     - r54-4
     - 1.237 +- 0.252
     - +4.38 +- 3.79 ps (flow 26.84 ps)
     - +1.30 +- 2.61 ps
   * - quad
     - r54-1
     - 1.173 +- 0.222
     - +3.00 +- 4.06 ps (flow 30.11 ps)
     - +0.36 +- 0.55 ps
   * - derivative
     - r54-1
     - 1.188 +- 0.246
     - +2.38 +- 2.84 ps (flow 21.90 ps)
     - +0.97 +- 1.68 ps

The offset stays at every top, so the long-run correction stays at all three.

Taps
----

.. list-table:: Taps at SS as balanced and as built
   :header-rows: 1

   * - Top
     - Surroundings from
     - Spread as balanced
     - Spread as built
   * - strip, r54-2
     - release 1.7's r48-4
     - 1.0 ps
     - 4.1 ps
   * - strip, r54-6 (kept)
     - r54-2
     - 0.6 ps
     - 4.6 ps (W3 4.0 ps late)
   * - strip, r54-7
     - r54-6
     - 0.1 ps
     - 2.4 ps
   * - quad, r54-1 and r54-9 (kept)
     - r54-1
     - 1.4 ps
     - 1.5 ps
   * - derivative, r54-1
     - release 1.8's r51-2
     - 0.9 ps
     - 3.8 ps
   * - derivative, r54-6 (kept)
     - r54-1
     - 1.3 ps
     - 5.4 ps (W3 3.3 ps late)
   * - derivative, r54-7
     - r54-6
     - 0.9 ps
     - 3.0 ps

The quad's tree came out the same on its own surroundings as on none, since its branches
balance within the fold's steps. W3's branch in the strip and the derivative picks up 2 ps from
its surroundings in one shape and 6 ps in the other, as release 1.8 found, so a balancing on one
layout's surroundings places W3 right only in the shape that it was measured in. The aims
(within 2 ps for the strip, no wider than 3.6 ps for the derivative) were met only by r54-7's
trees, whose layouts lost the learn inputs' hold, and are missed by the kept layouts.

What was not run
----------------

The extraction comparison on the strip's first layout, whose database was not kept. A layout
aimed at the ways' scan input paths or the strip's scan output path.
