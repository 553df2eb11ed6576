r57: release 1.10's layouts, round by round
============================================

Run r57 is the development of release 1.10 in a working build folder at ``FLOW_THREADS=8``,
after the plan's section "Release 1.10: margins taken back at their causes". The RTL is
release 1.9's byte for byte. Rounds are named r57-1 to r57-16. No layout of this run was
taken into release 1.10, and the last section says why. Sign-off figures come from
``signoff run signoff/LEVEL.toml --only slack`` on each layout, flat timing and the tap report
from ``make flat-timing`` and ``make htree-report`` on the final databases. Cell counts in this
record are our own count of the final DEF's standard cells without fillers, decaps and taps,
which reads 224 to 260 more than the sign-off's count (release 1.9's layouts counted the same
way give 12,121 for the way, 14,040, 12,597 and 13,751 for the tops). Figures rest on the SRAM's
typical-only view and are estimates.

Round r57-1 was not judged: the tops' stages started while their settings were being written,
so its stages read two versions of them. Round r57-2 built everything again from one version.

Partitions
----------

The ways were laid out in r57-2, r57-3, r57-12 and r57-13. The repair partition did not change
(its database is release 1.9's byte for byte).

.. list-table:: Ways at sign-off (setup at SS, hold at FF)
   :header-rows: 1

   * - Round
     - Change
     - ``emt_way``
     - ``emt_way_s3``
   * - release 1.9 (r55)
     -
     - +16.7 / +13.4 ps
     - +28.6 / +12.4 ps
   * - r57-2
     - scan_in minimum 25 ps, hold buffer recovery on ``scan_in*``
     - +24.8 / +12.7 ps
     - +28.6 / +12.4 ps
   * - r57-3
     - the recovery's floor rule, faster cells for hold-sized port buffers
     - +39.7 / +12.7 ps
     - +38.7 / +12.4 ps
   * - r57-12
     - slew repaired on extracted wires with a 20% margin
     - -18.6 / +12.7 ps, 16 pins over the slew limit
     - +38.7 / +12.4 ps
   * - r57-13
     - slew repaired on the global routes with a 20% margin instead; the floor rule bounds a
       buffer's cost by its late delay at SS (design review, row B1)
     - +38.6 / +13.2 ps
     - +36.9 / +12.7 ps

In r57-2 the recovery found 15 hold buffers behind the way's scan inputs and took none out: it
stops where a path's setup slack reaches its hold slack less the buffer's delay, and the scan
inputs kept about 25 ps of setup against 12 to 20 ps of hold. The three-slot way's scan inputs
had no buffer named as a hold buffer at all, since hold repair had given their port buffers
the HB2xp67 cell. With the floor rule the way lost 5 hold buffers and 3 more took faster cells,
and the three-slot way's 4 port buffers took faster cells. The worst setup of both ways is
still a scan input, ``scan_in[5]`` and ``scan_in[3]`` into the write word's first flop, and the
worst functional path keeps +59.5 and +68.0 ps. Hold at the scan inputs is 11 to 15 ps at FF.

The whole sign-off of r57-11's databases (run r58) stopped at the way's electrical check: one
pin over the slew limit, ``_11278_/A`` at 324.6 ps against 320 ps, at the end of a 32 fF net from
``u_pipeline.bucket_c8[2]`` in the SRAM row to a NOR2 in the response band. The development
rounds had run the sign-off's slack check alone. Repaired on the extracted wires with a 20%
margin, as the quad's top does, the 8 new buffers in the pin channels left 16 pins over the
limit, up to 510.8 ps, and a setup miss of 18.6 ps (r57-12). Repaired on the global routes with
the same margin (r57-13), the way passes its slack and electrical checks at +38.6 ps, 0.3 ps
under the aim, with 12,088 cells by our count against release 1.9's 12,121.

Tops
----

.. list-table:: The tops' rounds: setup at SS / hold at FF at the top's sign-off; flat setup
   / flat hold at FF
   :header-rows: 1
   :widths: 8 32 20 20 20

   * - Round
     - Change
     - Strip
     - Quad
     - Derivative
   * - release 1.9
     -
     - +16.9 / +10.3; +17.1 / +3.3
     - +28.5 / +11.9; +19.5 / +8.2
     - +37.4 / +11.6; +31.1 / +3.9
   * - r57-2
     - new ways; last setup repair at 20 ps at every top; the result ports' minimum output
       delay raised for hold repair
     - +11.0 / +9.6; +16.1 / +0.9
     - +27.9 / +11.6; +16.0 / +8.2
     - +29.5 / +12.3; +37.3 / +7.0
   * - r57-3
     - the result ports' hold need with the right sign (35 ps); learn outputs at twice the
       width; the strip's scan chain rule; the quad and the derivative back to a 10 ps margin
     - stopped (script fault)
     - +24.2 / +11.2; -2.0 / +6.8
     - +35.4 / +12.4; +28.7 / +8.2
   * - r57-4
     - the learn outputs' width taken back; the scan chain rule on 532 nets; the quad at 20 ps
     - +29.7 / -2.8; +21.7 / +6.1
     - +26.3 / +11.3; +20.3 / +4.3
     - +27.1 / +12.5; +28.2 / +8.2
   * - r57-5
     - the top logic's tree takes the long-run correction
     - +27.7 / -2.5; +12.2 / +6.5
     - as r57-4
     - +24.4 / +12.5; +24.6 / +8.2
   * - r57-6
     - recovery guard 14 ps (strip), 8 ps (quad); floor rule (derivative)
     - +24.1 / -3.6; +11.5 / +5.3
     - as r57-4
     - +23.5 / +12.4; +24.5 / +8.2
   * - r57-7
     - the scan chain rule east of W1 only (139 nets); guards back to 6 ps; the quad's
       ``lrn_valid`` hold need 4 ps; the derivative without the tree's correction
     - +26.6 / +12.4; +24.1 / +8.2
     - +25.6 / +11.3; +20.2 / +6.4
     - +28.1 / +12.5; +29.0 / +8.2
   * - r57-8
     - the derivative at 20 ps; the quad's ``lrn_cmd*`` need 3 ps
     - as r57-7
     - +24.9 / +11.3; +20.2 / +6.4
     - +30.5 / +12.5; +32.4 / +8.2
   * - r57-9
     - the strip's and the derivative's trees balanced on r57-7's and r57-8's surroundings
     - +28.2 / +10.7; +27.9 / +8.2
     - as r57-7
     - +32.0 / +12.2; +22.1 / +8.2
   * - r57-10
     - the quad's ``lrn_cmd*`` need 14 ps; the derivative as r57-8
     - as r57-9
     - +22.1 / +11.3; +19.9 / +8.1
     - as r57-8
   * - r57-11
     - the quad's ``lrn_cmd*`` need 9 ps
     - as r57-9
     - +25.0 / +11.3; +20.5 / +8.1
     - as r57-8

The best layouts on the ways of r57-3 were the strip of r57-9, the quad of r57-11 and the
derivative of r57-8, and run r58 started from them. Their way failed the slew limit (see
Partitions), and every round from r57-12 on is on the ways with that repaired.

.. list-table:: The tops on the ways of r57-13 (electrical checked as well)
   :header-rows: 1
   :widths: 8 32 20 20 20

   * - Round
     - Change
     - Strip
     - Quad
     - Derivative
   * - r57-13
     - the ways of r57-13; the scan chain rule twice the spacing alone (design review, row
       B2); the strip's slew repaired on extracted wires with a 20% margin
     - +29.4 / -2.2 (fails); not run
     - +25.0 / +11.7; +16.2 / +8.2
     - +23.3 / +10.4; +30.7 / +5.4
   * - r57-14
     - hold repaired once more on the final routes at every top
     - +11.8 / -2.2 (fails)
     - as r57-13
     - +10.2 / +11.6; +14.6 / +8.2
   * - r57-15
     - the strip alone, 17 layouts (below)
     - best passing: +30.5 / +0.8
     -
     -
   * - r57-16
     - the trees' long runs corrected on their early delay as well (1.24), strip and quad
     - +31.9 / +0.7; +33.3 / +4.7
     - +25.0 / +11.7; +16.2 / +8.2
     - as r57-13

.. list-table:: The strip's layouts of r57-15 on the ways of r57-13 (setup at SS and hold at FF
   of the learn inputs at the top's sign-off, ps)
   :header-rows: 1
   :widths: 60 20 20

   * - Change against r57-13
     - Learn setup
     - Learn hold
   * - no slew repair on extracted wires
     - +30.7
     - -2.2
   * - scan chain rule twice the width and spacing again
     - +16.2
     - +4.6
   * - both
     - +18.9
     - +4.4
   * - the tree's long-run correction off
     - +39.6
     - -6.6
   * - ``lrn_valid`` hold need 6 ps
     - +26.2
     - -3.9
   * - both
     - +30.3
     - -8.2
   * - the tree's early delay corrected by 1.40
     - +22.8
     - -4.0
   * - the tree's early delay corrected by 1.24
     - +30.5
     - +0.8
   * - the tree balanced on r57-13's surroundings
     - +32.5 (worst setup +16.5)
     - -1.1
   * - the same, last setup repair at 10 ps
     - +29.8
     - -1.6
   * - the same, the tree's long-run correction off
     - +35.3
     - -1.9
   * - the same, ``lrn_valid`` hold need 6 ps
     - +32.5
     - -1.9
   * - the same, no hold buffer recovery on ``lrn_valid``
     - +32.5
     - -1.1
   * - the same, hold cells put in along ``lrn_valid``'s paths on the final routes
     - worst setup -45.6
     - -2.0
   * - early delay corrected by 1.24 and ``lrn_valid`` need 4 ps
     - +31.9
     - -2.0
   * - early delay corrected by 1.24 and last setup repair at 10 ps
     - +29.7
     - -1.5
   * - early delay corrected by 1.40 and ``lrn_valid`` need 4 ps
     - +28.1
     - -1.9

On every layout of the new ways the strip's ``lrn_valid`` into the credit registers came
out short of hold at FF, with 37 to 51 ps of setup on the same paths. The flow's hold repair
stops at ``u_learn_port.credits[2]`` ("unable to repair all hold checks within margin"): it pads
at the endpoint, where the credit registers' other paths have no setup to spare on the flow's
estimates, and the final routes of the nets that the repairs changed took 2 to 12 ps more.
The sign-off clocked the learn port 19 ps later at FF than the flow did, 12 ps of it on one run
of the top logic's tree in the W0 to W1 channel. Correcting the tree's long runs brought the
flow's reading within 2 to 5 ps of the sign-off's, and with the early delay corrected too the
strip passed, at +0.8 and +0.7 ps.

Result ports (r57-2, r57-3). Raising the result ports' minimum output delay eased their hold
instead of asking for more: a positive minimum output delay is time that the receiver's path
adds. The strip's flat hold fell to +0.9 ps at ``res_hit``. With the minimum lowered by 35 ps
for the hold repairs after routing (the flow then reads ``res_hit`` at -2.8 ps and pads it),
flat hold at the result ports is 8 ps or more at every top, and the flat worst hold of the strip
and the derivative is now inside the repair partition (+8.2 ps).

Learn outputs (r57-3). Twice the width on the completion outputs took the quad's flat setup to
-2.0 ps at ``lrn_cpl[5]``. The router draws a straight run from a pin as one tapered segment, as
release 1.5's quad found, so the rule added no width where the run starts and changed the
routes of the rest. It was taken back. The quad's slowest completion output of release 1.9,
``lrn_cpl[12]``, had run 94 um on M2 with a 310 ps slew at its pin. Flat timing counts these
outputs from the whole block's mean clock arrival, about 74 ps before the top's own at SS, and
the learn port's registers stand at the far end of the top's tree, so the quad's flat setup
stays near +20 ps at its completion outputs where the top's own sign-off reads +90 ps or more.

Scan chain wires (r57-3 to r57-7). The strip's worst setup in r57-2 was ``u_way3/scan_out[2]``
to ``scan_out[26]`` at +11.0 ps: two runs across W2 and W1 took 123 and 125 ps at SS behind
BUFx12f repeaters, and the way's BUFx2 port buffer drove only 3.9 fF. With twice the width and
spacing on every chain net (532 nets) the worst scan output came to +61.1 ps, but the learn
inputs lost their hold: -2.8 ps at FF at ``lrn_valid`` to ``u_learn_port.credits[2]``, with 42.7 to
48.0 ps of setup on every learn input. The sign-off clocked the learn port 19 ps later at FF than
the flow did, 12 ps of it on one 54 ps run of the top logic's tree in the W0 to W1 channel
(``clkbuf_2_0__f_clock_top``, 41.9 ps in the flow). Timing that tree's long runs with the
long-run correction (r57-5) brought the flow's reading to -4.2 ps against the sign-off's -2.5
ps, but the flow could not pad it, and a larger recovery guard (r57-6) changed nothing, since the
path had no hold buffer left. With the rule kept off every net that has a pin west of W1
(r57-7), the learn inputs kept +16.3 ps of hold at FF and +26.6 ps of setup, and the worst
scan output is +34.7 ps. The router drew the rule's width on none of the ruled nets: every M4
to M7 segment of the 140 nets is a tapered segment at the default width (design review, row
B2), so the rule acted through the global route's reservation alone. From r57-13 the rule is
twice the spacing alone.

The derivative. Its learn input ``lrn_valid`` to ``u_learn_port.credits`` sets its worst setup in
every round (+23.5 to +35.4 ps against +37.4 ps in release 1.9), where a hold cell at the end of
the credit logic took 20 ps (r57-6). The tree's long-run correction cost it 2.7 ps (r57-5) and
the floor rule nothing (r57-6), so both stay off in the derivative. The last setup repair at 20
ps gave +30.5 ps at the top and +32.4 ps flat (r57-8).

The quad. Flat timing read its learn inputs 11 to 14 ps under its own sign-off at FF, so its
flat hold of release 1.9 (+8.2 ps) fell to +4.3 ps at ``lrn_valid`` once its learn port moved.
A 4 ps hold need on ``lrn_valid`` moved the flat worst to ``lrn_cmd[94]`` at +6.4 ps. A need of 3
ps on the commands changed nothing, since their hold at the top already kept 19.9 ps, 14 ps gave
+8.1 ps flat but cost 3.5 ps of setup at the commands, and 9 ps gave +8.1 ps flat with +25.0 ps
at the top.

Taps
----

.. list-table:: Taps at SS, spread as balanced and as built (ps)
   :header-rows: 1

   * - Top
     - Surroundings from
     - As balanced
     - As built
   * - strip, r57-7
     - release 1.9's r54-2
     - 1.4
     - 5.3
   * - strip, r57-9 (kept)
     - r57-7
     - 1.0
     - 2.3
   * - quad, r57-7 to r57-11 (kept)
     - release 1.9's r54-1
     - 1.4
     - 1.4
   * - derivative, r57-8 (kept)
     - release 1.9's r54-1
     - 1.3
     - 5.1
   * - derivative, r57-9
     - r57-8
     - 1.0
     - 4.8

The strip's W3 branch picked up 4.5 ps from its surroundings in r57-7 against 2.1 ps in
release 1.9's r54-2, and balanced on r57-7's surroundings the strip meets its aim (1.3 ps
from the balanced tree). The derivative balanced on its own surroundings came to 4.8 ps, still
over its 3.6 ps aim, and that layout lost 10 ps of flat setup (+22.1 ps) and took 203 cells
more than r57-8, so r57-8's tree on release 1.9's surroundings was kept.

Cells
-----

Our own count: r57-9's strip 13,821 (release 1.9 14,040), r57-11's quad 12,073 (12,597), r57-8's
derivative 13,792 (13,751); r57-16's strip 14,207, quad 12,058 and derivative 13,831; r57-13's
way 12,088 (12,121) and three-slot way 10,071 (10,100).

Why no layout was taken
-----------------------

The release takes, for each build, a layout that passes every limit and gives up no more than
2 ps or 1% on any figure of release 1.9 that the plan's table of losses lists. The strip and the
quad share the way, so they move together.

- On the ways of r57-3 the strip of r57-9 met every aim of the strip (setup +28.2 ps, learn inputs
  +30.1 ps and +10.7 ps of hold, flat +27.9 and +8.2 ps, taps 2.3 ps as built against 1.0 as
  balanced) and the quad of r57-11 gained on every listed figure, but their way fails the slew
  limit at the sign-off (run r58).
- On the ways of r57-13, which pass, no strip layout kept the learn inputs' hold: 17 layouts
  failed it or kept under 5 ps, and the one of r57-16 that passes with +0.7 ps has 1.2% more
  cells than release 1.9's. The quad's flat setup fell to +16.2 ps against +19.5 ps.
- The derivative alone (its way is its own, though it shares the way's constraints and
  settings) kept its listed figures on r57-13 and r57-16, but its top's worst setup fell to +23.3
  ps against +37.4 ps, 9 ps under the aim, at ``u_repair/cfg_seed[50]``. On r57-8 it kept +30.5
  ps, on a way whose electrical check was not run.

So every build stays release 1.9's, and make signoff rebuilds release 1.9's databases (run
r59). The ways' scan input fix (+38.6 and +36.9 ps on r57-13) waits for a top layout that keeps
the strip's learn inputs.

What was not run
----------------

Power, IR drop and the DRC on the development layouts. A third attempt at the derivative's
taps, and a layout of the way whose slew is repaired without moving its views (an ECO on r57-3's
way).
