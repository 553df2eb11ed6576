Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. R1 to R15 were fixed in the plan
before design work began. A second reading of the plan added S1 to S3, whose
fixes are all in the interface specification of the first commit (1d6aea4),
which holds the package and the wrappers but no other RTL. The plan itself was
committed together with the way's RTL (3681957), and this table after the RTL
of every level (01f59ef). The last column names the test or run that covers
each finding.

- S1: ``CTRL.ENABLE`` and the seed-write rule are in the interface
  specification from 1d6aea4, in the plan from 3681957, and in the top's RTL
  from 10370a1.
- S2: the mirror check on every eighth lookup is in the interface
  specification from 1d6aea4, and in the plan and the way's RTL from 3681957.
- S3: the three-edge wait and cancel of the APB slave is in the interface
  specification from 1d6aea4, in the plan from 3681957, and in the top's RTL
  from 10370a1.

Release 1.2's change to the uncorrectable flag and the repair queue got the same review, by
a reader with no part in it, on the patched specification, models and RTL and on the ECO's
gate changes. It worked through a full queue whose head leaves before, at and after a write
decision, two ways reporting at a full queue, an arrival equal to the leaving head, the age
and 12-write window of a request in the freed place, the dropped-event backlog's bound, a hit
with a slot failed in both copies in the same or another way, a miss, a scrubbing lookup, and
the counter event against a counter write, and found the RTL and both gate changes in
agreement with the specification there. E1 to E4 are its findings, fixed in the patches
before the release runs.

Release 1.3's SRAM clock gates got the same review, by a reader with no part in them, on the
specification, the RTL change, the way's tree stage and the power plan, with the first
layout of the way. It worked through eight lookups in a row, a primary parity failure and
the mirror's read in the retry slot, a write bubble, a scrubbing lookup, the first lookup
after a core reset with each gate's latch unknown (the four-state run), scan shift and
capture, the enable's setup at SS and the SRAMs' input hold at FF, the IR floor against the
power figures and the mutants of each gate, and found the gates opened exactly in the cycles
that the specification gives. G1 to G5 are its findings.

Release 1.4's move to 833 ps got the same review, by a reader with no part in the plan, on
the plan's section "The 1.20 GHz grade", the RTL and flow changes and release 1.3's
databases timed at 833 ps. It worked through the worst path of each class at SS, hold at FF
on short paths and at the learn outputs, the SRAM's input setup and gate enables with the
SRAM's lead, the learn output's 318 ps, the partitions' budgets, the SLVT share's leakage,
the IR floor, the counters' rules in the interface note and the learn port's change cycle by
cycle. H1 to H6 are its findings. The four timing findings were also found in development
runs r34 to r37 and fixed before the sign-off run.

Release 1.5's quad outline got the same review before its first layout, by a reader with no
part in the plan, on the plan's section "The quad outline", the quad's settings and scripts,
its floorplan and grid as built, the partitions' abstracts and release 1.4's strip figures. It
worked through the die area and the column's width against the stations, the repair partition
and the pins, the flipped ways' pin heights, the H-tree's taps and buffer space, each port
class at 833 ps with the quad's wire lengths, hold at FF at the partition ports, each
partition's budgets and the way's ``scan_in`` minimum, the north band's load and the IR drop
with the quad's bumps. Q1 to Q6 are its findings, all fixed in the plan or the settings
before the first placement.

Release 1.6's three-slot derivative got the same review before its first layout, by a reader
with no part in the plan, on the plan's section "The three-slot derivative", the interface
specification's three-slot rules, the RTL at three slots, the derivative's settings,
configurations and bump file, and release 1.5's figures. It worked through an insert, a delete,
a move with slot 3 and a move with old slot 3 at three slots (and an insert or delete with old
slot 3), a parity retry and a repair in each of slots 0 to 2 and the clear sweep over six SRAMs,
the bench's runs at both sizes, the way's outline, pin channels, bands and pins, the strip's
arithmetic and the channel rule, each port class and hold at FF with the new wires (the way's
``scan_in`` minimum among them), the tap arrivals, insertion and skew, and IR, power and the
2 mW floor with the derivative's bumps. D1 and D2 are its findings, fixed in the plan, the
bench and the top's floorplan before the first layout. D3 to D6 are what the bench gained for
the derivative, written from the interface specification by an engineer who did not write
the RTL. The four-slot runs keep every check and print what they printed before.

