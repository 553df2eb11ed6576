Release notes
=============

Briarpatch-EMT is a dual-copy hashed exact-match lookup table for a switch ingress pipeline,
built in ASAP7 as a top level with four copies of a hardened way partition and one hardened
repair partition. We release it by commit. Each release is rebuilt by ``make signoff`` in a
clean checkout of its commit with an empty build folder, and ``make signoff RELEASE=1`` there
compares every sign-off figure with the record that the release's sign-off run wrote.

Timing, power and IR drop rest on the SRAM's typical-only view, which the constraints derate by
10% at every corner, so every such figure in these notes is an estimate. Each figure names the
run that made it, and the run's record in ``runs/`` gives it in full.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 12 12 14 14 40

   * - Release
     - Release commit
     - Record commit
     - Sign-off run
     - Release run
     - Builds
   * - 1.11
     - 80e769b
     - the commit after 80e769b
     - r62
     - r63
     - partitions of 1.9, all three tops laid out again on the mended APB handshake
   * - 1.10
     - 1f8dd6e
     - 1c445e1
     - r59
     - r60
     - release 1.9's databases, rebuilt byte for byte
   * - 1.9
     - a9e96f3
     - 357146c
     - r55
     - r56
     - strip, quad and derivative, all laid out again on release 1.9's RTL
   * - 1.8
     - c46d367
     - b75aa60
     - r52
     - r53
     - strip of 1.7, quad of 1.5, new derivative top
   * - 1.7
     - 6e61737
     - 9154969
     - r49
     - r50
     - new strip top, quad of 1.5, derivative of 1.6
   * - 1.6
     - 41b8cbb
     - 6b0736a
     - r46
     - r47
     - strip of 1.4, quad of 1.5 renamed, new derivative
   * - 1.5
     - a42832b
     - ff4a6da
     - r43
     - r44
     - strip of 1.4, new quad
   * - 1.4
     - 36c54ee
     - 453ca1f
     - r40
     - r41
     - strip at 833 ps
   * - 1.3
     - d9f6565
     - 7364428
     - r29
     - r30
     - strip at 943 ps with SRAM clock gates
   * - 1.2
     - 0780be1
     - 6a4089b
     - r25
     - r26
     - release 1.1 with a metal-only ECO
   * - 1.1
     - 0144e48
     - fbd76e9
     - r22
     - r23
     - strip at 943 ps with spares and the drawn H-tree
   * - 1.0
     - 7993a61
     - 7eebbbf
     - r16
     - r18
     - strip at 943 ps

.. list-table:: Layouts of each level and the runs that signed them off
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layout, with its sign-off runs
   * - ``emt_way``, ``emt_repair``
     - release 1.4's in runs r40, r41, r43, r44, r46, r47, r49, r52 and r53, release 1.9's in
       runs r55, r56, r59, r60, r62 and r63
   * - ``emt_top`` (the strip)
     - release 1.4's in runs r40, r41, r43, r44, r46 and r47, release 1.7's in runs r49, r52
       and r53, release 1.9's in runs r55, r56, r59 and r60, release 1.11's in runs r62 and r63
   * - ``emt_top_quad`` (the quad)
     - release 1.5's in runs r43 and r44 (with the cell name ``emt_top``), and under its own
       cell name in runs r46, r47, r49, r52 and r53, release 1.9's in runs r55, r56, r59 and
       r60, release 1.11's in runs r62 and r63
   * - ``emt_way_s3`` (the three-slot way)
     - release 1.6's in runs r46, r47, r49, r52 and r53, release 1.9's in runs r55, r56, r59,
       r60, r62 and r63
   * - ``emt_top_s3`` (the derivative)
     - release 1.6's in runs r46, r47 and r49, release 1.8's in runs r52 and r53, release
       1.9's in runs r55, r56, r59 and r60, release 1.11's in runs r62 and r63

Every level gave SIGNOFF PASS in each of these runs, at 833 ps, the tops with their partitions
as hardened blocks. Releases 1.0 to 1.3 are the strip at 943 ps, each signed off in its own two
runs.

The repository carries no tags. A clone names the releases by their commits:

.. code-block:: text

   git tag v1.0 7993a61
   git tag v1.1 0144e48
   git tag v1.2 0780be1
   git tag v1.3 d9f6565
   git tag v1.4 36c54ee
   git tag v1.5 a42832b
   git tag v1.6 41b8cbb
   git tag v1.7 6e61737
   git tag v1.8 c46d367
   git tag v1.9 a9e96f3
   git tag v1.10 1f8dd6e
   git tag v1.11 80e769b

Release 1.3 is the 1.06 GHz grade (943 ps) and release 1.4 the 1.20 GHz grade (833 ps), and
each is rebuilt from its own commit. Release 1.5 is release 1.4 with the quad outline beside
the strip, release 1.6 adds the three-slot derivative, release 1.7 lays the strip's top out
again within the channel rule, release 1.8 lays the derivative's top out again with release
1.7's learn port method, release 1.9 takes the logic that serves no function out of the
RTL and lays every level out again, release 1.10 keeps release 1.9's databases, and release
1.11 mends the APB handshake and lays the three tops out again.

The sections below run from the newest release to the oldest.

Release 1.11
------------

Release 1.11 is the current release. A core-register read cut by a core reset could complete
without ``apb_pslverr`` and with ``apb_prdata`` 0, and a seed write refused because
``CTRL.ENABLE`` was set could complete without ``apb_pslverr``, when ``rst_n`` fell in a window
of about two ``apb_pclk`` periods late in the access. Releases 1.0 to 1.10 have this fault
(design review, row K1).

What changed:

- The core's response (``core_rdata``, ``core_error``) and the APB slave's captured access have
  no reset and hold their value until the next access. The core acts on a request only outside
  its reset, and the captured access's gate opens only at a capture outside the APB reset
  (design review, rows K2 and K3). The crossing waivers give this as their reason.
- The bench's ``reset_core`` run moves a core reset in steps of one ``clk`` cycle across a read
  of ``SEED0``, a read of ``CTRL`` and a refused seed write (184 positions). It fails on release
  1.10's RTL at 9 positions of each access and passes on release 1.11's.
- The interface specification states at the ports the issue slot, the edge from which a write
  counts for the drop rules, the completion and write-back bounds, when ``lkp_ready`` is low,
  that an offer not yet accepted may change, the clocks' range, the end of the sweep as the APB
  side sees it, and an APB reset's effect on ``apb_pready`` and on an access cut late. Its
  outcome for a core-register access cut by a core reset is the RTL's (row K4).