Release 1.9's removal of logic without function got the same review, by a reader with no
part in it, on the plan's section "Release 1.9: area recovery", the verification note's
arguments and the RTL change, after the first layouts. It worked through resets of each
domain alone and in mid-traffic, the first lookup after the reset and after the sweep, each
way's reset against the delay line's and the stations' resets, scan shift, a write slot, a
scrub, a retry, repair requests at a full queue, every reader of the ``wr_`` fields, and the
four-state run with the registers that lost their reset. It compared ``response_due`` with the
old ``rsp_valid`` in every cycle of eight of the bench's runs at four slots and three at three
slots and found them equal outside the stations' reset. A1 to A3 are its findings.

Release 1.10's changes got the same review, by a reader with no part in them, on the plan's
section "Release 1.10: margins taken back at their causes", the way's new ``scan_in`` minimum and
the flow's changes, with sessions of its own on the development layouts of run r57. It worked
through the top's hold check at every way copy's ``scan_in`` pins at both corners and in both
modes, the hold buffer recovery's floor rule on each scan input, the flow's raised hold needs
and their restore, the nets that the scan chain rule reaches, and the long-run correction on
clock nets. B1 to B3 are its findings. None of the changes went into release 1.10's layouts
(the plan, section "Release 1.10: margins taken back at their causes", As built).

Release 1.11's change to the APB handshake (row K1) got the same review, by a reader with no
part in it, on the RTL change, the interface specification's clocks and resets and the
crossing waivers. It worked through a core reset in each cycle of a core-register read, of a
write and of a refused seed write, an APB reset at each edge of an access with a master that
drops its transfer and one that holds it, both resets together, a core reset during an APB
reset, the four-state power-up, scan shift and capture, back-to-back accesses and the clock
ratios of 833 and 943 ps against 4.0, 5.3 and 6.0 ns, in simulation of the handshake's units
at 700 positions 0.1 ns apart, and found no wrong outcome at the ports. K2 to K4 are its
findings, fixed before the layouts of release 1.11.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One CRC polynomial with four seeds: two keys that share a bucket in
       way 0 share one in every way, and a random fill first fails at about
       47% load.
     - high
     - A different CRC-16 polynomial per way (0x1021, 0x8005, 0x8BB7,
       0x3D65), each seeded.
     - bench run ``test=order`` (keys colliding in way 0), bench run
       ``test=fill``
   * - R2
     - With the SRAM row along the north edge, one pin channel opening must
       pass 526 to 654 nets through about 364 tracks.
     - high
     - SRAM row across the middle of the way, request band south and
       response band north, SRAMs flipped so that each opening passes about
       150 nets.
     - global route of ``emt_way`` (``make groute-emt_way``): 107 tracks over
       at first, because each channel also carried the mirror compare's key;
       no overflow once that compare moved to the response band
   * - R3
     - SRAMs come up with random words that fail parity, so every lookup
       after power-up is uncorrectable and ``res_hit`` is unknown.
     - high
     - Clear sweep of all 256 addresses of all 32 SRAMs after every core
       reset, with the ports held not ready.
     - bench runs ``test=reset_core`` and ``test=reset_both``, four-state
       reset simulation (``make xprop``)
   * - R4
     - Registers behind a clock gate whose enable is low during reset never
       take their reset value, so injection or seeds survive a core reset.
     - high
     - Every clock gate's enable includes the synchronized reset, but for the
       gate of the APB slave's captured access, whose registers have no
       reset (row K1).
     - bench run ``test=reset_core`` (injection set, core reset in
       mid-traffic, then checked off)
   * - R5
     - Slot 0 bad in both copies and slot 2 bad in the primary: "lowest
       failing slot" writes back slot 0's bad mirror and never repairs
       slot 2.
     - high
     - Repair the lowest slot with one bad and one good copy. Double
       failures are flagged and counted, never written back. The sequencer
       drops any write-back whose word fails parity.
     - bench run ``test=parity`` (double errors)
   * - R6
     - The hazard window was counted at the issue stage, so 13 writes sent
       back to back let a stale write-back through.
     - high
     - The age is the sequencer's own count of sent writes minus the
       request's tag.
     - Murphi pipeline model, bench run ``test=parity`` (12 and 13 writes before the decision)
   * - R7
     - With writes allowed back to back while no lookup waits, a burst after
       an idle spell gets 6 lookups in its first 8 cycles.
     - high
     - At most one write in any 8 consecutive cycles, always.
     - bench run ``test=burst``
   * - R8
     - A lookup delayed by a write takes 13 cycles, and a context delay line
       started at acceptance pairs results with the wrong context.
     - high
     - The context travels with the key and the delay line starts at issue.
     - every bench run checks context and order of every result
   * - R9
     - A hot key with one bad bit raises a request on every lookup until the
       first write-back lands, and each one takes a write slot.
     - medium
     - Write-backs enter the hazard buffer, so later requests are dropped,
       and equal requests are merged at enqueue.
     - bench run ``test=parity`` (hot key gives one write-back)
   * - R10
     - Eight writes to one bucket inside the window bring a 3-bit version
       back to its old value, so a version compare reissues a deleted key.
     - medium
     - The drop decision uses sequence numbers only.
     - Murphi message model, bench run ``test=order`` (more writes to one
       bucket than versions)
   * - R11
     - An APB write with a core reset pulse shorter than the APB side's
       detection time completes with an error while the core performs it.
     - medium
     - Minimum reset lengths of 32 core cycles and 4 APB periods, and the
       core acts only on a request seen low since its reset ended.
     - bench run ``test=reset_both`` (resets at minimum length in each cycle
       of a transfer)
   * - R12
     - The station to partition hold budget leaves out tap spread and
       matching, so about 1,700 bits need delay cells in the top.
     - high
     - The partitions' port budgets carry the interface hold need (about
       85 ps at SS, 60 ps at FF).
     - flat hold at FF on the extracted final databases of every level:
       +10.2 ps (runs r22 and r23); hold buffers 3.32% of the top's cell area,
       4.87% of the way's and 5.44% of the repair partition's (runs r22 and
       r23). The scan ports carry no such need, since they meet no station.
   * - R13
     - The strip widths add to 758 um, not 790, leaving the centre column off
       the root.
     - medium
     - The strip is re-derived as 770 by 154 um, symmetric about the root.
     - floorplan targets script in CI
   * - R14
     - First learn registers at the west edge sit farther from the top tap
       than any H-tree branch, leaving 15 ps for way latencies within the
       skew target.
     - medium
     - The first learn and completion registers stand in the W0 to W1
       channel.
     - insertion and skew script on flat timing: 150.8 ps of skew at first
       (run r12); with every level matched to the way's tree, insertion 433.5
       to 464.1 ps and skew 30.6 ps (runs r22 and r23)
   * - R15
     - Adding 2 mW per SRAM on top of the Liberty's 2.9 mW models about 5 mW
       per SRAM.
     - medium
     - Each SRAM is modelled at no less than 2 mW, with ``macro_mw`` making
       up only what gated SRAMs fall short of.
     - IR runs: way 0.66% with every SRAM at 2.99 to 3.00 mW (run r11),
       repair 0.13% and top 1.42% of its 2.0% share, with each way at its
       own run's power (runs r22 and r23)
   * - S1
     - After a core reset the seeds return to their reset values while the
       learn engine is still offering commands. A waiting insert is written
       to the bucket of the reset seed before software can restore the seed,
       so the key is never found again.
     - high
     - ``CTRL.ENABLE``, cleared by core reset, holds ``lrn_ready`` low until
       software sets it after restoring the seeds, and seed writes fail while
       it is set.
     - bench run ``test=reset_core``
   * - S2
     - A bit flip in a mirror copy is never seen while its primary passes,
       so a later primary error finds both copies bad and the entry is lost.
     - high
     - Every eighth lookup also reads and checks all mirrors, a bad mirror
       beside a good primary is written back from the primary, and every
       write-back updates both copies.
     - bench run ``test=parity`` (mirror-only errors)
   * - S3
     - An APB reset just before a write edge lets the slave capture a
       half-cleared address or data word and pass it to the core, which
       changes a seed while entries are valid.
     - medium
     - The slave waits three APB edges after capturing a core-register
       access and cancels it if its synchronized reset has become active.
     - bench run ``test=reset_apb`` (APB reset in each cycle of a write)
   * - E1
     - Release 1.1's bench on the patched RTL still expects the flag on a hit
       and fails its parity and workload runs, and no bench case reaches the
       queue's new rule.
     - high
     - The bench patch: the reference model flags only misses, double-error
       cases with hits, misses, scrubs and a counter write, and four
       freed-place cases.
     - bench runs ``test=parity`` and ``test=repair`` on the patched copy,
       and ``make eco-bench-unpatched``, in which every new case fails on
       release 1.1's RTL (run r25)
   * - E2
     - The verification note argued mutant 97, in the age that the last entry
       forms in a cycle with a pop, invisible, because such an arrival was
       lost. In release 1.2 that age is the freed-place request's.
     - medium
     - The note is rewritten, and the rewrite case (a write to the request's
       slot 13 writes after its lookup) kills the age mutants there.
     - mutant draw of the repair partition on the patched copy (run r25)
   * - E3
     - The specification gave no edge at which a request meets the queue or
       the head leaves, so "at the same edge" could not be checked at the
       ports.
     - medium
     - The interface note fixes both edges and says that every request taken
       adds one to ``REPAIR_WRITTEN``, ``REPAIR_DROPPED`` or ``REPAIR_LOST``.
     - freed-place cases of ``test=repair``, which must find one departure
       edge that explains every trial (run r25)
   * - E4
     - The flag rule rested on a move's two places carrying the same index,
       which the learn command does not require.
     - low
     - The rule rests on the ordering rules instead: during a move a lookup
       may hit either place.
     - specification only
   * - G1
     - The power report took the saving off a second time on a gated run,
       since it assumed free SRAM clocks, and no script held the least SRAM
       with ``macro_mw`` to the 2 mW floor that the plan promised.
     - medium
     - The report checks on a gated run that each SRAM's clock toggles in
       exactly its accessed cycles, takes its power as measured, fails where
       the least SRAM with ``macro_mw`` is under 2 mW, and gives the workload
       power without the floor against the targets.
     - ``make power-report`` and ``make power-report-selftest`` (an SRAM
       clock at the full rate, a floor of 1.0 mW) in ``make signoff`` (run
       r29)
   * - G2
     - The bench passes with the gate's enable tied to 1 and with its test
       enable tied to 0 or 1, so it cannot see an always-open gate or SRAMs
       left unclocked in scan shift.
     - low
     - The bench is locked for this release. The power report's toggle check
       sees an always-open gate, equivalence sees the enable tied to 1, and
       the scan shift simulation counts every SRAM's clock edges in shift.
     - ``make power-report`` and ``make scan-shift`` (run r29), and
       ``make scan-shift-selftest`` with a gate's test enable tied low (CI);
       the verification note lists the mutants that the bench cannot see
   * - G3
     - The interface note said that the read registers take the SRAM's output
       in capture, but they have gates of their own, enabled only on reads.
     - low
     - The note says that they take it only where their own gate's enable
       flip-flop holds 1.
     - specification only
   * - G4
     - The plan put the gate's clock pin about 70 ps ahead of the flip-flops,
       but the gate driving the SRAM pin takes 64 to 73 ps, so it leads by
       110 to 125 ps.
     - low
     - The plan gives the measured delay and lead, and the enable's setup
       slack of over 500 ps.
     - ``make worst-paths``, worst path into each gate's enable (run r29)
   * - G5
     - The integration notes still said that no power is added for the SRAMs
       in the IR run.
     - low
     - The notes give the IR floor of 1.60 mW per SRAM and the IR figures of
       the gated layout.
     - IR runs of every level (run r29)
   * - H1
     - 144 of the 148 first learn register inputs failed by up to 49 ps at 833 ps, through a
       delay cell that repair had used on the port's slow edge (152 ps at SS), and the plan
       listed no fix for it. The load enable added 148 selects to ``accept``.
     - high
     - Each learn input gets a strong receiving buffer that repairs keep, and the first
       learn register loads in every cycle, since the learn station samples it only after
       an accepted command.
     - top and flat timing (runs r38 and r39); the locked bench on RTL and netlists
   * - H2
     - The way's ``scan_in`` paths failed on two delay cells for hold (124 to 132 ps), not
       on wire, so the new chain starts did not reach the cause.
     - medium
     - The way's ``scan_in`` minimum is 20 ps, from the top's measured wire less the branch
       skew, in both modes.
     - way sign-off slack and flat hold into each way (runs r38 and r39)
   * - H3
     - The learn outputs still failed flat timing by 9 to 70 ps with the one-level earlier
       clock, since flat timing removes only 4.8 ps of common clock path against the top
       level's 39.9 ps.
     - medium
     - Each learn output's port buffer becomes a strong driver at the channel's edge, with
       the buffers ahead of it removed. The registers stay on the top's tree.
     - flat timing at SS (runs r38 and r39)
   * - H4
     - ``lrn_ready`` has a 515 ps path in and out, and its early clock took 34 ps from its
       input side, which was already short.
     - medium
     - No learn register is clocked early. The plan derives the two-sided budget, and
       ``lrn_valid`` only selects ``lrn_ready``'s next value.
     - top and flat timing (runs r38 and r39)
   * - H5
     - The plan's IR figures quoted VSS's better rail, VDD.
     - low
     - The plan quotes VSS, the worse rail, with the stacked drop, and gives the floor's
       margin as 0.03 mW.
     - IR runs of every level (run r39)
   * - H6
     - The partition budget tables and the gate enable's slack still gave release 1.3's
       figures, and a settings comment had slipped.
     - low
     - The tables, the text and the comment are updated.
     - document and settings review
   * - Q1
     - The learn pins spanned y 134 to 183 um while the learn port's strip spans 140 to 165 um,
       so 155 of 160 ``lrn_cmd`` wires ran 169 to 187 um, not the strip's 172 um, which
       costs about 8 to 12 ps at sign-off on the block's tightest input.
     - medium
     - The pins face the strip. The first layout then showed learn wires on neighbouring
       tracks taking up to 35 of 40 fF from each other, so the pins spread over 55 um and
       the learn port's nets route at twice the width and spacing on M4 to M7.
     - top sign-off and flat timing of the quad (runs r42 and r43)
   * - Q2
     - The H-tree's centre is the mean height of all five partition clock pins, y 174.6 um,
       not 152.5 um, so the branches are 33, 78 and 91 um long, not equal, and the expected
       arrivals rested on the wrong shape.
     - low
     - The plan gives the script's geometry and its expected arrivals.
     - tap report of the quad (runs r42 and r43)
   * - Q3
     - The plan left the hit merge and counters to the placer south of the request band, 79
       um or more from the repair partition's south edge, where ``rep_*`` and ``evt_*``
       budgets assume 40 um (190 against 180 ps in, 152 against 140 ps out).
     - low
     - The registers that drive ``rep_*`` and take ``evt_*`` are fenced under the repair
       partition's south edge, within 28 um.
     - flat timing into and out of the repair partition (runs r42 and r43)
   * - Q4
     - The plan's scan wire lengths were wrong: 168 to 403 um to the ways' scan ends, not 206
       to 360 um, and 171 to 173 um to the repair partition's.
     - low
     - Corrected. Both stay within the budgets' 620 and 380 um, and the shortest ``scan_in``
       wire, 207 um, still meets the 20 ps minimum.
     - flat timing into the ways (runs r42 and r43)
   * - Q5
     - The quad has 42 VDD bumps against the strip's 45 on the same area, so its VDD drop
       scales to about 1.50% and the stacked drop to about 2.02%, not 1.9 to 2.0%.
     - low
     - The plan states the lower density and the scaled estimate.
     - IR run of the quad (run r43)
   * - Q6
     - The specification fixes a 5:1 strip, and the plan did not say how the quad stands
       beside it.
     - low
     - The plan says that the strip stays the block's outline and default, and that the quad
       is a second layout of the same frozen design under the same limits, handed off as
       ``emt_top_quad``.
     - the plan's section "The quad outline"
   * - D1
     - The fill run requires 3,000 entries in the worst of its four fills. At three slots the
       fills first fail after 2,427 to 2,556 of 3,072 entries, so the run fails at every seed,
       and the one-polynomial case (at most 1,550) can no longer fail its check.
     - medium
     - The floor follows the table's size, 3,000 entries at four slots as before and 2,250 at
       three, between the one-polynomial case and the worst fill at either size.
     - the fill run of the three-slot bench
   * - D2
     - The top's floorplan rounds each way's origin to the 0.048 um pitch on its own. With the
       way's 143.694 um, which is not a whole number of pitches, W0 to W1 and W2 to W3 came to
       12.018 um, over the specification's 12 um; the four-slot strip already has 12.012 um
       between W0 and W1 and between W1 and the repair partition.
     - low
     - The derivative places its ways from the repair partition outward, each at most one
       channel from its neighbour on the pitch (11.970 to 11.976 um). The four-slot strip keeps
       release 1.5's placement, so that its databases stay that release's, and its two
       channels 12 nm over are listed open.
     - the derivative's floorplan log (run r45)
   * - D3
     - The testbench instantiated only ``emt_top``, so the benches of ``emt_top_quad``,
       ``emt_top_s3`` and ``emt_way_s3`` could not build.
     - high
     - The testbench module instantiates the top that the build's defines name.
     - bench check of every design description (run r45)
   * - D4
     - The reference model, the SRAM check (32 SRAMs) and the slot choices were fixed at four
       slots, so at three slots they would write and judge a slot 3 that the derivative lacks.
     - high
     - ``SLOTS`` comes from the design's package. The check expects 24 SRAM models at three
       slots and fails on a model that stands for SRAM 6 or 7.
     - bench runs of both three-slot designs; the count fails a four-slot design built with a
       three-slot model
   * - D5
     - Nothing tested that commands naming slot 3 are rejected and write nothing, or that an
       old slot of 3 is ignored on an insert or delete.
     - high
     - Slot 3 cases in the parity, repair and random runs at three slots: status 1 in order,
       no counter change, both copies of every slot unchanged.
     - parity, repair and order runs at three slots; seen to fail on four faulty copies of the
       bench
   * - D6
     - The three-slot way's mutant 110 (the reset value of ``scrub_c5`` inverted) survives,
       with the four-slot way's three known survivors under new numbers.
     - low
     - None in the design. A trial bench that checksums every output port in every cycle saw
       no change from any of the four over the twelve runs, except mutant 100 before reset has
       acted. It is a trial, not a proof, and the bars (29 of 30, 17 of 20) are met.
     - mutants of ``emt_way_s3`` (run r45)
   * - C1
     - No check measured the channels between partitions. The top's floorplan check tested
       that the partitions lie inside the die, apart, fixed, turned and with their pins on
       tracks, but not the gaps between them, so the strip's plain channels of 12.012 um (W0
       to W1, W1 to the repair partition and W2 to W3) passed every release from 1.0 to 1.6,
       and review row D2 counted two of them by hand.
     - medium
     - The top's floorplan check measures every plain channel of the top to the database unit
       and fails on any over 12 um. A gap that holds the top's own logic rows is left out only
       where the settings name it with its reason, and the check prints it. Release 1.7 places
       the strip's ways from the repair partition outward (11.964 to 11.976 um).
     - the channel check, failed on release 1.6's strip and passed on its quad and derivative
       (run r48), in CI on every top that CI places and in ``make signoff`` on every top; its
       faulty copy with W0 moved west fails it
   * - L1
     - The learn nets of the quad and of the derivative carry the rule of twice the width and
       spacing, but the router drew each straight M6 run from a west pin as one tapered
       segment at the default width: all 27.7 mm of the quad's learn M6 and 24.6 mm of the
       derivative's (run r47's databases). The plan and the integration notes described wide
       wires that were not there.
     - low
     - Timing was signed off on the wires as drawn, so no figure was wrong. Release 1.8 gives
       the derivative the strip's rule, twice the spacing at single width, which the router
       draws along the whole run (16 um of 24.5 mm tapered at the pins). The quad keeps
       release 1.5's databases and their single-width wires, and its documents say so.
     - the learn nets by layer and taper in run r51's record; the learn inputs at the top's
       sign-off (run r52)
   * - A1
     - Once ``rsp_valid`` went, the way pipeline's lookup flags of cycles 6 to 8 and the
       merge's ``lookup_c8`` input drove nothing, and the comment on the flags without reset
       gave the wrong edge (the fifth; the flag of cycle 8 was known from the sixth).
     - low
     - The three registers and the port were taken out. Synthesis had already dropped them, so
       both ways' synthesized netlists are byte for byte the same. The comment gives the third
       edge, by which the remaining flags are known.
     - both ways' synthesized netlists before and after; the four-state run
   * - A2
     - The interface note, the plan and the integration notes still said that every register
       is reset, and the plan's reset derivation counted 6 edges.
     - low
     - Each names the way's pipeline registers of cycles 4 to 8 as the exception, and the plan
       gives 8 edges for them, within the 32 cycles specified.
     - the reset runs of the bench and the port stream comparison
   * - A3
     - A repair request presented at the repair partition's own pins 15 writes after its tag
       reaches the head at age 15, not stale, and after one more write at 0. Release 1.8 held
       it at 13 and dropped it. Entry 7 can wrap in the same way once more than one write
       passes a full queue. The top cannot present either case.
     - low
     - No RTL change. The plan's partition budgets state the two properties of the top that
       the repair partition relies on at ``rep_*`` and ``wr_*``, and the queue's unit test lists
       entry 7's case as a miss.
     - the port stream comparison (no difference in 24 runs); the queue's unit test with its
       full-wait variant
   * - B1
     - The floor rule took a hold buffer out where the worst hold slack less the buffer's early
       delay kept the floor, but the worst slack of a way's scan input is the slow corner's and
       the early delay the fast one's. ``scan_in[2]`` through a BUFx2 read 10.7 ps at SS and
       14.7 ps at FF, the rule predicted -0.3 ps, and taking the buffer out gave -9.1 ps at SS.
     - medium
     - Under the floor rule a buffer's cost is its late delay at the slow corner, the most that
       its removal can take at any corner. The change was not taken into release 1.10, whose
       ways are release 1.9's.
     - the ways' slack check on run r57-13 (hold +11.5 and +9.8 ps at SS)
   * - B2
     - The scan chain nets' rule, twice the width and spacing on M4 to M7, was drawn as tapered
       default-width wire on all 763 segments of the 140 ruled nets, so the plan's reason (half
       the resistance) was not in the layout.
     - medium
     - The rule is twice the spacing alone, which the router draws, as on the learn nets. The
       plan and run r57's record say what the wide rule did. The rule was not taken into
       release 1.10.
     - the strip's DEF of run r57-16: 1,376 of the 1,682 M4 to M7 segments of the 136 ruled
       nets drawn with the rule, 306 tapered at their pins
   * - B3
     - The long-run correction on clock nets stays in place when the constraints are read
       again, so the port budgets' reference register is chosen on corrected clock arrivals
       (``lrn_valid`` hold 1.8 ps and ``res_valid`` setup 10.0 ps apart from the uncorrected
       choice), and the correction also reaches the APB clock's long runs.
     - low
     - No change, since the sign-off's extraction gives those runs the longer delay, so the
       corrected arrivals are the nearer to the sign-off's, and no APB clock path is among the
       worst at any top's sign-off. The correction was not taken into release 1.10.
     - the learn and result ports at the tops' slack checks of run r57
   * - K1
     - A core-register read cut by a core reset completes without ``apb_pslverr`` and with
       ``apb_prdata`` 0, and a seed write refused because ``CTRL.ENABLE`` is set completes
       without ``apb_pslverr``, when ``rst_n`` falls in a window of about two ``apb_pclk``
       periods late in the access (clk 41 to 49 of the access at 833 ps). The core reset
       cleared the response with its acknowledge and ready in one edge, while the APB slave
       still saw both high through its synchronizers for two edges and took the cleared
       response. The crossing waiver's reason, held while the acknowledge is high, was untrue.
     - high
     - The core's response (``core_rdata``, ``core_error``) and the APB slave's captured
       access (``core_select``, ``core_write``, ``core_wdata``) have no reset and hold their
       value until the next access, since the other domain can still see their request or
       acknowledge for two edges after a reset of their own domain clears it. The waivers give
       this as their reason.
     - bench run ``test=reset_core``, with a core reset in each clk cycle across a read of
       SEED0, a read of CTRL and a refused seed write (184 positions), which fails on the old
       RTL at 9 positions of each
   * - K2
     - With the response out of reset, the core still loaded it in an edge that its reset
       took, and in four states its action was unknown during the reset, so the four-state
       run passed its fault case of the seed gate without its reset term.
     - medium
     - The core acts only outside its reset.
     - the four-state run and its fault cases (``make xprop-selftest``)
   * - K3
     - The captured access was loaded at each edge of an APB reset in which a master held its
       transfer, so the waiver's reason, loaded only at capture, was untrue. No load came
       within 4 ns of the request's fall, so the core never took it.
     - low
     - The gate of the captured access opens only at a capture outside the APB reset.
     - the review's simulation of the handshake's units, since no port shows the load
   * - K4
     - Two outcomes in the interface specification were wrong: a core-register access and a
       core reset gave ``apb_pslverr`` unless the access completed first, but a read could
       complete without error after the core's registers were reset, and an access cut late by
       an APB reset lost its completion, but one that a master held through the reset could
       still complete in the first three edges of the reset.
     - low
     - The specification gives both outcomes as the RTL makes them.
     - the review's simulation of the handshake's units