- Each top's final stage ends with a setup ECO: every LVT or RVT cell on a setup path still
  failing at SS on the extracted wires takes its SLVT twin (the plan, section "Release 1.11:
  the APB handshake's registers and the setup ECO"). In the strip it changed one receiver on
  ``lrn_valid``, which had missed by 2.2 ps.
- The port stream comparison's reference, release 1.8's RTL, carries the same mend as a patch.

The partitions are release 1.9's databases, rebuilt byte for byte. The tops are laid out
again (run r62, ``make signoff`` from a clean checkout of commit 8b82d4d): top's sign-off setup
+3.5, +32.6 and +29.7 ps and hold +11.4, +11.3 and +4.1 ps (strip, quad, derivative), flat setup
+4.5, +48.7 and +26.3 ps and flat hold at FF +8.2 ps in each. The strip's setup is 13.4 ps under
release 1.9's, on the learn input after the ECO, and the derivative's hold 7.5 ps under, on a
scan link. Run r62's record gives every figure beside release 1.9's.

Release 1.10
------------

Release 1.10 set out to take back the timing margins that release
1.9's layouts gave away, each at its cause, on release 1.9's RTL (the plan, section "Release
1.10: margins taken back at their causes"). No layout met the release's rule, so its databases
are release 1.9's, rebuilt byte for byte.

What changed:

- ``make worst-paths`` gives, for each level and the flat design in each mode, the worst scan
  link and the worst functional path apart from the scan links, so that the function's margin
  is read directly. On release 1.9's databases (run r56) it reads the way's worst functional
  path at +56.4 ps and its worst scan link at +12.2 ps with the flow's extraction, where the
  sign-off reads +68.4 and +16.7 ps.
- The README is short and gives the current release only. The history stands in these notes.
- The plan, the integration notes and the design review name the release and run of each
  measured figure, and the design review has rows B1 to B3 from the review of the layout
  changes.

What was tried and not taken (run r57, 16 rounds):

- The ways' scan inputs: a 25 ps minimum in their budget and the hold buffer recovery with a floor
  rule gave +38.6 and +36.9 ps against +16.7 and +28.6 ps, once the way's slew was repaired on the
  global routes. The first such way failed the slew limit at one pin (run r58).
- The strip's scan chains at twice the spacing east of W1, a 20 ps margin at the last setup
  repair, the result ports repaired for 35 ps more hold for flat timing, and the quad's learn
  inputs for 4 and 9 ps more. On the first ways the strip met every aim (+28.2 ps, learn inputs
  +30.1 ps with +10.7 ps of hold) and the quad gained on every listed figure. On the ways that pass
  the slew limit no strip layout kept its learn inputs' hold at FF (17 layouts from -8.2 to +4.6
  ps), the quad's flat setup fell to +16.2 ps, and the derivative's top to +23.3 ps.

Commits and runs: release commit 1f8dd6e, the plan's section in commit 4913a7c, the settings
tried in commits eee779e and 99e3a9b and restored in commit b5f9026. Run r57 is the development,
run r58 the first whole sign-off, stopped at the way's slew, run r59 the sign-off that wrote the
record (SIGNOFF PASS at every level, databases byte for byte release 1.9's) and run r60 the
release run (SIGNOFF PASS under the release bars, databases and hand-off sets equal to run
r59's).

Its databases carry what release 1.9's carry.

Release 1.9
-----------

Release 1.9 is an area recovery. The mutant draws had shown logic that can never change a port
or an SRAM word, and the verification note had listed it since release 1.0. Release 1.9 takes
it out of the RTL and lays every level of the three builds out again on their floorplans:

- The way's pipeline registers of cycles 4 to 8 lose their reset, and each takes a reset
  register of the cycle before.
- The way's ``rsp_valid`` and its register go, and the top's response stations gate on the
  context delay line's mark instead.
- The repair queue's arrival ages lose their compare with 12, and its last entry counts
  without the cases of a pop.
- The write sequencer loads the learn fields without its write condition.

The saturation of the queue's other entries stays, since the specification states it. The
plan's section "Release 1.9: area recovery" gives each item with its reason, the verification
note's section "Logic that serves no function" each item's cells and what stays, and the
design review's rows A1 to A3 the review of the change.

The function is release 1.8's at every port of the top. The locked bench passes all twelve
runs at both sizes, and every run's stream at the top's ports, inputs and outputs in every
cycle from the release of reset, is equal to release 1.8's RTL on the same seeds
(``make stream-compare``, 24 of 24 runs, run r56). The repair queue has a unit test of its own,
which catches the two survivors that the draws on the new RTL left in its ages. The quad now
takes the learn port method of the other builds, and every top repairs setup once more after
the hold buffer recovery and runs the recovery again after that repair's hold padding.

At the sign-off the partitions and the quad and derivative tops keep their timing or gain, and
the derivative's and the quad's learn inputs come to +37.4 and +28.5 ps (run r55). The strip's
top misses two aims of the release. Its learn inputs keep +20.5 ps (aim +24.0 ps), and its
worst setup, a scan output in functional mode, is +16.9 ps against release 1.8's +28.1 ps.
Both ways' worst setup is now a scan input in functional mode, +16.7 and +28.6 ps against
+43.9 and +34.7 ps. The partitions' cells and cell area fall (the repair partition 283 cells
fewer at synthesis), but the tops' final cells rise with the layout's repairs. The taps of the
strip and the derivative are 4.0 and 4.1 ps wider as built than as balanced. Run r54's record
gives each layout that was tried and the cause of each miss, and run r55's record every figure
against release 1.8.

Commits and runs:

- Release commit a9e96f3, record commit 357146c.
- Run r54, release 1.9's RTL laid out on every level, layout by layout.
- Run r55, the whole sign-off of release 1.9. ``make signoff`` from a clean checkout of commit
  8495cde gave SIGNOFF PASS at every level of the strip, the quad and the derivative and wrote
  the sign-off record. Its own checks all passed but the stacked IR drop's faulty case, which
  expected release 1.8's figure in its text. Commit 361bb50 corrects the case before the
  release commit.
- Run r56, release 1.9 under the release bars. ``make signoff RELEASE=1`` from a clean checkout
  of the release commit gave SIGNOFF PASS at every level of the three builds, with every own
  check passing and databases and hand-off sets byte for byte run r55's. Its record gives the
  hand-off checksums of every level.

Release 1.9 replaces release 1.7's strip, release 1.5's quad and release 1.8's derivative.
Every level of the three builds gives SIGNOFF PASS at 833 ps in runs r55 and r56, the tops with
their partitions as hardened blocks, and flat timing across the levels with extracted
parasitics closes in both modes for each top. All are timed at 833 ps, so every timing figure
meets the specification's 943 ps with 110 ps more to spare.

.. list-table:: Release 1.9 against the targets (run r55, repeated by run r56)
   :header-rows: 1
   :widths: 20 12 24 22 22

   * - Target
     - Limit
     - Strip, 770 x 154 um
     - Quad, 388.8 x 305 um
     - Three slots, 672.8 x 134.6 um
   * - Setup at SS, 5% OCV, at 833 ps (the project's own period goal, within 943 ps)
     - met
     - way +16.7 ps, repair +102.7 ps, top +16.9 ps at sign-off, flat +17.1 ps
     - way and repair as the strip, top +28.5 ps at sign-off, flat +19.5 ps
     - way +28.6 ps, top +37.4 ps at sign-off, flat +31.1 ps
   * - Hold at SS and FF
     - met
     - worst at FF way +13.4 ps, repair +7.8 ps, top +10.3 ps, flat +28.2 ps at SS and
       +3.3 ps at FF in both modes
     - top +11.9 ps at FF, flat +17.2 ps at SS and +8.2 ps at FF in both modes
     - worst at FF way +12.4 ps, top +11.6 ps, flat +28.2 ps at SS and +3.9 ps at FF in
       both modes
   * - Workload power at TT at 833 ps (release 1.3's own goal)
     - block 92.0 mW, way 21.5 mW
     - block 82.1 mW, way 18.0 mW, repair 1.70 mW, without the 1.55 mW per SRAM that the IR
       run adds
     - block 81.0 mW
     - block 66.6 mW, way 14.2 mW, against the plan's goals of 72.0 and 15.25 mW
   * - Lookups accepted in any 8 cycles
     - at least 7
     - 7
     - 7
     - 7
   * - Acceptance to result
     - at most 18 cycles
     - 13
     - 13
     - 13
   * - H-tree tap arrival spread at SS
     - 20 ps
     - 4.4 ps flat (5.0 ps at FF)
     - 1.4 ps flat (1.0 ps at FF)
     - 5.2 ps flat (4.0 ps at FF)
   * - Insertion delay to any flip-flop
     - 595 ps
     - 430.7 to 473.7 ps at SS, 279.5 to 312.3 ps at FF, over 17,097 flip-flops with the
       spare ones (flat)
     - 407.4 to 462.8 ps at SS, 262.8 to 303.1 ps at FF (flat)
     - 409.0 to 453.8 ps at SS, 261.5 to 297.8 ps at FF (flat)
   * - Skew between flip-flops
     - 100 ps
     - 43.0 ps at SS, 32.7 ps at FF (flat)
     - 55.4 ps at SS, 40.3 ps at FF (flat)
     - 44.8 ps at SS, 36.2 ps at FF (flat)
   * - SLVT share
     - 32% of cells
     - top 4.4%, way 4.0%, repair 0.5% (routed), spares left out of the count
     - top 4.9%
     - top 5.0%, way 0.8%
   * - Hold buffers
     - under 10% of cell area
     - top 4.65%, way 4.63%, repair 5.25% (routed), spares left out of the area
     - top 5.43%
     - top 3.82%, way 5.77%
   * - Partition utilization at placement
     - way 52%, repair 58%
     - way 53.1%, repair 60.4%, with the spares
     - the same partitions
     - way 53.7%, the same repair partition
   * - Static IR drop
     - 3% per rail (top 2.0%, partitions 1.0%)
     - top 1.40% on VDD and 1.51% on VSS, way 0.45% and 0.41%, repair 0.14% and 0.14%,
       through the top and a way 1.85% on VDD and 1.92% on VSS, with every SRAM at 2 mW or
       more
     - top 1.47% and 1.52%, through the top and a way 1.92% and 1.93%
     - top 1.25% and 1.35%, way 0.28% and 0.34%, through the top and a way 1.52% and 1.69%
   * - Size as placed
     - about 112,000 cells and 32 SRAMs (estimate)
     - 61,743 standard cells placed and 71,539 final, 32 SRAMs. Placed and final per level,
       top 11,786 and 13,780, way 10,417 and 11,897 (four placed), repair 8,289 and 10,171.
       Spares not counted.
     - top 10,616 and 12,337, so 60,573 placed and 70,096 final
     - 53,436 placed and 63,390 final, 24 SRAMs. Top 11,651 and 13,491, way 8,374 and 9,932
       (four placed), repair as the strip.
   * - Scan chains
     - at most 600 flip-flops
     - 45 chains of 75 to 546, all shifted through the final netlists in simulation, with
       every SRAM clocked at each shift edge
     - the same 45 chains, shifted through the quad's final netlists
     - 45 chains of 75 to 546, shifted through the derivative's final netlists, every SRAM
       clocked at each shift edge
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - top 30 of 30 and 18 of 20, way and repair 29 of 30 and 20 of 20 each
     - as the strip
     - top 30 of 30 and 18 of 20, way 29 of 30 and 20 of 20
   * - SRAM pin channels at global route of the way
     - no overflow
     - 0 tracks over (107 before the mirror compare left the channels, run r07)
     - the same partitions
     - 0 tracks over in three 14.1 um channels
   * - Coverage
     - 90% of lines and branches
     - top 100% of lines and 99.6% of branches, partitions 100% of both
     - the same RTL and bench
     - top 100% of lines and 99.6% of branches, way 100% of both

The size counts standard cells with a signal pin (fillers, taps and decaps aside). The plan's
table of levels explains why the function takes fewer cells than estimated. The target checks
leave the spare cells out of the size, the SLVT share and the hold buffers and print them
apart, and count their area in the utilization.

No later release has corrected anything of release 1.9 yet, and the README's open items are
release 1.9's.

Release 1.8
-----------

Release 1.8 lays out the derivative's top again, so that its learn inputs no longer hold the
thinnest margin of the three builds. Release 1.6's derivative kept +4.2 ps of setup at its
learn inputs at the top's sign-off and +5.4 ps flat (run r46), and release 1.7 kept that
layout. Its learn nets carried the quad's rule of twice the width and spacing, but the router
had drawn their straight runs at the default width (design review, row L1), and the repairs on
estimates had left 302 hold cells on the learn inputs. Release 1.8 takes release 1.7's method
for the learn port, which is twice the spacing at single width and the hold buffer recovery
after the last hold repair.

Its first layouts also showed two effects of a new layout, which the derivative's settings now
cover. Setup is repaired once more on the extracted wires after the recovery, since the global
routes' repair had left the event counters at -0.7 ps on its estimates, and the top's scan
chains end near their ``scan_out`` pins. The tree is balanced on the surroundings measured on
a routed layout of this release. The plan's section "Release 1.8: the derivative's learn port
and tree" gives the arithmetic, and run r51's record the layouts.

The learn inputs keep +30.5 ps of setup at the top's sign-off (the quad's +24.0 ps was the
aim) and the flat design +27.0 ps, with their hold at FF at +12.9 ps at sign-off and +13.1 ps
flat (run r52). No class of path at the top loses more than 5 ps against release 1.6's. The
taps as built are 3.6 ps apart against 1.4 ps as balanced, 0.2 ps outside the 2 ps aimed.
W3's branch takes 1.8 ps from its surroundings unfolded and 4.5 ps folded, and of the three
balancings tried, the one that met the tree's aim lost the learn input's (run r51's record).

The outline, partitions, channels, pins, bumps, grid and clock pin are release 1.6's, and the
derivative top's LEF is byte for byte release 1.6's. Its netlist, SPEF, Liberty views, GDS,
tap report and flat timing are new. The RTL, the bench and every other level are release
1.7's, byte for byte. The integration notes' section "Release 1.8: the derivative's top with
the strip's learn port method" gives what moved for the chip.

Commits and runs:

- Release commit c46d367, record commit b75aa60.
- Run r51, the derivative's top with the strip's learn port method, layout by layout.
- Run r52, the whole sign-off of release 1.8. ``make signoff`` from a clean checkout of
  commit 7fd044a gave SIGNOFF PASS at every level of the strip, the quad and the derivative
  with every own check passing, and wrote the sign-off record. Its record sets the new
  derivative against release 1.6's, with its layout picture.
- Run r53, release 1.8 under the release bars. ``make signoff RELEASE=1`` from a clean checkout
  of the release commit gave SIGNOFF PASS at every level of the three builds, with databases
  and hand-off sets byte for byte run r52's. Its record gives the derivative's hand-off
  checksums.

Release 1.8's figures are run r52's for the derivative, run r49's for the strip and the
partitions, and run r43's for the quad.

.. list-table:: The derivative's top, release 1.8 against release 1.6 (run r52)
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.6
   * - learn inputs at the top's sign-off, setup at SS and hold at FF
     - +30.5 and +12.9 ps
     - +4.2 and +17.1 ps
   * - top at sign-off, worst setup at SS and hold at FF
     - +30.5 and +12.3 ps
     - +4.2 and +12.1 ps
   * - flat, worst setup at SS and hold at FF
     - +27.0 and +9.3 ps
     - +5.4 and +9.3 ps
   * - hold cells on the learn inputs' cones
     - 207
     - 302
   * - H-tree taps at SS, spread
     - 169.9 to 173.4 ps, 3.6 ps
     - 170.0 to 173.6 ps, 3.6 ps
   * - insertion and skew at SS, flat
     - 396.0 to 439.7 ps, 43.7 ps
     - 397.7 to 440.6 ps, 42.9 ps
   * - workload power at TT, block
     - 66.9 mW
     - 67.0 mW

What later releases corrected:

- The quad of release 1.8 is release 1.5's layout. Its learn nets carry a rule of twice the
  width and spacing that the router drew at the default width (design review, row L1), and its
  learn inputs keep +24.0 ps at the top's sign-off (run r43). Release 1.9's quad takes the
  strip's rule of twice the spacing at single width and keeps +28.5 ps (run r55).
- Every level carries the logic without function that release 1.9 takes out.

Release 1.7
-----------

Release 1.7 lays out the strip's top again so that it meets the specification's floorplan rule
of plain channels of 12 um at most. Releases 1.0 to 1.6, the 1.06 GHz grade of release 1.3
among them, rounded each way's origin to the track pitch on its own and left three channels of
12.012 um (W0 to W1, W1 to the repair partition and W2 to W3). No check of the project
measured a channel then. The top's floorplan check now measures every plain channel of every
top to the database unit and fails on any over 12 um. It fails on release 1.6's strip and
passes on the quad and the derivative (run r48's record). Release 1.7's strip places its ways
from the repair partition outward, with channels of 11.964 to 11.976 um.

The partitions move by at most 0.096 um inside the block. Its outline, bumps and clock pin stay
where they were, and each signal pin stays on its edge and in its group's span, but the pin
placer, which follows the placement, moved 221 of the 506 pins along their edges by up to
3.7 um (run r50's record). The integration notes' section "Release 1.7: the strip within the
channel rule" lists them by group. The RTL, the bench, the partitions, the quad and the
derivative are release 1.6's, byte for byte, and the strip top's synthesized netlist too.

The new strip also takes the long-run extraction correction, after the comparison on its first
layout gave the sign-off's wire delay 1.24 +- 0.26 times the flow's on long straight nets (run
r48). Its tree is balanced on what the router's other wires added to each tap in a measured
layout, so that its taps as built come within 2 ps of the balanced tree (2.4 against 0.7 ps,
run r49). Its learn nets keep their single width at twice the spacing, since the quad's wider
wires load the specification's input driver more (run r48's record), and the hold buffers that
the repairs on estimates leave on the learn inputs beyond their extracted need are taken out
after the last hold repair. The learn input keeps +28.1 ps of setup at the top's sign-off,
against +13.6 ps in release 1.6's strip (run r49). The plan's section "Release 1.7: the strip
within the channel rule" gives the arithmetic, and the design review's row C1 the missing
check.

Commits and runs:

- Release commit 6e61737, record commit 9154969.
- Run r48, the strip's top within the channel rule, layout by layout.
- Run r49, the whole sign-off of release 1.7. ``make signoff`` from a clean checkout of commit
  e4d8320 gave SIGNOFF PASS at every level of the strip, the quad and the derivative with every
  own check passing, the channel check among them, and wrote the sign-off record. Its record
  sets the new strip against release 1.6's, with its layout picture.
- Run r50, release 1.7 under the release bars. ``make signoff RELEASE=1`` from a clean checkout
  of the release commit gave SIGNOFF PASS at every level of the three builds, with databases
  and hand-off sets byte for byte run r49's. Its record gives the strip's hand-off checksums.

.. list-table:: The strip's top, release 1.7 (run r49) against release 1.6 (run r47)
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6
   * - plain channels
     - 11.964 to 11.976 um
     - 11.976 to 12.012 um
   * - learn inputs at the top's sign-off, setup at SS and hold at FF
     - +28.1 and +13.9 ps
     - +13.6 and +11.6 ps
   * - top at sign-off, worst setup at SS and hold at FF
     - +28.1 and +12.4 ps
     - +13.6 and +11.6 ps
   * - flat, worst setup at SS and hold at FF
     - +24.9 and +7.3 ps
     - +24.1 and +5.8 ps
   * - H-tree taps at SS, tap report, as built and as balanced
     - 182.5 to 184.9 ps, 2.4 and 0.7 ps
     - 178.9 to 184.1 ps, 5.2 and 1.4 ps
   * - insertion and skew at SS, flat
     - 417.9 to 453.6 ps, 35.7 ps
     - 418.7 to 456.8 ps, 38.2 ps
   * - workload power at TT, block
     - 81.7 mW
     - 81.8 mW

What later releases corrected:

- The README and the integration notes of the release commit said that the pins stayed where
  they were. The record commit corrects both (221 of 506 pins moved, run r50's record).
- The derivative of release 1.7 is release 1.6's layout, with +4.2 ps of setup at its learn
  inputs at the top's sign-off and +5.4 ps in flat timing (run r46). It does not take release
  1.7's hold buffer recovery, so that its databases stay release 1.6's. Release 1.8's
  derivative keeps +30.5 and +27.0 ps (run r52).
- The quad keeps release 1.5's learn nets at the default width (design review, row L1), which
  release 1.9 corrects.
- Every level carries the logic without function that release 1.9 takes out.

Release 1.6
-----------

Release 1.6 adds the three-slot derivative for tables that need no more than 3,072 entries.
Each way holds six SRAMs, the primary and mirror of slots 0 to 2, so the block holds 24. The
slot count is chosen per build by a define, and the RTL at four slots synthesizes as release
1.5's. The derivative's way (``emt_way_s3``, 143.694 x 131.49 um) and top (``emt_top_s3``,
672.8 x 134.6 um, the specification's 5:1 strip) are levels of their own with names of their
own, so that one chip library holds both blocks, and the repair partition is shared. Ports,
clocks, modes, port budgets and the cycle-level behaviour are the four-slot block's. A learn
command that names slot 3 is rejected with status 1 and writes nothing. The bench and the
reference model take the slot count from the build and run the same twelve runs at both sizes.
The plan's section "The three-slot derivative" derives the outlines, taps, IR drop and power,
and the design review's rows D1 to D6 hold its review and what the bench gained.

The derivative's top takes the quad's wide learn wires and long-run extraction correction,
since the comparison on its first layout showed release 1.4's offset, 1.26 +- 0.25 (run r45).
Its learn inputs hold the least margin, +4.2 ps of setup at sign-off (run r46). ``make
SLOTS=3`` builds and checks the derivative in folders of its own, and ``make signoff`` builds
and signs off the strip, the quad and the derivative. The quad's views now carry the cell name
``emt_top_quad``. Its layout is release 1.5's with that name, and its RTL is proved equal to
release 1.5's quad netlist (``make equivalence-release-1.5``, on run r44's build). The strip's
and the partitions' databases are release 1.5's, byte for byte.

Run r45's record also explains what release 1.5 left open at ``scan_out[31]``. The flow's
timer, with the sign-off's SPEF of release 1.4's strip, put that path at -11.8 ps where the
sign-off passes it at +45.8 ps. For a setup check at an output port the flow's timer takes the
reference register's early clock arrival, and the sign-off's timer its late one, so the flow's
figures at the output ports are up to 58 ps pessimistic. Output ports are judged at sign-off.

Commits and runs:

- Release commit 41b8cbb, record commit 6b0736a.
- Run r45, the three-slot derivative's first layouts.
- Run r46, the whole sign-off of release 1.6. ``make signoff`` from a clean checkout of commit
  c537c24 gave SIGNOFF PASS at every level of the strip, the quad and the derivative with
  every own check passing, and wrote the sign-off record. Its record sets the derivative
  against the strip, with the layout pictures.
- Run r47, release 1.6 under the release bars. ``make signoff RELEASE=1`` from a clean checkout
  of the release commit gave SIGNOFF PASS at every level of the three builds, with databases
  byte for byte run r46's. Its record gives the hand-off checksums of the derivative and the
  renamed quad, and a second draw of another 191 of the derivative top's 952 DRC windows,
  which passed.

.. list-table:: The derivative of release 1.6 (run r46)
   :header-rows: 1

   * - Figure
     - Derivative
     - Four-slot strip (run r40)
   * - way at sign-off, setup at SS and hold at FF
     - +34.7 and +8.4 ps
     - +43.9 and +10.4 ps
   * - top at sign-off, setup at SS and hold at FF
     - +4.2 ps (``lrn_valid``) and +12.1 ps
     - +13.6 and +11.6 ps
   * - flat, setup at SS and hold at FF
     - +5.4 and +9.3 ps
     - +24.1 and +5.8 ps
   * - H-tree taps at SS, spread
     - 170.0 to 173.6 ps, 3.6 ps
     - 178.9 to 183.7 ps, 4.8 ps
   * - insertion and skew at SS, flat
     - 397.7 to 440.6 ps, 42.9 ps
     - 418.7 to 456.8 ps, 38.2 ps
   * - workload power at TT, block and way
     - 67.0 and 14.3 mW
     - 81.8 and 18.0 mW
   * - IR drop at the top, VDD and VSS
     - 1.25% and 1.36%
     - 1.40% and 1.51%
   * - IR drop through the top and a way, VDD and VSS
     - 1.54% and 1.79%
     - 1.93% and 1.97%
   * - plain channels
     - 11.970 to 11.976 um
     - three of 12.012 um (channel check on run r47's databases, run r48)

What later releases corrected:

- The derivative keeps +4.2 ps of setup at its learn inputs at the top's sign-off and +5.4 ps
  in flat timing (run r46). Its learn nets carry the quad's rule of twice the width and
  spacing, drawn at the default width along their runs (design review, row L1), and the repairs
  on estimates left 302 hold cells on the learn inputs. Release 1.8's derivative keeps +30.5
  and +27.0 ps with 207 hold cells there (run r52).
- The strip keeps release 1.5's three channels of 12.012 um. Review row D2 listed two of them
  open, and the channel check found the third (run r48). Release 1.7 corrects them.
- The strip keeps +13.6 ps of setup at its learn inputs at the top's sign-off (run r40).
  Release 1.7's strip keeps +28.1 ps (run r49).
- The quad keeps release 1.5's learn nets at the default width (design review, row L1), which
  release 1.9 corrects.
- Every level carries the logic without function that release 1.9 takes out.

Release 1.5
-----------

Release 1.5 adds the quad outline for chips whose pipelines offer the table a near-square slot
of the strip's area instead of a long strip. The four ways stand in two columns of two, W0 over
W1 placed R0 and MX and W2 over W3 placed MY and R180, facing a 52.5 um centre column that holds
the top's logic and the repair partition, in 388.8 x 305 um. The RTL, function, clocks, ports,
port budgets and partitions are release 1.4's, and the partitions are reused as release 1.4
built them. The quad's floorplan, pins, bumps, station fences, H-tree and layout are its own,
and ``make signoff`` builds and signs off both outlines. The strip stays the block's outline and
default, and rebuilds byte for byte as release 1.4. The plan's section "The quad outline"
derives the outline and its budgets, and the design review's rows Q1 to Q6 hold its review.

The quad's flow takes one correction from a comparison of the flow's and the sign-off's
extraction on release 1.4's top. Both give the same resistance and capacitance per um, but the
sign-off's puts a long straight run's wire delay about 1.4 times later, so the quad's flow times
every net with a straight run of 100 um or more 1.40 times later after detailed routing (run
r42's record). Its learn port's nets carry a rule of twice the width and spacing, since the
router had laid them on neighbouring tracks across the way. The integration notes' section
"Release 1.5: the quad outline" gives the quad's outline, pins, clock, bumps and power.

Commits and runs:

- Release commit a42832b, record commit ff4a6da.
- Run r42, the quad outline's first layouts and the extraction comparison.
- Run r43, the whole sign-off of release 1.5, the strip and the quad. ``make signoff`` from a
  clean checkout of commit 7831185 gave SIGNOFF PASS at every level of both outlines with every
  own check passing and wrote the sign-off record, with the strip's and the partitions'
  databases byte for byte run r41's. Its record sets the quad against the strip.
- Run r44, release 1.5. ``make signoff RELEASE=1`` from a clean checkout of the release commit
  gave SIGNOFF PASS at every level of both outlines under the release bars, with databases
  byte for byte run r43's. Its record gives the quad's layout picture and hand-off checksums,
  and a second draw of another 242 of the quad top's 1,209 DRC windows, which passed.

.. list-table:: The quad of release 1.5 (run r43)
   :header-rows: 1

   * - Figure
     - Quad
     - Strip (run r40)
   * - outline
     - 388.8 x 305 um
     - 770 x 154 um
   * - top at sign-off, setup at SS and hold at FF
     - +24.0 and +11.3 ps
     - +13.6 and +11.6 ps
   * - flat, setup at SS and hold at FF
     - +45.5 and +9.3 ps
     - +24.1 and +5.8 ps
   * - H-tree tap spread at SS, flat
     - 1.3 ps
     - 4.8 ps
   * - workload power at TT, block
     - 80.5 mW
     - 81.8 mW
   * - IR drop at the top, VDD and VSS
     - 1.47% and 1.52%
     - 1.40% and 1.51%
   * - IR drop through the top and a way, VDD and VSS
     - 1.99% and 1.98%
     - 1.93% and 1.97%

What later releases corrected:

- The quad's views carry the cell name ``emt_top``, the strip's, so that a chip library holds
  one or the other. Since release 1.6 every view of it carries ``emt_top_quad``, with the same
  layout (run r46).
- The router draws the straight M6 runs of the quad's learn nets at the default width under
  their rule of twice the width and spacing, all 27.7 mm of them (design review, row L1). Its
  learn inputs keep +24.0 ps at the top's sign-off (run r43). The quads of releases 1.5 to 1.8
  carry these wires. Release 1.9's quad takes the strip's rule of twice the spacing at single
  width and keeps +28.5 ps (run r55).
- The flow's timer put ``u_way3`` to ``scan_out[31]`` of release 1.4's strip at -11.8 ps, which
  release 1.5 left open. Run r45's record explains it (see Release 1.6).
- The strip keeps release 1.4's three channels of 12.012 um and its +13.6 ps at the learn
  inputs, which release 1.7 corrects.
- Every level carries the logic without function that release 1.9 takes out.

Release 1.4
-----------

Release 1.4 runs release 1.3's function, outline, SRAMs, pins, power grid and H-tree at a
1.20 GHz core clock (833 ps), for pipelines that run their ingress at that clock. Every port
budget in ps, the uncertainty and the OCV stay as the specification gives them, so only the
cycle shrinks. The plan's section "The 1.20 GHz grade" sorts release 1.3's failing paths at
833 ps into classes (run r31) and fixes each at its cause:

- SLVT for the way's logic
- no full adders in the hash trees
- larger scan flip-flops where one drives a long wire
- scan chains that start and end at their pins
- the event counters counting one cycle after their events
- at the learn port, whose 515 ps budgets each way leave it the least room, strong receivers
  and drivers at the channel's edge, a first learn register that loads in every cycle and a
  ready that ``lrn_valid`` only selects.

No lookup, write or port cycle moves, and the locked bench passes on the RTL and every
netlist. The way's and the repair partition's RTL is proved equal to release 1.3's netlists
(``make equivalence-release-1.3``). The power grid no longer places vias at the SRAM supply
bars' ends beside the signal pins, which had caused the DRC markers of a development layout of
release 1.3 (run r31's record). That was shown on the layouts with a diagnostic count, not with
the DRC deck, which runs on the sampled windows only. The design review's rows H1 to H6 hold
the review of the change.

Commits and runs:

- Release commit 36c54ee, record commit 453ca1f.
- Runs r31 to r38, the 833 ps grade through layout, in one record. Run r39 (commit 9439997)
  gave SIGNOFF PASS at every level but failed two own checks, as run r40's record gives.
- Run r40, the whole sign-off of release 1.4 at 833 ps. ``make signoff`` from a clean checkout
  of commit 1e1476e gave SIGNOFF PASS at every level with every own check passing and wrote the
  sign-off record.
- Run r41, release 1.4. ``make signoff RELEASE=1`` from a clean checkout of the release commit
  gave SIGNOFF PASS at every level under the release bars, with databases byte for byte run
  r40's. Its record gives the table against release 1.3, the worst paths and what limits the
  next grade, a second draw of the top's DRC windows and the hand-off checksums.

.. list-table:: Release 1.4 (runs r40 and r41) against release 1.3 (runs r29 and r30)
   :header-rows: 1

   * - Figure
     - Release 1.4, 833 ps
     - Release 1.3, 943 ps
   * - setup at SS, way, repair, top, flat
     - +43.9, +100.0, +13.6, +24.1 ps
     - +34.5, +160.2, +24.6, +12.6 ps
   * - hold at FF, way, repair, top, flat
     - +10.4, +9.2, +11.6, +5.8 ps
     - +13.0, +10.4, +12.2, +5.7 ps
   * - tap spread, flat, SS
     - 4.8 ps
     - 3.4 ps
   * - insertion and skew, flat, SS
     - 418.7 to 456.8 ps, 38.2 ps
     - 441.0 to 479.6 ps, 38.7 ps
   * - workload power at TT, block and way
     - 81.8 and 18.0 mW
     - 71.8 and 16.0 mW
   * - IR floor added to each SRAM
     - 1.55 mW
     - 1.60 mW
   * - IR through the top and a way, VDD and VSS
     - 1.93% and 1.97%
     - 1.93% and 2.12%
   * - hold buffers, way, repair, top
     - 4.53%, 5.36%, 4.61%
     - 4.57%, 5.47%, 3.40%

Every level holds groups of spare cells, 1.42% of the way's cell area at placement, 1.42% of the
repair partition's and 1.48% of the top's (plan, section Spare cells, run r40). The block
stays 11% under its 92.0 mW workload target and a way 16% under its 21.5 mW (run r41). The
next grade is limited first by the learn input's fixed 515 ps budget, at about 809 ps (run
r41's record).

What later releases corrected:

- The strip keeps three plain channels of 12.012 um, which release 1.7 corrects.
- The strip's learn inputs keep +13.6 ps of setup at the top's sign-off (run r40). Release
  1.7's strip keeps +28.1 ps (run r49).
- Every level carries the logic without function that release 1.9 takes out.

Release 1.3
-----------

Release 1.3 is the block's first power recovery. The SRAM's timing view charges its clock pin
at every edge whether or not the SRAM is accessed, so in release 1.2 a mirror read in about one
cycle in nine drew as much as a primary read in four of five, and the 32 SRAMs took 95.8 mW of
the block's 122.6 mW (run r27). Each SRAM's clock now passes a clock gate of its own in the
SRAM wrapper, opened by that SRAM's access, with ``scan_en`` as its test enable. The way's tree
stage places each gate beside its SRAM's clock pin and feeds it so that the SRAM still leads
the flip-flops by about 50 ps. The plan's section Power derives the saving from each SRAM's
access fraction (run r27, from release 1.2's databases), and the IR run takes every SRAM at
2 mW or more by adding 1.60 mW to each.

The sources took release 1.2's patches first, and equivalence proved their repair partition
and top equal to release 1.2's ECO'd final netlists (run r27). Every level was then synthesized
and laid out anew in its frozen outline, with its floorplan, pins, power grid, spare cells,
drawn H-tree and chains along the trees as designed. The bench is release 1.2's, unchanged, and
passes on the RTL and every netlist. A review of the change worked the specification's cases
through it (the design review's rows G1 to G5).

A development layout of the change showed 36 DRC markers of rule M4.S.2 at the SRAM pins (run
r28). In release 1.3's frozen outline the grid placed none of the vias behind them, so runs
r29 and r30 hold none (run r31's record).

Commits and runs:

- Release commit d9f6565, record commit 7364428.
- Run r27, release 1.2's function in the sources, and the power of release 1.2.
- Run r28, the SRAM clock gates through layout.
- Run r29, the whole sign-off of release 1.3. ``make signoff`` from a clean checkout of commit
  3acfb74 gave SIGNOFF PASS at every level with every own check passing and wrote the sign-off
  record.
- Run r30, release 1.3. ``make signoff RELEASE=1`` from a clean checkout of the release commit
  gave SIGNOFF PASS at every level under the release bars, with databases byte for byte run
  r29's. Its record gives the table against release 1.2, the paths at each SRAM and its gate, a
  second draw of the top's DRC windows and the hand-off checksums.

The block draws 71.8 mW at the workload and a way 16.0 mW, 41% and 44% below release 1.2,
where the plan derived 72.9 and 16.2 mW (run r29). Release 1.3 sets its own workload power
targets of 92.0 mW for the block and 21.5 mW for a way, and the power report passes them
(run r29). Release 1.4's table above gives release
1.3's timing (runs r29 and r30). Release 1.3 stays the 1.06 GHz grade.

What later releases corrected:

- The strip keeps three plain channels of 12.012 um, 12 nm over the specification's 12 um.
  Release 1.7 corrects them in the 833 ps strip only, so a chip that takes the 1.06 GHz grade
  takes these channels with it.
- Every level carries the logic without function that release 1.9 takes out.

Release 1.2
-----------

Release 1.2 changes the function in two places, as a metal-only ECO:

- ``res_uncorrectable`` is raised only on a miss on which some slot failed parity in both
  copies, and ``UNCORRECTABLE`` counts exactly the results returned with it. A hit no longer
  carries the flag.
- A repair request that finds the queue full while its head is written back or dropped at the
  same edge takes the place that the head frees. Only a request that finds 8 entries with none
  leaving is lost and counted in ``REPAIR_LOST``.

At release 1.2's commit the RTL, models, bench and specification of release 1.1 stayed as they
were, and the changes are patches in ``eco/patches`` that make applies to a copy. The protocol
models took the queue rule first (``make eco-model``, run r24). The repair partition takes the
change on three spare cells and the top on two, by scripted ECO stages on release 1.1's routed
databases that connect the spares by query and route only the changed nets, 7 in the repair
partition and 5 at the top, on M1 to M5. No cell is added, removed, moved or resized, and the
top's M6 to M9 keep every shape. The way is not changed. The plan's section "Release 1.2:
metal-only ECO" gives the gate changes, the integration notes' section "Release 1.2" lists what
changed at the ports and layers and which spares are left, and the design review's rows E1 to
E4 hold the review of the change.

Commits and runs:

- Release commit 0780be1, record commit 6a4089b.
- Run r24, the ECO stages on release 1.1's databases.
- Run r25, the whole sign-off of release 1.2. ``make signoff`` from a clean checkout of commit
  8a7e3a7 with an empty build folder built release 1.1's databases, applied the ECO, gave
  SIGNOFF PASS at every level (the way under its own configuration, the repair partition and
  the top under their ECO configurations), passed every own check on the ECO'd databases and
  wrote the sign-off record.
- Run r26, release 1.2. ``make signoff RELEASE=1`` from a clean checkout of the release commit
  gave SIGNOFF PASS at every level under the release bars. Its record gives the table against
  release 1.1, the worst paths through the changed nets and the hand-off checksums.

.. list-table:: Release 1.2 (runs r25 and r26) against release 1.1 (runs r22 and r23)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup at SS, way, repair, top, flat
     - +43.8, +191.9, +18.5, +19.8 ps
     - +43.8, +195.9, +18.5, +19.9 ps
   * - hold at FF, way, repair, top, flat
     - +12.4, +9.8, +12.2, +10.2 ps
     - the same
   * - worst slack through the changed nets, setup at SS and hold at FF
     - repair +182.7 and +74.8 ps, top +496.6 and +41.3 ps
     - no ECO
   * - spare cells used, top and repair
     - 2 and 3
     - none

What later releases corrected:

- The sources at the release commit hold release 1.1's text with the change as patches.
  Commit 9b0f45b puts the patched text in the sources for release 1.3, proved equal to the
  ECO'd netlists (run r27). The ECO stages are no longer built since.
- The SRAMs' clocks are not gated. The block draws 122.6 mW at the workload, 95.8 mW of it in
  the SRAMs (run r27). Release 1.3 gates them.
- Five spare cells are used. Release 1.3, where the change is synthesized logic, frees them.
- The strip keeps three plain channels of 12.012 um, which release 1.7 corrects.
- Every level carries the logic without function that release 1.9 takes out.

Release 1.1
-----------

Release 1.1 is a layout revision of the same frozen RTL. Every level holds groups of spare
cells, so that a logic fix can be made in metal only. They are placed by query and held in
place to the final database, which ``make check-spares`` checks. The H-tree's script draws the
tree's wires itself, on M6 and M7, and balances it on their parasitics, so that the router no
longer moves the taps. The top's own scan chains follow its clock tree, as the partitions' do.
The plan's sections Spare cells and "Drawing the H-tree" give the design of each.

The drawn tree brings the tap spread as built to 3.0 ps against 17.4 ps in release 1.0, and
the top's chains along its tree bring its hold buffers from 7.22% to 3.32% of its cell area
(run r22).

Commits and runs:

- Release commit 0144e48, record commit fbd76e9.
- Run r19, spare cells at every level.
- Run r20, the H-tree drawn by its script.
- Run r21, the first whole sign-off with spares, the drawn H-tree and the top's chains along
  its tree. It gave SIGNOFF FAIL at the top's LVS, on one n-well beside an H-tree buffer
  without a tap, and well tap cells now fill those places (commit 2ef1338).
- Run r22, the whole sign-off of release 1.1. ``make signoff`` from a clean checkout of commit
  2ef1338 with an empty build folder gave SIGNOFF PASS at every level, passed every own check
  and wrote the sign-off record.
- Run r23, release 1.1. ``make signoff RELEASE=1`` from a clean checkout of the release commit
  gave SIGNOFF PASS at every level under the release bars, with databases byte for byte run
  r22's. Its record gives the table against release 1.0 and the hand-off checksums.

.. list-table:: Release 1.1 (runs r22 and r23) against release 1.0 (runs r16 and r18)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup at SS, way, repair, top, flat
     - +43.8, +195.9, +18.5, +19.9 ps
     - +25.1, +180.0, +28.7, +21.2 ps
   * - hold at FF, way, repair, top, flat
     - +12.4, +9.8, +12.2, +10.2 ps
     - +12.9, +9.4, +12.4, +5.9 ps
   * - tap spread extracted, flat, SS
     - 2.6 ps
     - 17.4 ps
   * - insertion and skew, flat, SS
     - 433.5 to 464.1 ps, 30.6 ps
     - 450.5 to 514.2 ps, 63.7 ps
   * - hold buffers, top, way, repair
     - 3.32%, 4.87%, 5.44%
     - 7.22%, 5.12%, 5.52%
   * - IR drop through the top and a way, VDD and VSS
     - 1.84% and 2.05%
     - 1.99% and 1.96%
   * - standard cells placed and final, spares apart
     - 59,869 and 69,884
     - 59,965 and 72,648
   * - spare cells
     - 1,390
     - none

What later releases corrected:

- At the release commit ``make model`` fails on its own recipe at the first weakened variant,
  whose expected error stopped the recipe before the exit status was tested. Commit 462fe32
  fixes the recipe, and the models then passed (run r23's record).
- The result's uncorrectable flag and the full repair queue follow the rules that release 1.2
  changes.
- The SRAMs' clocks are not gated, which release 1.3 corrects.
- The strip keeps three plain channels of 12.012 um, which release 1.7 corrects.
- Every level carries the logic without function that release 1.9 takes out.

Release 1.0
-----------

Release 1.0 is the first release, at the specification's 1.06 GHz (943 ps). It closed the
specification, the protocol models, the RTL of every level (frozen as of commit a670c33), the
testbench with twelve runs passing and every SRAM write checked, every level placed, routed and
streamed to GDS with its hand-off views and integration notes, the scripted H-tree with its
tap report, clock trees matched across the levels, SIGNOFF PASS at every level, flat timing
with extracted parasitics in both modes, and the project's own checks. Its partitions' chains
follow their clock tree, and hold is repaired to its margin on the extracted wires (run r16's
record).

The flow repeats exactly at a fixed ``FLOW_THREADS``. At eight threads, runs r14 and r15 gave
equal figures, and runs r16 and r18 gave byte-identical databases.

Commits and runs:

- Release commit 7993a61, record commit 7eebbbf.
- Runs r01 to r15, from the first synthesis to ``make signoff`` from a clean checkout. Run r07
  found 107 tracks of overflow in the way's SRAM pin channels, which moving the mirror compare
  out of the channels took to 0.
- Run r16, scan chains along the clock tree, hold margin and scan port budgets. ``make
  signoff`` in the working tree at commit 0872f8d gave SIGNOFF PASS at every level and wrote the
  sign-off record.
- Run r17, the worst paths of the final databases (run r16).
- Run r18, release 1.0. ``make signoff RELEASE=1`` from a clean checkout of the release commit
  gave SIGNOFF PASS at every level under the release bars, with databases byte for byte run
  r16's. Its record gives the figures and the hand-off checksums.

Release 1.1's table above gives release 1.0's figures (runs r16 and r18).

What later releases corrected:

- The H-tree is balanced on placement estimates and the router moves its taps, so the tap
  spread is 17.4 ps of the 20 ps limit (run r16). Release 1.1 draws the tree (2.6 ps, run
  r22).
- No level holds spare cells, which release 1.1 adds.
- The top's own chains are stitched by place, and its hold buffers take 7.22% of its cell area
  (run r16). Release 1.1 stitches them along its tree (3.32%, run r22).
- The result's uncorrectable flag and the full repair queue follow the rules that release 1.2
  changes.
- The SRAMs' clocks are not gated, which release 1.3 corrects.
- The strip keeps three plain channels of 12.012 um, which release 1.7 corrects.
- Every level carries the logic without function that release 1.9 takes out.
