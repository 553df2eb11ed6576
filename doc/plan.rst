Briarpatch-EMT plan
===================

Briarpatch-EMT is a dual-copy hashed exact-match lookup table for a switch
ingress pipeline, built in ASAP7 for a 1.20 GHz core clock (833 ps), its release 1.4 grade
of the specification's 1.06 GHz (943 ps), which release 1.3 meets. It holds
4,096 entries in four ways of 256 buckets with four slots each, and serves one
lookup per cycle. Every entry is stored in a primary and a mirror SRAM, so a
parity error in the primary is served from the mirror and repaired in the
background. The block is one of 16 in the switch, four per ingress pipeline,
and sits in a strip between the packet parser (north) and the action stage
(south).

The ports, registers and ordering rules are specified in the Briarpatch-EMT
interface note. This note covers the structure, the floorplan, the clocking
and the budgets.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 10 10

   * - Level
     - Instances
     - Contents
     - Cells, final in release 1.1 (estimate)
     - SRAMs
   * - ``emt_top``
     - 1
     - lookup input and skid buffer, issue stage with the write count and
       four seeded CRC-16 hashes, request and response stations, context
       delay line, hit merge, result register, APB slave with synchronizers,
       configuration, error-injection and counter registers, learn port
       stations and credits
     - 13,223 (12,000)
     - 0
   * - ``emt_way``
     - 4
     - request register, SRAM control, read registers, parity check and key
       compare per slot, retry control, write data path, slot merge,
       response register, clear sweep
     - 11,615 (20,000)
     - 8
   * - ``emt_repair``
     - 1
     - learn command queue, repair queue, hazard buffer of 12 writes, write
       sequencer with its own four CRC-16s, completion return
     - 10,201 (20,000)
     - 0

The way and the repair partition are hardened blocks, so their sizes are
package constants and never parameters of an instance. Slots per bucket
(``SLOTS``) is 4.

The table gives each level's final cell count in release 1.1 (run r22) with, in brackets, the
estimate that the floorplan started from. The measured counts in full are below: logic cells
after synthesis (buffers and ties aside, as the sign-off size check counts them), and standard
cells with a signal pin in the placed and in the final database (fillers, taps and decaps
aside), from ``make check-targets check-targets-final``. Spare cells are left out of every
count and the flip-flops (20 at the top, 16 in each way, 18 in the repair partition).

.. list-table:: Measured size (release 1.1, run r22)
   :header-rows: 1

   * - Level
     - Instances
     - Flip-flops
     - Synthesis
     - Placed
     - Final
     - SRAMs
   * - ``emt_top``
     - 1
     - 2,730
     - 8,150
     - 11,519
     - 13,223
     - 0
   * - ``emt_way``
     - 4
     - 2,765
     - 8,768
     - 9,989
     - 11,615
     - 8
   * - ``emt_repair``
     - 1
     - 3,272
     - 8,017
     - 8,394
     - 10,201
     - 0
   * - whole block
     -
     - 17,062
     - 51,239
     - 59,869
     - 69,884
     - 32

In release 1.1 (run r22) the block is about two thirds of the 112,000 cells estimated as
placed, and each level under half of its estimate at synthesis. About a third of every level's
cells are flip-flops, and the logic between them is shallow. The way holds its read, compare
and response registers, and its parity checks and key compares map onto 431 full adders, 657
XOR cells and 1,247 AOI, OAI and multiplexer cells in release 1.0's synthesis (run r15). The
repair partition is mostly queue entries, registers behind 2,216 AOI, OAI and multiplexer cells
(release 1.0, run r15) that select and shift them, and its four hashes and the hazard compare
are small beside them. The top's stations and delay lines are registers with little logic
between them. The function is complete at four slots, the largest accepted, and no logic is
added to reach the estimate. Placement adds buffers, and the clock trees and hold repair add
the rest up to the final counts.

Lookup pipeline
---------------

A lookup takes 11 cycles from issue to its result, whether or not a primary
read fails, because the retry read of the mirror has a fixed slot. From
acceptance that is 12 cycles, or 13 when a write took the issue slot or held
back the lookup ahead. The 18-cycle bound of the requirements leaves 5 cycles
for stations that closure may add.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Cycle
     - Place
     - Work
   * - 0
     - top, north band
     - lookup accepted into the input register, or the skid buffer
   * - 1
     - top, north band
     - issue select between lookup and write, four hashes, issue register
       with the write count as the lookup's tag, scrub mark on every eighth
       lookup
   * - 2
     - channel
     - request station beside each way
   * - 3
     - way
     - request register drives the primary SRAMs
   * - 4
     - way
     - primary SRAMs sample (read for a lookup, write for a write slot)
   * - 5
     - way
     - primary read data registered in the pin channels
   * - 6
     - way
     - parity and key compare of four slots registered, retry decided
   * - 7
     - way
     - mirror SRAMs sample (retry or scrub read, or write)
   * - 8
     - way
     - mirror read data registered
   * - 9
     - way
     - mirror parity and compare, slot merge, response register
   * - 10
     - channel
     - response station
   * - 11
     - top, south band
     - hit merge across ways, uncorrectable flag on a miss, repair request
       select, counter events
   * - 12
     - top, south band
     - result register drives ``res_*``

The mirror port is used only at cycle 7 of a slot, by a retry, a scrub read or
a write, and a write slot carries no lookup. So a retry never meets a write.
Writes are at least 8 cycles apart, so one write data register serves all
eight SRAMs of a way.

A lookup sees exactly the writes issued before it, in both copies, because
every write updates the primary at cycle 4 and the mirror at cycle 7 of its
own slot, the cycles at which a lookup reads them.

Hashing
-------

Each way hashes the key with its own CRC-16 polynomial (0x1021, 0x8005,
0x8BB7, 0x3D65), seeded from its register, and takes the low 8 bits. One
polynomial with four seeds would not serve, because a CRC is affine in its
initial value: two keys that share a bucket in one way would then share one
in every way.

The seeds may change only while the table holds no valid entry. We enforce
this with ``CTRL.ENABLE``: a core reset clears it and empties the table,
learning waits for it, and seed writes fail while it is set.

Writes and repair
-----------------

All writes enter the lookup pipeline at the issue stage in place of one
lookup. The write sequencer in the repair partition sends at most one write
in any 8 consecutive cycles, always, so at least 7 of 8 cycles carry lookups
even in the first cycles of a burst after an idle spell. It alternates between
waiting write-backs and learn writes.

Every write updates both copies. A learn write stores the command's word. A
write-back stores the good copy's word as it was read, with its version.
Insert and delete take one write, move takes two (insert first, then delete).

The issue stage counts the writes that pass it and tags each lookup with that
count. The sequencer counts the writes that it sends, from the same reset, and
keeps the last 12 in its hazard buffer as (way, bucket, version, number). A
write-back is dropped when a write to the same way and bucket was sent after
the reading lookup, when more than 12 writes were sent since that lookup, or
when its word fails parity. Both counts are taken at the sequencer, so writes
still on the path to the issue stage are inside the window. The hazard buffer
takes each write one edge later, at its issue slot, which can delay a drop by
one edge but never a write-back, since no write is sent in the 7 cycles before
one. The age of a queued request saturates, so it never wraps back into the
window. From release 1.9 the last entry of the queue counts without
saturation, since at most one write passes a full queue before its head
leaves. The decision
uses sequence numbers only, because a 3-bit version wraps inside 12 writes.
For the same reason the hazard buffer keeps way, bucket and sequence number but not the
version that the requirements list among its fields: no decision reads it, so it would be
logic that serves no function.

A lookup that finds a bad primary and a good mirror asks for a write-back of
the mirror word. Every eighth lookup also reads all four mirrors, and a bad
mirror beside a good primary asks for a write-back of the primary word. Without
that scrub read an error in a mirror would stay hidden until its primary also
failed, and the entry would then be lost.

The repair queue keeps 8 requests in order, and a request equal to any queued
one is merged. A request that finds all 8 taken is queued when the head leaves
at the same edge, in the place that the head frees, and is lost only when no
entry leaves. The learn engine keeps each key in one place, and a lookup
during a move may hit either place as the ordering rules allow, so a hit is a
valid answer, and a slot that failed in both copies flags the result as
uncorrectable only on a miss. The interface
note gives both rules with every case.

The ordering and drop rules were model-checked in Murphi before the repair
partition's RTL was written (``make model``). The models, what they leave out
and what they found are described beside them in the model directory's notes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - SDC name
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - ``core_clk``
     - 833 ps (943 ps in release 1.3)
     - 10 ns
   * - APB
     - ``apb_pclk``
     - ``apb_clk``
     - 4 ns, asynchronous to core
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5% OCV
on cells and nets and 10% on the SRAMs, which have a typical view only.

Both resets are asynchronous inputs. Each passes a two-stage synchronizer in
its own domain, and every flip-flop is reset synchronously, because ASAP7 has
no scan flip-flop with an asynchronous reset. From release 1.9 the way's
pipeline registers of cycles 4 to 8 have no reset of their own, because each
takes a reset register of the cycle before. The registers that carry a
core-register access between the clocks have no reset either: the APB slave's
captured access (``core_select``, ``core_write``, ``core_wdata``), loaded at
each capture, and the core's response (``core_rdata``, ``core_error``), loaded
only when the core carries out an access. The other domain takes them under a
synchronized request or acknowledge, which it can still see for two edges of
its own clock after a reset has cleared the request or acknowledge at its
source, so a reset of the register's own domain must not change them then.
Each holds its value until the next access. The core acts on a request only
outside its reset, and the clock gate of the captured access opens only at a
capture outside the APB reset. Every other clock gate's enable
includes the synchronized reset, so that registers behind a gate take their
reset value.

Every SRAM's clock passes a clock gate of its own, in the SRAM wrapper, which is open in
the cycle in which the way reads or writes that SRAM. Its enable is the register that drives
the SRAM's own enable (``primary_enable`` or ``mirror_enable`` of the way), and its test
enable is ``scan_en``, as at the other gates. An SRAM has no reset, so its gate's enable does
not include the reset. The enable register is reset, so the gate is closed from the first
edge of a core reset until the sweep, which opens every gate for 256 cycles. Before that first
edge the gate's latch may hold any value, and an SRAM clocked then is written over by the
sweep. The interface note says what the SRAMs see in scan shift and capture. The power that
this saves is derived under Power.

We derive the minimum reset lengths from the synchronizer depths:

- Core reset. ``rst_n`` reaches the top's registers after the two synchronizer
  stages and one distribution register, and the partitions' registers one
  edge later, so every core register is in reset from the fifth edge after
  ``rst_n`` falls. One more edge clears every register that has a reset,
  gated ones included.
  That is 6 edges. The way's pipeline registers without a reset of their own
  are known two edges later, 8 edges after ``rst_n`` falls. The APB side must also see the core leave the ready state
  and drop its request. The core stays not ready for the whole 256-cycle
  sweep after the reset, so the reset length itself need not cover the APB
  side. We specify 32 core cycles, which is five times the pipeline need and
  more than five APB periods, so the APB side sees the reset even if the
  sweep were shortened.
- APB reset. ``apb_presetn`` reaches the APB slave after two synchronizer
  stages, and one more edge clears it. We specify 4 APB periods.

A reset of one domain alone:

- Core reset: the table is emptied by the sweep, the queues and the
  configuration are cleared, lookups and learn commands in flight are dropped
  without a result or completion, and the learn engine must start again.
  ``lkp_ready`` and ``lrn_ready`` are low during the reset and the sweep.
  The APB side keeps running and fails core-register accesses with
  ``apb_pslverr``.
- APB reset: the APB slave returns to idle, and the core configuration and
  traffic are untouched. So that an access cut early by an APB reset does
  not reach the core, the slave waits three APB edges after capturing a
  core-register access and cancels it if its synchronized reset has become
  active by then.

The APB to core handshake is a four-phase request and acknowledge over
two-stage synchronizers. The core acts only on a request that it has seen low
since its reset ended.

Full scan uses mux-D flip-flops (ASAP7 ``SDFH``, with an inverted output), one
set of chains per clock domain. Each partition has its own chains and scan
ports declared in its RTL. No chain is longer than 600 flip-flops or ends on
the first stage of a synchronizer.

Placement stitches the chains by place, and the tree stage of every level, the top included,
stitches them again along its clock tree before any timing repair. A link to the next scan
input that crosses from one clock gate's branch to another loses the common path pessimism
credit below the branch point, so at FF it needs hold buffers, while a link on one leaf buffer
does not. The walk starts at each domain's own clock port, so no chain leaves its domain. Each
chain keeps its length from placement and starts on the flip-flop nearest its scan_in port, and
only buffers that serve nothing but scan_out move with its new end. At the top this brought the
links on one leaf buffer from 744 (release 1.0, run r16) to 2,566 of 2,723, and its hold
buffers from 2,294 (7.22% of its cell area, release 1.0, run r16) to 1,724 (5.73%) in a rebuild
of release 1.0's top from its tree stage with the restitch alone (commit de40c33 on main). With
the drawn H-tree as well, release 1.1's top holds 985 hold buffers, 3.32% of its cell area
without the spares (run r22).

Floorplan
---------

The die is a 5:1 east-west strip, symmetric about the clock root at the centre
of the north edge:

``W0 | ch | W1 | ch | centre column | ch | W2 | ch | W3``

We size the levels from 0.10 um2 per standard cell on average (scan
flip-flops 0.36 um2, two-input gates 0.06 um2). A way holds eight SRAMs of
16.72 x 84 um (11,236 um2 together) and about 2,000 um2 of cells, so at 52%
utilization it needs (11,236 + 2,000) / 0.52 = 25,450 um2. With the strip's
height that is 168 x 151 um. The repair partition needs 2,000 / 0.58 =
3,450 um2, which we shape as 46 x 75 um to fit the centre column. The strip is
4 x 168 + 4 x 12 + 46 + 4 = 770 um long and 151 + 3 = 154 um high.

- The channels are 12 um wide. Each holds the request and response stations of
  the way on its outer side, and clock buffers. The two western channels also
  hold the learn and completion stations.
- The centre column is 46 um wide and centred on the root. Its north band
  holds the lookup input, issue stage and hashes under the ``lkp_`` pins. The
  repair partition sits in its middle, between the issue stage that it feeds
  and the merge that it takes requests from. The south band holds the merge,
  result register, counters and APB slave above the ``res_`` pins.
- The repair partition has its write port on the north edge, under the issue
  stage, the learn port on the west edge, and the repair requests and events
  on the south edge. The seeds take the east edge, which faces the channel,
  and pins stand three tracks apart. With the seeds beside the write port and
  pins on neighbouring tracks, the top's wires over the partition collided at
  its north edge (release 1.0, run r13).
- W0 and W1 are placed R0 with their pins on the east edge. W2 and W3 are the
  same abstract placed MY, so every way's pins face the centre.
- A way's eight SRAMs stand in one row across the middle of its height, with a
  request band of about 32 um to the south and a response band of about 32 um
  to the north. Slot s has its primary and mirror facing each other across a
  pin channel of (168 - 8 x 16.72 - 2) / 4 = 8 um, which holds the slot's read
  registers, parity check and comparator. The SRAMs are flipped so that the
  address, control and write-data pins face the request band and the read-data
  pins the response band.
- Each SRAM blocks M1 to M4 over its body and the partition stops at M5, so a pin channel is
  reached only through its two ends. Each end passes about 370 vertical tracks. We planned
  about 150 nets an end, but the slot logic takes the lookup key, sends the repair word, index
  and flags, and the placer spreads it over the channel and the response band, so 320 to 380
  nets cross a north opening (release 1.0, run r07). The mirror's key compare therefore sits in
  the merge in the response band, where the key of cycle 8 already is, and each slot takes one
  key only. With that the first global route has no overflow (release 1.0, run r07).

Partitions route M1 to M5 with their supply pins on M5. The top routes M1 to
M7 and crosses the partitions on M6 and M7. M8 and M9 carry the top power grid,
which joins the partitions' M5 straps through via stacks.

These sizes were re-derived from the first synthesis (release 1.0, run r01) and met at
placement (release 1.0, run r08).

RTL freeze
----------

The RTL is frozen as of commit a670c33, after the first full pass had taken
every level to GDS and sign-off (release 1.0, runs r13 and r14) and called for no further
RTL change. The outlines are frozen with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Placed utilization (release 1.0, run r08)
   * - ``emt_top``
     - 770 x 154 um
     - no target
   * - ``emt_way``
     - 166.644 x 150.93 um
     - 52.8% (target 52%)
   * - ``emt_repair``
     - 46.008 x 68.85 um
     - 59.9% (target 58%)

A later RTL change needs a reason from a report, a review finding or a failing
test. From the freeze on, CI also runs the sign-off command's coverage check.
Three changes have been made since:

- Release 1.2's hit merge and repair queue rules, first as a metal-only ECO and then, for
  release 1.3, in the sources (commit 9b0f45b), proved equal to the ECO'd netlists (run r27).
- Release 1.3's SRAM clock gates in ``emt_sram`` and the way (commit 109c1e1), whose reason
  is release 1.2's power report (run r27): the SRAMs drew 95.8 of the block's 122.6 mW, mirrors
  as much as primaries, because their clock pins were charged at every edge.
- Release 1.4's registered counter events and learn port (commits 186a51c and cf150f1), whose
  reason is release 1.3's paths at 833 ps (run r31) and the learn port's layouts (runs r35
  and r36), as the section "The 1.20 GHz grade" gives.

The floorplan takes the frozen outlines as given, so a netlist with more cells keeps them.

Spare cells
-----------

Every level holds groups of spare cells from its placement on, so that a
logic fix after sign-off can be made in metal only. The RTL, the outlines and
the utilization targets stay as frozen. The groups are placed by
``flow/spares.tcl`` at the start of the detailed placement stage, after the
chains are stitched, at places found by query from the data flow
(``flow/settings/spares.tcl``):

- In the way, one group beside each slot's primary read register, one beside
  its mirror read register, and one beside the logic that reads each of them
  (the parity checks and the primary key compare). That is four groups in and
  beside each slot's pin channel, 16 in all.
- In the repair partition, 18 groups on a grid of three columns by six bands
  across its rows, because its queues and sequencer fill the whole outline
  with no single hot spot.
- In the top, one group in the south half and one in the north half of each
  way's request station (the key) and of its response station, all in the
  channels, and one beside each of the lookup input, issue stage, hit merge and
  result register in the centre column. That is 20 groups.

A group stands beside the instance nearest to the centre of what its query
finds, and is legalized with the other cells. Its cells are then FIRM, and
all but the flip-flop are dont_touch, so no later repair moves or resizes
them.

We chose the mix of a group from the fixes that this design's logic invites: a
signal inverted or gated (inverters, NAND2, NOR2), a term added to an enable
or select (AOI21, OAI21, AOI22), a choice between two values, a wire that a
fix makes longer, and a signal delayed by one cycle. ASAP7 has no multiplexer
cell, so an AO22 with one of the group's inverters on its select stands in.
The flip-flop is ``SDFHx1``, the cell that scan replacement uses. The way's
logic is mostly parity trees and key compares, so its groups also take an
XOR2. Two of each two-input gate let a fix of four or five gates stay inside
one group.

.. list-table:: One group
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``INVx1``
     - 2
     - 0.087
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.350
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.233
   * - ``AOI22x1``
     - 1
     - 0.146
   * - ``AO22x1`` (multiplexer)
     - 1
     - 0.131
   * - ``BUFx2``
     - 1
     - 0.073
   * - ``SDFHx1``
     - 1
     - 0.365
   * - ``TIELOx1``
     - 1
     - 0.044
   * - ``XOR2x1`` (way only)
     - 1
     - 0.175
   * - group
     - 13, or 14 in the way
     - 1.429, or 1.604 in the way

Every input, the flip-flop's scan enable and scan input included, is tied
low through the group's ``TIELOx1``, and every output is left open. The
flip-flop's clock pin is connected to the ungated clock net before the tree
is built, so the tree builder clocks it with its neighbours.

The spare flip-flops are off the scan chains. The chains, their lengths, the
scan port budgets and the shift simulation stay as signed off, and an unused
spare holds no state of the function that a chain could test. An ECO that
uses a spare flip-flop stitches it into the chain beside it. The restitch
after the clock tree and the floorplan check leave the spares out by name.

The number of groups follows from the usual 1 to 2% of a level's cell area
and from the places above. The utilization target is judged with the spares,
and the size, the SLVT share and the hold buffer share leave them out and
print them apart.

.. list-table:: Spare cells at placement (release 1.1, run r19)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of cell area
     - Utilization with spares
   * - ``emt_way``
     - 16
     - 224
     - 25.7
     - 1.46% of 1,754.6 um2
     - 52.9% (target 52%)
   * - ``emt_repair``
     - 18
     - 234
     - 25.7
     - 1.42% of 1,805.0 um2
     - 60.7% (target 58%)
   * - ``emt_top``
     - 20
     - 260
     - 28.6
     - 1.53% of 1,873.2 um2
     - no target

The repair partition stands 0.3 points under the top of its 3-point band
with the spares, against 1.1 points without them (release 1.1, run r19).

Release 1.2: metal-only ECO
---------------------------

Release 1.2 changes the function in two places, after release 1.1's layout was signed
off. The result's uncorrectable flag is raised only on a miss, and the repair queue takes
a request into the place that its head frees at the same edge. The interface note as
patched for release 1.2 gives the rules in full. At release 1.2's commit (0780be1)
the RTL, the protocol models, the bench and the specification stayed frozen at release
1.1, and make built release 1.1's databases from them. Each change was a patch in
``eco/patches``, which make applied to a copy of the sources, and the layout took the
change in metal only,
on spare cells of release 1.1's final databases. No cell is added, removed, moved or
resized. The way is not changed.

Each changed level had an ECO stage (``eco/emt_repair.tcl``, ``eco/emt_top.tcl``) that
reads the level's release 1.1 database, finds the registers by their RTL names and the
gates that feed them by query, takes the nearest spare group that has every cell it
needs, and connects it. Only the nets whose pins change are routed again: their old wires
are removed, the global router routes them afresh, and the detailed router keeps every
routed net while it had room. The stage wrote the ECO'd routed database into the level's
``eco`` folder, and the flow's own final stage, GDS and views take it from there
unchanged.

The gate changes follow from release 1.1's netlists:

- Top, hit merge. The flag register's next state is a NOR2 of "no way flagged" and the
  shared "no lookup or reset" term, and the hit register's is a NOR2 of "no way hit" and
  the same term. The new next state is the old one AND "no way hit", a NAND2 and an
  inverter.
- Repair partition, queue. The last valid bit's next state is an AO32 whose common first
  input is "reset released and no entry leaves" (the shift term), and the lost event's is
  "reset released, a request that does not merge, and a full queue" (the lost term). A
  NAND2 of the lost and shift terms, inverted, is the new lost event, lost only while no
  entry leaves. An AO22 of the lost term with that NAND2, and of the old next state with
  itself, is the new last valid bit, which a request at a full queue sets again when the
  head leaves. The request's word and age already go into the last entry in such a cycle
  (the shift frees it), so nothing else changes.

The RTL patch is written to the same functions. Equivalence compares next states in every
state, not only in reachable ones, and a first version of the patch that let the whole
enqueue condition take the head's place differed from the metal change in seven valid
bits in states with gaps in the queue, which no run reaches (run r24).

.. list-table:: Spares taken (run r24)
   :header-rows: 1

   * - Level
     - Group
     - Cells
     - Distance
     - Worst slack through the changed nets
   * - ``emt_repair``
     - ``grid_1_0``
     - NAND2x1, INVx1, AO22x1
     - 8.7 um
     - setup +182.7 ps at SS, hold +74.8 ps at FF
   * - ``emt_top``
     - ``rsp_station1_0``
     - NAND2x1, INVx1
     - 9.5 um
     - setup +496.6 ps at SS, hold +41.3 ps at FF

Each group is the nearest one, by x plus y, to the centre of the register that the new
gates drive and the gates whose outputs they read, among the groups with every cell
needed still free. For the top that is the south half of way 1's response station, and
not the hit merge's own group in the centre column, which stands about 32 um from the
logic, because the flag's gates stand at the station's end of the centre column. In the
repair partition the shift term's new load costs 5.2 ps on the level's worst path, which
runs through it (+187.9 to +182.7 ps at SS). The top's worst path does not pass the change
(+19.3 to +19.2 ps). No path missed, so no other group or buffer was needed.

The nets that each ECO routes again were counted before its first run, and each ECO's
sign-off configuration holds them as a goal:

- Repair partition, 7: the last valid bit's and the lost event's old next-state nets, the
  shift term, the group's tie net (three inputs leave it) and three new nets.
- Top, 5: the flag register's old next-state net, the "no way hit" net, the group's tie
  net and two new nets.

At the top the changed nets are routed on M2 to M5, below the H-tree's M6 and M7 and the
grid's M8 and M9, and the drawn tree is held as special wiring while the router runs, as in
the flow's own routing. The router's own top layer stays at M7, because it reroutes any
net that has wires above its top layer (2,699 nets in the first trial, run r24). The
repair partition routes on its own layers, M1 to M5. Both levels' changed shapes lie on
M1 to M5 and their vias.

Clock tree
----------

The clock root is the ``clk`` pin at the centre of the north edge. A scripted
H-tree on M6 and M7 drives six taps: the four way clock pins, the repair
partition's clock pin and one tap for the top logic. The end ways are about
290 um of wire from the root and the near ways about 110 um, so the near
branches are lengthened by folding over W1 and W2 until every branch has the
same delay. Buffers stand only in the channels and the centre column.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Value
   * - tap arrival spread
     - 20 ps
   * - root to tap
     - about 150 ps (290 um at about 0.5 ps/um)
   * - tap to flip-flop, way
     - at most 300 ps
   * - tap to flip-flop, repair
     - the way's mean, within 15 ps
   * - tap to flip-flop, top logic
     - the way's mean, within 15 ps
   * - insertion to any flip-flop
     - at most 595 ps
   * - skew between any two flip-flops
     - at most 100 ps

We first budgeted 220 ps below a way's tap and 200 ps below the repair partition's. The routed
way of release 1.0 needs 272 ps on average (257 to 294 ps), because its eight SRAMs split the
register area into two bands, while the repair partition's tree takes 160 ps. Both trees meet
the insertion limit, but with the top logic's own tree at about 160 ps the flip-flops spread
over 150 ps (release 1.0, run r12). So every level below its tap is matched to the way:

- The repair partition's tap drives a line of buffers ahead of its clock pin,
  as many as bring the line nearest to the difference between the way's and the
  repair partition's final clock reports (five buffers, 94 ps at SS for 101 ps,
  release 1.1, run r20). The tap is the line's input, so the H-tree balances the taps as
  before.
- The top logic's tree is built in two steps. The trees behind the clock gates
  come first, and then the tree from the top tap, which balances each gate and
  its tree against the flip-flops that it reaches directly. A line of buffers
  after the root buffer then brings the top's mean arrival to the way's. The
  line is sized in the top's tree stage, on placement estimates of the top's
  own tree and the parasitics of the drawn H-tree, against each way's own
  final report. Both leave the top early in the block: a way's tree runs about
  9 to 12 ps deeper behind the tap driver than alone, and the top's own tree
  comes out about 10 ps faster extracted than estimated. The line therefore
  aims 20 ps behind the ways' mean (release 1.0, runs r15 and r16). On the drawn tree the
  top's flip-flops ended 1.6 ps behind the ways' mean in flat timing (release 1.1, run r20),
  so the offset stands.

Drawing the H-tree
~~~~~~~~~~~~~~~~~~

The router's own wires for the tree moved the taps by several ps from one
route to the next, and the placement estimates on which the folds were
balanced missed the final extraction by 17 ps (release 1.0, run r16). The tree's script
therefore draws every net of the tree itself, before any other net is routed:

- The root stands under the ``clk`` pin. The six branch buffers stand one to a
  row, two rows apart, in a column at the centre level with the way taps, each
  on the side of the spine towards its fold. Their inputs join an M7 spine down
  the column, which the root feeds.
- Each branch runs from its branch buffer to its fold buffer and on to its tap
  driver as an L, a Z or, where a leg is blocked at one end, a short stub and
  three turns, with legs on M6 (east to west) and M7 (north to south) tracks.
- Every pin is reached by a via stack that climbs along each layer's tracks,
  with pads for the minimum area. The tree's nets keep twice the spacing from
  each other, the wide-metal spacing from the power grid, and off the
  partitions' blocked layers. The nets that end on a partition's clock pin are
  joined by the router, a few um, because that pin lies under the partition's
  blockage.
- The buffers are FIRM, each with a well tap cell on either side, which keeps
  other cells' M2 out of reach of the end-of-line rule at its stacks and taps
  its n-well.
- While other nets are routed, the drawn wires are held as special wiring,
  which the router keeps, with keep-out strips that leave two tracks free on
  either side of every M6 and M7 wire. For extraction, timing and the final
  database they are released into ordinary fixed wiring.

The folds are balanced on a 1 um grid. Each round draws the tree again, extracts the drawn
wires alone and times the taps at SS. The wires that the router lays later add 2 to 6 ps to a
tap (release 1.1, run r20), more over the top's logic than over a partition, so each tap also
takes the delay that its surroundings added in a measured layout
(``flow/settings/htree_surroundings.tcl``, written by ``make htree-surroundings``). The best
round is kept. The tap report compares the balanced arrivals with the final layout's. In run
r20 (release 1.1) the spread as built was 3.0 ps against 0.9 ps balanced, under the 10 ps that
we aim at, so that a later change at the top cannot take it past the 20 ps limit. It did not
come within 2 ps of the balanced spread in any attempt, because a tap's surroundings move with
the shape of the tree.

Each line's length comes from the partitions' final clock reports, so a
rebuilt partition changes it. The insertion budget adds up as about 200 ps to
the tap and 300 ps below it, under the 595 ps limit. The SRAM clock pins are
tapped about 50 ps ahead of the way's flip-flops at SS, so that the SRAMs'
50 ps input hold is met by the clock and not by buffers on each of their 1,100
inputs. The lead is measured at the SRAM's clock pin, behind its gate. Each gate
stands beside its SRAM's clock pin, in the pin channel, and drives nothing else. The tree
stage takes away the buffer that the tree builder puts behind a gate, and then feeds each
gate from the net of the way's tree whose arrival, with a feed buffer of about 50 ps and the
gate's own delay, brings the SRAM pin nearest to 50 ps ahead of the flip-flops' mean. A feed
buffer's delay follows the wires to its gates, so once the feeds stand, the stage measures
each feed's SRAMs and moves the feed's input up the tree while their mean lead misses 50 ps
by more than 8 ps. In the first layout that did not, one feed drove all eight gates across
the row and the lead came out at 28 ps (release 1.3, run r28).

The gate's enable leaves a register on the flip-flops' tree and must reach the gate's latch
before the gate's clock rises, one cycle later. The gate's clock pin leads the flip-flops by
the SRAM's lead and the gate's own delay, which is 64 to 73 ps at SS for the gate driving the
SRAM's clock pin (release 1.3, run r28), so by 110 to 125 ps in all. The enable then has the
period less that lead, the gate's setup, the uncertainty and the OCV on the uncommon clock
path, which left over 500 ps of slack at 943 ps after the register's clock-to-output and the
wire along the pin channel (523.5 ps at SS on release 1.3's first layout of the way, run r28),
and over 400 ps at 833 ps (414.5 ps on release 1.3's layout, run r31).

Paths between a station and a partition register launch and capture on
different branches. Their hold need is the OCV on about 370 ps of uncommon
clock path (37 ps at 5%), the 20 ps tap spread, 15 ps of matching, 8 ps of
uncertainty and the flip-flop's own hold, about 85 ps at SS and 60 ps at FF.
That exceeds a register's clock-to-output, so the partitions' port budgets
carry it and the delay cells are placed inside the partitions.

Power
-----

Static IR drop is limited to 3% per rail. We share it as 2.0% in the top,
from the bumps to the partition pins, and 1.0% in each partition, because the
drops of the two levels add. Power sources are points on M9 at a 50 um bump
pitch.

The SRAM's Liberty view charges 1.345 pJ at each rising and each falling edge of its clock,
whether or not its enable is asserted: 2.85 mW for an SRAM clocked at every edge at 1.06 GHz,
and nearly all of its 2.86 mW of internal power in release 1.2's power report (run r27), where
its pins add 0.01 to 0.02 mW and its leakage 0.13 mW at TT. Release 1.2's workload power (run
r27, from run r26's final databases, at TT) is below, per way and for the block.

.. list-table::
   :header-rows: 1

   * - Group
     - Way (mW)
     - Block (mW)
   * - primary SRAMs
     - 11.96
     - 47.85
   * - mirror SRAMs
     - 11.98
     - 47.93
   * - clock network
     - 1.27
     - 7.35, of which the top's own 1.81
   * - registers
     - 2.23
     - 12.27
   * - combinational
     - 1.22
     - 7.21
   * - total (leakage 1.05 in a way)
     - 28.66
     - 122.61

The block's figure is four ways, the repair partition (1.51 mW) and the top's own logic (6.45
mW). The SRAMs draw 95.8 mW of it, mirrors as much as primaries, although the workload
accesses a primary in about 80% of the cycles and a mirror in about 11%:

.. list-table:: SRAM accesses per cycle of the workload, release 1.2 (run r27)
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
     - Retries
     - Scrubs
     - Accessed
   * - primary, slots 0 to 3
     - 0.782
     - 0.010 to 0.024
     - 0
     - 0
     - 0.792 to 0.806
   * - mirror, slots 0 to 3
     - 0
     - 0.010 to 0.024
     - 0 to 0.003
     - 0.098
     - 0.108 to 0.125

The fractions are of the 25,823 cycles of the workload window, which also holds the reset,
the 256-cycle sweep (counted as writes) and the idle end, so a primary reads in 0.782 and not
7/8 of the cycles. ``make power-report`` gives both tables from a sign-off run and a
simulation of the same workload that counts each SRAM's accesses, and holds each SRAM's sum to
its enable's duty in the sign-off activity.

We gate each SRAM's clock by its own access (see "Clocks, resets and modes"). An SRAM
accessed in a fraction f of the cycles then draws f x 2.85 mW at its clock, which saves
(1 - f) x 2.85 mW: 0.55 to 0.59 mW a primary and 2.50 to 2.55 mW a mirror, 12.44 mW a way and
49.76 mW in the block. A gate costs its clock pin (2.3 fF) and about 1 fJ inside at every edge,
about 3 uW, or 0.03 mW a way. We expect about 16.2 mW a way and 72.9 mW for the block, 43% and
41% below release 1.2. The targets of release 1.3 are at most 21.5 mW a way and 92.0 mW for
the block, 25% below release 1.2, so the SRAM gates meet them with about a quarter to spare.

In release 1.2 (run r27) the rest of a way is 4.7 mW. Its registers (2.23 mW) are behind clock
gates on the read registers, the key pipeline and the queues already, and its clock network
(1.27 mW) drives 2,781 flip-flops. Finer gating of the remaining registers would save part of
their 1.97 mW of internal power at the cost of more gates on the tree. No target needs it, so
we make no such change in this release.

The IR runs take every SRAM at no less than 2 mW. ``macro_mw`` adds one figure to every SRAM,
primaries and mirrors alike, so it comes from the least-accessed SRAM, the mirror of slot 3 at
f = 0.108 (release 1.2, run r27). Gated, it draws 0.108 x 2.85 + 0.02 + 0.13 = 0.45 mW, so it
falls 1.55 mW short. We set ``macro_mw`` to 1.60 mW, which leaves 0.05 mW (10% of that SRAM's
power) for the gated run's own fractions. A primary is then taken at about 4.0 mW and a mirror
at about 2.0 mW, and a way at about 29 mW, as before the gates. The added figure enters the
power figures too, as 12.8 mW a way and 51.2 mW in the block, so the workload power of the
targets is the sign-off figure less these. The sign-off configurations hold the targets as
goals on the sign-off figures, 34.3 mW a way and 143.2 mW for the block, and the record checks
that the least-accessed SRAM of the run, with ``macro_mw``, is at 2 mW or more.

The 1.20 GHz grade
------------------

Release 1.4 runs the same function, outline, SRAMs and ports at a core clock of 1.20 GHz
(833 ps). Release 1.3 stays the 1.06 GHz grade and is rebuilt from its own commit. The
uncertainty, the OCV derates, the drawn H-tree and every port budget in ps stay as the
specification gives them, so only the cycle shrinks, by 110 ps. The scan ports' budget is
30% of the period, 250 ps at the top's pins.

Release 1.3's final databases, timed at 833 ps at SS with OCV (``make worst-paths``, run
r31), fail as below. The classes are by where the path starts and ends, and the parts are
those of each class's worst path.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Level
     - Class
     - Failing, worst (ps)
     - Worst path and its parts
   * - way
     - partition port
     - 12, -35.2
     - ``u_pipeline.u_key_c4.q[2]`` to ``scan_out[1]`` against 640 ps: clock to output
       70.2, four buffers 79.0 ps and 16.2 ps of wire from a chain end placed 34 um from the
       pin, capture 46.2 ps ahead of launch. ``scan_in`` to ``SI`` passes two hold buffers
       (126 ps).
   * - way
     - inside a stage
     - 24, -21.5
     - ``u_slot3.primary_fail_c8`` to ``u_merge.rsp_index[8]``: 651.0 ps of LVT cells in 15
       stages, 27.5 ps of wire, capture 44.6 ps ahead of launch.
   * - way
     - into an SRAM
     - 0, +15.8
     - write word to ``wd_in[124]`` of ``u_sram_p0``, 65 ps of wire over 149 um. The SRAM's
       lead gives the capture 86.9 ps ahead of launch. No path out of an SRAM is among the
       2,000 worst.
   * - repair
     - inside a stage
     - 0, +43.2
     - repair queue entry to its age, 653.6 ps in 23 stages.
   * - top
     - partition port
     - 26, -97.9
     - ``u_repair/evt_repair_dropped`` to bit 31 of an event counter: the view's clock to
       output 483.5 ps, then 510.7 ps of the counter's sum.
   * - top
     - counters and status
     - 13, -81.3
     - ``merge_mirror_error`` to bit 31 of an event counter: 763.5 ps in 28 stages, the
       event entering the carry chain of the 32-bit sum.
   * - top
     - block port budget
     - 154, -74.4
     - ``lrn_valid`` (515 ps) to ``u_learn_port.credits[3]``: 221.8 ps in 8 stages, capture
       68.2 ps ahead of the reference register by OCV on about 430 ps of tree. ``lrn_cmd``
       (144 endpoints, -49.0) passes a delay cell used as a slew buffer (151.9 ps).
   * - top
     - gate enable
     - 1, -67.0
     - ``lrn_valid`` to the enable of the first learn register's clock gate, whose clock
       arrives 159.8 ps ahead of the reference register, 60.3 ps of enable setup.
   * - top
     - inside a stage
     - 2, -0.6
     - key to bucket through the CRC trees, 668.5 ps in 9 stages, two of them full adders.
   * - flat
     - all
     - 288, -97.4
     - the same paths: across levels 25 (-97.4), counters 13 (-81.3), block ports 151
       (-70.2), gate enable 1 (-62.4), inside a stage 98 (-21.5).

No class needs a new stage. We fix each at its cause, in this order:

- Cell choice. The way takes SLVT for logic, as the top and the repair partition already
  do. Synthesis and repair may not use the full adder cell, which took 105 to 130 ps as a
  three-input XOR in the hash trees. Timing repair may size a scan flip-flop up to
  ``SDFHx4`` in the layout, where one drives a long wire.
- Placement and buffering. A partition's scan chain starts at the flip-flop nearest its
  ``scan_in`` pin and ends within 10 um of its ``scan_out`` pin, on the flip-flop there with
  the fewest loads, and the clock tree stage's restitch keeps both ends. Each learn input's
  first cell in the channel is a strong buffer (``BUFx6f``) that later repairs keep, with
  the port's wire to it, and each learn output's port buffer becomes a strong driver
  (``BUFx16f``) at the channel's west edge with the buffers ahead of it removed. The
  repair partition's clock pin is pinned where release 1.3 had it, 0.96 um west of the
  middle of its north edge. The pin placer had put it east of the H-tree's spine in the
  first layout, and the delay line drawn towards it broke M6 line-end rules.
- Budgets. The way's ``scan_in`` minimum becomes 20 ps (see "Partition budgets"), which
  frees the window that two delay cells for hold had filled.
- Logic within its stage. The learn port's credit count and ready are formed for both
  values of ``lrn_valid`` ahead of it, so that ``lrn_valid`` only selects. The first learn
  register loads ``lrn_cmd`` in every cycle, with no enable and no clock gate, because the
  learn station samples it only in the cycle after an accepted command. ``lrn_valid`` then
  reaches 6 registers and not 154.
- Logic between stages. Each event counter registers its events and its clear, and counts
  one cycle later. The interface note says so. No lookup, write or port cycle moves.

The learn port is the tightest place. Its registers stand in the W0 to W1 channel, behind
170 um of wire over W0 from the west pins, and the reference register of the port budgets
shares no clock path with them in flat timing, so the OCV between its late and their early
clock is about 45 ps at SS and 28 ps at FF. With 515 ps each way, an input keeps
833 - 515 - 28 - 22 (setup) - 45 = 223 ps for the port's wire (about 55 ps from the
specified ``BUFx4`` driver into 42 fF), the receiver on its 180 ps edge (about 86 ps) and
its logic, and at FF its path must exceed 28 + 7 (hold) + 8 = 43 ps plus however far its
register's clock is late. An output keeps 833 - 515 - 28 - 45 = 245 ps for the clock to
output, the inverter, the driver and the wire (about 175 ps with a single driver). The
registers sit at the far end of the top's tree, 10 to 50 ps after the mean arrival, which
helps the inputs' setup and costs the outputs and the inputs' hold. ``lrn_ready`` has both
a 515 ps input and a 515 ps output path, which together need about 190 + 22 + 175 + 2 x 45
= 477 of the 2 x 290 = 580 ps, so a single select after ``lrn_valid`` leaves it room on both
sides. Moving clock pins up the tree to clock these registers earlier was tried and left
(runs r34 to r37): it helped the outputs, cost the inputs as much, and branches fed from
higher nets came out later, not earlier.

Port budgets at 833 ps. The top's share of a station path is in ps (clock to output, wire,
setup and the branch skew), so the partitions' ``req_*``, ``rsp_*``, ``lrn_*``, ``cfg_*``,
``rep_*``, ``wr_*``, ``evt_*`` and ``rst_n`` budgets stay as they are and the partitions keep
833 - 180 - 28 = 625 ps for an input path and 833 - 140 - 28 = 665 ps for an output path.
The scan budgets follow the top's pin: 250 + 310 + 72 = 632 ps, so 640 ps, at the way, and
250 + 190 + 72 = 512 ps, so 520 ps, at the repair partition. The top's wires to the ways'
scan pins measured 107 to 264 ps in (at most 347 ps out) on release 1.3's layout, within
that share.

Power at 833 ps. The workload and its activity per cycle do not change, so dynamic power
scales with the clock, by 943 / 833 = 1.132. Leakage at TT is 1.05 mW a way, nearly all of
it the SRAMs' 0.13 mW each. An SLVT cell leaks about ten times an LVT cell at TT (5.1 against
0.50 nW for ``INVx1``), so even a fifth of a way's logic in SLVT adds under 0.05 mW. From run
r29's figures, a way is expected at (15.97 - 1.05) x 1.132 + 1.05 = 17.9 mW and the block at
(71.76 - 4.3) x 1.132 + 4.3 = 80.7 mW, against release 1.3's targets of 21.5 and 92.0 mW.

IR floor. The least-accessed SRAM, the mirror of slot 3 at f = 0.108, drew 0.310 mW of
internal power and 0.129 mW of leakage at 943 ps in run r29. At 833 ps that is
0.310 x 1.132 + 0.129 = 0.480 mW, 1.52 mW short of 2 mW, so ``macro_mw`` becomes 1.55 mW,
with 0.03 mW to spare, and the goals on the sign-off figures become 21.5 + 8 x 1.55 =
33.9 mW a way and 92.0 + 32 x 1.55 = 141.6 mW for the block. The drop scales with the
current. On the worse rail (VSS) a way at about 30.3 mW with the floor against 28.8 mW in
r29 gives about 0.73% (r29 0.69%), the top about 1.52% (r29 1.43%) and the two together
about 2.24%, within the 1.0%, 2.0% and 3% limits.

The quad outline
----------------

Release 1.5 builds the same top in a second outline, ``quad``, for chips whose pipelines leave
no long strip between the parser and the action stage but offer a near-square slot of the
same area. The specification fixes the 5:1 strip at RTL freeze, and the strip stays the
block's outline and the default. The quad is a second layout of the same frozen design under
the same limits, signed off and handed off under its own name (``emt_top_quad``). The RTL, function, clocks, ports and port budgets stay as in release 1.4, and the
way and repair partitions are reused as release 1.4 built them: the same databases,
abstracts, Liberty views and GDS. Only the top's floorplan, pins, grid, bumps, H-tree and
layout are new. The strip stays the default outline (``OUTLINE=strip``) and rebuilds as
release 1.4, and ``OUTLINE=quad`` builds the quad's top in a folder of its own.

Outline
~~~~~~~

The four ways stand in two columns of two, which face a centre column:

.. code-block:: text

   +------+----------------+------+
   |  W0  | north band     |  W2  |
   |  R0  | repair (R0)    |  MY  |
   +------+ request band   +------+
   |  W1  | middle         |  W3  |
   |  MX  | south band     | R180 |
   +------+----------------+------+

- The height is two ways and the edges: 2 x 150.93 um and 1.3 um margins give 305.0 um. The
  rows of ways stand 0.51 um apart (ten M4 tracks, rounded up on the 0.048 um pitch), so no
  channel runs east to west. Abutting, the router flagged the spacing between the two ways'
  abstracts, which block M1 to M5 to their edges (run r42). A way keeps its rails two rows
  inside its outline, so its edges carry no rail.
- The width keeps the strip's area: 118,584 / 305.0 = 388.8 um, within the specification's
  118,500 to 118,590 um2. With 1.5 um at the east and west edges, the two way columns of
  166.644 um leave a centre column of 388.8 - 2 x 1.488 - 2 x 166.644 = 52.5 um (x 168.132 to
  220.656 um).
- W0 and W1 are placed R0 and MX with their pins on the east edge, W2 and W3 MY and R180 with
  their pins on the west edge, so every way faces the column. Flipping the southern row north to
  south puts the request pins of all four ways in the middle of the height (y 121 to 184 um),
  their clock pins at y 120 and 185 um, symmetric about the middle, and their response pins
  at the north and south ends (y 272 to 287 and 18 to 33 um).
- The repair partition (46.008 x 68.85 um) stands in the column at x 171.408 um, 3.3 um from
  each way, and from y 194.16 to 263.01 um, between the request pins and a 42 um north band.
  Its write port on the north edge then faces the issue stage, its repair requests and events on
  the south edge face the middle of the column, and its seeds on the east edge lie within 32 um
  of the north band. The 3.3 um beside it carry wires only, since rows narrower than 8 um are
  dropped. Plain channels between partitions are therefore 3.3 um (the repair partition and a
  way) and none (way to way), within 12 um.

The column holds 52.5 x 305 = 16,000 um2, of which the repair partition and its halo take
3,400 um2 and the halos along the ways the rest of what rows do not cover. The top's placed
cells took 2,090 um2 of 10,100 um2 of rows in the strip (run r40), and the quad's floorplan
has 11,800 um2 of rows, so the top has more room, not less. Its density is higher only where
the stations meet the pins, as in the strip's channels.

Where the top's logic sits
~~~~~~~~~~~~~~~~~~~~~~~~~~

- North band (y 263 to 305 um): the lookup input and skid buffer under the ``lkp_`` pins, the
  issue stage and the four hashes, within 40 um of the repair partition's write port, fenced
  between the northern ways' response strips, and the response stations of W0 and W2 beside
  their response pins. Left to the placer, the issue stage followed the request stations under
  the repair partition, and the lookup key crossed it to the hashes (run r42).
- Request band (y 115 to 190 um): the request stations of all four ways and their reset
  registers, each fenced into a 12 um strip along its way's pin edge, level with its request
  pins with 6 um of reach, as the strip's channels fenced them. The H-tree's branch buffers
  stand in the middle of this band.
- Middle, between the western request strips (y 140 to 165 um, from the column's west edge
  to its centre): the learn port, fenced, with its receivers and drivers. The learn station is
  left to the placer between the learn port and the repair partition's west edge, whose nearest
  rows are under and over the partition, at most 36 um from any of its ``lrn_`` pins.
- Under the repair partition's south edge, between the request strips (x 181 to 208 um, y 165
  to 193 um): the hit merge's repair request registers, which drive ``rep_*``, and the
  registers of the counters that take ``evt_*``, fenced, so that both stay within 28 um of the
  pins as the partition's budgets assume.
- The rest of the hit merge, the counters, the result register, the context delay line and the
  APB slave are left to the placer, which draws them between the response stations and the
  ``res_`` and ``apb_`` pins. The response stations of W1 and W3 stand beside their response
  pins at the south end.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and span
     - Layer
   * - ``clk``
     - centre of the north edge (x 194.4 um)
     - M7
   * - ``lkp_*``
     - north, x 173.0 to 215.8 um (0.445 to 0.555 of the edge), over the column
     - M5
   * - ``res_*``
     - south, the same span
     - M5
   * - ``apb_*``, ``scan_in[44]``, ``scan_out[44]``
     - west, y 9.2 to 91.5 um (0.03 to 0.30)
     - M6
   * - ``lrn_*``
     - west, y 125.1 to 180.0 um (0.41 to 0.59), centred on the learn port's strip
     - M6
   * - ``rst_n``, ``scan_en``, other ``scan_in``, ``scan_out``
     - west, y 192.2 to 289.8 um (0.63 to 0.95)
     - M6

The west edge is now the outer edge of W0 and W1, so the learn, APB and scan wires cross a way
on M6, as the learn wires crossed W0 in the strip. With the learn pins packed into the strip's
24 um, the router laid learn wires on neighbouring tracks, and one took 35 of its 40 fF from its
two neighbours (run r42). The pins therefore spread over 55 um, and every learn port net routes
at twice the width and spacing on M4 to M7, which halves its resistance and keeps a free track
on either side.

H-tree
~~~~~~

The tree is the project's script, fed with the quad's taps: the root under the ``clk`` pin, an
M7 spine down the column to the mean height of the five partition clock pins, (2 x 185.0 +
2 x 120.1 + 263.0) / 5 = 174.6 um, the six branch buffers there, and for each tap a fold
buffer and a tap driver beside it. Measured along the wires:

.. list-table::
   :header-rows: 1

   * - Tap
     - Pin
     - Spine and branch before folding (um)
   * - W0 and W2
     - clock pin at the column's edge, y 185.0 um
     - 130 + about 33
   * - W1 and W3
     - clock pin at the column's edge, y 120.1 um
     - 130 + about 78
   * - repair partition
     - north edge, 1 um west of the spine, y 263.0 um
     - 130 + about 91
   * - top logic
     - root buffer at the centre of the top's flip-flops
     - 130 + the distance to that centre

The repair partition's tap is the far one, so the other branches fold to its length, by up to
about 60 um for the northern ways, which the column's buffer space holds. Its tap driver stands
by the spine, where no fold buffer may stand, so the shortest branch that the buffer space gives
it is 97 um, not 91. The folding counts a branch as unfolded at that shortest length. Counting
it only at its natural length, every branch was folded from the first round and chased the
latest, and the branches grew to 375 to 485 um (run r42). The repair
partition's delay line (five buffers, about 94 ps) and the top's line stand as in the strip.
The branches pass the same four buffers as the strip's, and the wires, about 221 um from the
root to the far tap against the strip's 295 um, take less of the delay, so we expect the taps
at about 165 ps at SS (strip 181 ps, run r40), the same 20 ps spread limit, an insertion of
about 400 to 445 ps and a skew under 40 ps. Run r43 gave taps at 160.9 to 161.9 ps, insertion
of 400.2 to 453.6 ps and a skew of 53.4 ps, wider than expected because the top's flip-flops
came 15 ps after the ways' mean, where the top's delay line aims 20 ps after it on estimates. The tree's
surroundings (what the router's later wires add to each tap) are those of the quad's own
layout, and none before its first one.

Grid and bumps
~~~~~~~~~~~~~~

The grid is the strip's: M1 and M2 rails in the column, M5 straps at the partitions' 5.4 um
pitch, M8 pairs every 10.8 um across the width and M9 straps under the bumps. The bumps keep the
strip's pitches (each rail every 50 um in columns 25 um apart, rows 50 um apart), with the
rows 25 um off the middle of the height so that every 16 um pad stays on the die: 42 VDD and
48 VSS bumps at x 19.4 to 369.4 um and y 27.5 to 277.5 um, in their own file
(``signoff/emt_top_quad.bumps.toml``). The current per um2 is the strip's, but the strip has
45 VDD bumps on the same area, so each VDD bump of the quad feeds 7% more. Scaling the drop
with the current per bump gives 1.40 x 45 / 42 = 1.50% on VDD and 1.51% on VSS (48 bumps as in
the strip) at the top, and with the way's 0.52% and 0.46% (run r40) about 2.02% and 1.97%
stacked, within 2.0% per level and 3% stacked. The partitions' own drop does not change.

Flat paths at 833 ps
~~~~~~~~~~~~~~~~~~~~

Wire lengths below are Manhattan, from the floorplan. The strip's slacks are run r40's flat
figures at SS, and the quad's are estimates from the change in wire at about 0.3 ps per um of
buffered M6 or M7 wire.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Path
     - Strip
     - Quad
     - Estimate
   * - key from the issue register to the request station of a southern way
     - about 210 um to W0 and W3
     - about 170 um to W1 and W3
     - shorter by 40 um; these paths were not among r40's worst (over +50 ps)
   * - northern way's response station to the repair request registers and the hit merge
     - about 210 um
     - about 110 um to the repair request registers under the repair partition, and up to about
       270 um to a merge register at the south end
     - at most the strip's length plus 60 um in a full cycle of logic; the merge logic had over
       +50 ps in r40
   * - hit merge to the result register and ``res_*`` (420 ps out)
     - under 40 um
     - up to 150 um from the middle of the column
     - the result register stands at the south pins; its input path takes the 150 um in a
       full cycle
   * - learn input across a way to its first register
     - 175 um
     - 172 to 180 um
     - about the strip's +24.1 ps flat and +13.6 ps at the top's sign-off; the registers' clock
       arrival, not the wire, decides the rest (see below)
   * - way scan ends from the west pins (640 ps budget)
     - 171 to 600 um
     - 168 to 403 um
     - shorter at the far end

The learn port is again the tightest place. Its pins face its strip, so each wire runs straight
across the way and is the strip's within 5 um, but its
registers now stand 25 um from the top's tree root, where in the strip they were 200 um from
it. In run r40 the first learn register's clock arrived 62 ps ahead of the reference register
at SS and its input passed three hold buffers (66 ps), so the port's window, not its wire,
limits it. A later clock on those registers helps setup and costs hold, and the hold buffers
take it back at SS, so we expect the quad within about 10 ps of the strip's figures.

Partition ports against their budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget in "Partition budgets" assumes a top register within about 40 um of the pins
(80 um for the repair partition's reset and 380 um or 620 um for the scan ends). In the quad:

- The way's ``req_*``, ``rsp_*`` and ``rst_n`` meet their stations and reset registers in the
  12 um strips beside the pins, as in the strip's channels.
- The repair partition's ``wr_*`` meet the issue stage in the north band within 40 um, its
  ``rep_*`` and ``evt_*`` the fenced registers under its south edge within 28 um, and its
  ``cfg_seed`` the seed registers in the north band within 32 um. Its ``lrn_*`` and ``cpl_*``
  pins, on the west edge, are at most 36 um from rows under and over the partition, since no
  row stands beside it.
- The way's scan ends lie 168 to 403 um of wire from the west pins, within the 620 um of its
  budget, and the repair partition's 171 to 173 um, within 380 um.
- The way's ``scan_in`` minimum of 20 ps came from the top's wire across the nearest way, at
  least 50 ps at FF on release 1.3's layout. In the quad every ``scan_in`` wire crosses a way
  and the shortest is longer than the strip's (207 um against 171 um), so the minimum holds.
- Hold at FF at the partition ports: the station strips put the stations as near the pins as
  the strip's channels did, so the interface hold need that the partitions carry (about 60 ps
  at FF) is unchanged.

No budget needs to change. If the quad's flat timing fails a partition's port, the report path
names it, the partition changes for both outlines and the strip is built and signed off on it
again.

Extraction
~~~~~~~~~~

On release 1.4's top (run r41) the sign-off's extraction put the learn port's wire about 10 ps
later than the flow's. Compared net by net (``make parasitics-compare``), both extractions give
the same resistance per um on every layer (within 1.2%) and capacitance within 0.89 to 1.02 of
each other, so no layer's resistance or capacitance needs scaling. The difference is in how a
long straight run is divided: the flow cuts it into pieces of about 50 ohm, while the
sign-off's keeps it as one resistor with most of the coupling at one end, which makes the
wire's delay 1.39 times the flow's (standard deviation 0.26) on the 200 longest nets, all of
them M6 runs over a way, and 1.52 times on the learn inputs. The quad's flow therefore times
every net with a straight run of 100 um or more on one layer with its late wire delay 1.40
times the flow's extraction, in the stages after detailed routing. The strip keeps release
1.4's settings.

The three-slot derivative
-------------------------

The specification accepts three or four slots per bucket, and release 1.6 adds a
three-slot derivative. Tables that need no more than
3,072 entries take a smaller block with three slots, so each way holds six SRAMs (primary and
mirror of slots 0 to 2) and the block 24 SRAMs. Release 1.6 builds that derivative beside the
four-slot block, from the same RTL, bench and constraints, under names of its own
(``emt_way_s3``, ``emt_top_s3``). Ports, port widths, clocks, modes and every port budget are
the four-slot block's, and the four-slot block stays as release 1.5 built it.

Function and names
~~~~~~~~~~~~~~~~~~

- ``SLOTS`` stays a package constant. A build chooses it with the define ``EMT_THREE_SLOTS``,
  which the design descriptions of the derivative carry (``designs/emt_way_s3.json``,
  ``designs/emt_top_s3.json``), and ``make SLOTS=3`` passes it to synthesis, the equivalence
  proof and the sign-off command. Without it the RTL elaborates as release 1.5's, and the
  four-slot way and top synthesize byte for byte as before.
- The same define names the modules: ``emt_way_s3`` and ``emt_top_s3``, whose top instantiates
  ``emt_way_s3``. The netlists, databases, GDS cells, LEF macros and Liberty cells carry these
  names, so that one chip library holds both blocks. The repair partition is shared, since
  its RTL does not depend on ``SLOTS`` (its queues, hazard buffer and sequencer carry the slot
  field as two bits and never count slots), and it keeps its cell name. The quad's top is
  named ``emt_top_quad`` the same way, by the define ``EMT_QUAD_OUTLINE`` in its own design
  description, so its hand-off set no longer shares the strip's cell name.
- In the way, slot 3's SRAMs and slot logic drop out, and the slot decode, merge, sweep and
  repair select run over three slots.
- A learn command that names slot 3, as its slot or as a move's old slot, is turned into the
  reserved opcode at the learn station, the top's second learn register, so the repair
  partition rejects it with status 1 as it rejects a reserved opcode, and no write is issued.
  No counter counts it. The top is a level of its own in the derivative anyway, and this keeps
  the repair partition shared. The opcode is rewritten at the station and not at the first
  learn register, whose input is the learn port's 515 ps budget across a way.
- The bench and the reference model take ``SLOTS`` from the build and run the same twelve
  runs at both sizes, and at three slots they send commands that name slot 3. The fill run's
  floor follows the table's size: 3,000 entries at four slots as before, and 2,250 at three,
  where fills first fail after 2,427 to 2,556 of 3,072 entries and one polynomial with four
  seeds reaches at most 1,550.

Sizes
~~~~~

The first synthesis at three slots gives the way 7,431 cells and 2,319 registers, and
1,049 um2 of cells before scan replacement (four slots: 9,243, 2,765 and 1,275 um2). Scaled
from the four-slot way by slots, the estimate was 6,932 cells, since the request register,
write data path, sweep and response register do not scale and the slot logic does. After
scan replacement, at the four-slot way's ratio of 1.34, the cells take about 1,403 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells, first synthesis
     - Four-slot block
     - SRAMs
   * - ``emt_way_s3``
     - 4
     - 7,431
     - 9,243
     - 6
   * - ``emt_repair``
     - 1
     - reused, 8,560 placed (run r44)
     - the same
     - 0
   * - ``emt_top_s3``
     - 1
     - as the four-slot top, 11,787 placed (run r44)
     - the same
     - 0

The block as placed is then about 4 x 8,400 + 8,560 + 11,800 = 54,000 cells with 24 SRAMs,
against about 62,000 and 32.

The way's outline
~~~~~~~~~~~~~~~~~

At 52% the way needs (6 x 1,404.5 + 1,403) / 0.52 = 18,900 um2. Its height sets the strip's,
so the outline follows from the 5:1 strip around four ways. With the four-slot strip's 12 um
channels, 46 um column, 2 um ends and 3.07 um of north and south margins, the strip is
4w + 98 um long and h + 3.07 um high, and 4w + 98 = 5 (h + 3.07) with w h = 18,900 um2 gives
h = 131.5 um and w = 143.7 um. On the rows (0.27 um) and sites (0.054 um) with 0.54 um margins
that is 143.694 x 131.49 um (18,894 um2, 52.0%), frozen with the three-slot RTL.

- The six SRAMs stand in one row across the middle of the height, as in the four-slot way:
  each slot's primary and mirror face each other across a pin channel, pairs stand back to
  back, and the end SRAMs close the row at the west and east edges. The channels are
  (142.614 - 6 x 16.72) / 3 = 14.1 um wide, against 7.95 um with four slots, so each holds its
  slot's read registers and parity check with room, and each end passes 1.8 times the vertical
  M3 and M5 tracks of a four-slot channel for about three quarters of its nets.
- The SRAM row is 84 um of the 130.41 um core, which leaves a request band of 23.2 um to the
  south and a response band of 23.2 um to the north (four slots: 32.9 um each). The bands
  hold about 3,300 um2 of rows each for about 1,400 um2 of cells, much of which the channels
  take.
- Pins stay on the east edge, requests and controls south of the SRAM row and responses north
  of it, on the same layers as the four-slot way. Each half of the 131.5 um edge takes its 150
  (south) or 170 (north) pins.

The top's strip
~~~~~~~~~~~~~~~

``W0 | ch | W1 | ch | centre column | ch | W2 | ch | W3``, 672.8 x 134.6 um (5.0:1), with the
clock root at the centre of the north edge (x 336.4 um).

- The ways stand at x 2.064, 157.728, 371.376 and 527.040 um, W0 and W1 placed R0 with their
  pins on the east edge, W2 and W3 the same abstract placed MY, so every way faces the centre.
  They are placed from the repair partition outward, each at most one channel from its
  neighbour on the 0.048 um pitch, so the plain channels are 11.970 to 11.976 um. Rounded each
  on its own, as the four-slot strip's are, the way's width of 143.694 um (not a whole number
  of pitches) left two channels of 12.018 um. The four-slot strip has three of 12.012 um (W0
  to W1, W1 to the repair partition and W2 to W3, as measured by release 1.7's channel check)
  and keeps them, so that its databases stay release 1.5's.
- The centre column is 46 um wide (x 313.4 to 359.4 um), as in the four-slot strip, and the
  repair partition (46.008 x 68.85 um) fills its width in the middle of its height (y 32.9 to
  101.7 um), so every plain channel between partitions is a channel between ways or between a
  way and the repair partition, within the specification's 12 um. The bands over and under the repair partition are 32.9 um high (42.6 um in the
  four-slot strip) and hold the same logic: the lookup input, issue stage and hashes under the
  ``lkp_`` pins in the north band, and the hit merge, result register, counters and APB slave
  over the ``res_`` pins in the south band. The top's cells took 2,090 um2 of 10,100 um2 of
  rows in the four-slot strip (run r40), and the derivative's strip has about 8,600 um2 of
  rows, so the bands are denser but the top has room.
- The channels hold each way's request and response stations on its outer side, and the two
  western channels the learn port and learn station, as in the four-slot strip.

Pins
~~~~

The pins keep the four-slot strip's edges, layers and order. ``lkp_*`` and ``res_*`` take
0.468 to 0.532 of the north and south edges (x 314.9 to 357.9 um), the four-slot strip's 43 um,
over the column. On the west edge the APB, scan and learn groups take the same fractions as in
the four-slot strip (0.03 to 0.32, 0.35 to 0.64, 0.67 to 0.97), so the learn pins span 40.4 um
(46.2 um in the four-slot strip).

Data flow
~~~~~~~~~

The data flow is the four-slot strip's. A lookup enters in the north band, is hashed and
issued there, and goes to each way's request station in the channel on the way's pin side.
The far ways' stations are about 190 um from the middle of the column (four-slot strip: about
215 um), and the near ways' 35 um. Responses return from the stations to the hit merge in the south band,
over the same distances. Learn commands cross W0 from the west pins to the first learn
register in the W0 to W1 channel (about 146 um against 169 um) and go on to the learn
station in the W1 to column channel and the repair partition's west edge.

H-tree
~~~~~~

The tree is the project's script with release 1.5's folding, fed with the derivative's taps.
Measured in the floorplan, the root (the ``clk`` pin at x 336.4 um) is about 294 um of wire
from the far ways' clock pins (98 um of spine and 197 um of branch), against 330 to 337 um
along the four-slot strip's drawn tree (run r41). The near ways' branches need 41 um and the
repair partition's and the top logic's about 34 and 66 um, so they fold by about 130 to 155 um
to the far branch's delay. The four-slot strip folded W1's branch as a hairpin up its channel
to 15 um under the north edge; the same hairpin in the derivative rises to about 9 um under it,
which fits, with less room for the fold buffer under the ``lkp_`` pins.

The strip's taps arrive at 178.9 to 184.1 ps at SS (run r41) and the quad's at 160.9 to 161.9
ps (run r43). The four buffers of a branch take about 117 ps that no wire removes, and the rest
is about 0.195 ps per um, so we expect the taps at about 175 ps at SS, with the same 20 ps
spread limit. The four-slot way's flip-flops arrive 254 ps below their tap on average (run
r41); with a way tree as deep, the insertion is about 411 to 450 ps and the skew under 40 ps,
against limits of 595 and 100 ps. The repair partition's and the top's delay lines take their
lengths from the final trees, as in the four-slot strip.

Grid, bumps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid and the bump pitches are the four-slot strip's, symmetric about the middle of the
strip, which gives 39 VDD and 42 VSS bumps (``signoff/emt_top_s3.bumps.toml``, against 45 and
48). Scaled with the current per bump (the sign-off power of about 103 mW against 131 mW), the
top's drop is about 1.27% on VDD and 1.35% on VSS. Scaled with the power density under the
middle bump row instead, where the worst nodes lie, it is about 1.44% and 1.55%. The way's own
drop follows its power density, 1.02 times the four-slot way's, so about 0.53% and 0.47%, and
the repair partition's is unchanged (0.31% and 0.30%). Stacked through a way that is 1.80 to
1.97% on VDD and 1.82 to 2.01% on VSS, within 2.0% at the top, 1.0% in a partition and 3%
stacked. All of these are estimates.

Power
~~~~~

We predict the workload power from release 1.4's report (run r41, TT, 833 ps): the SRAM groups
scale by 6/8, the way's clock network and registers by its registers (2,319 / 2,765) and its
combinational power by its other cells ((7,431 - 2,319) / (9,243 - 2,765)). The repair
partition and the top's own logic stay as they were.

.. list-table:: Workload power at TT without the IR floor (estimate)
   :header-rows: 1

   * - Group (mW)
     - Way, four slots (r41)
     - Way, three slots
     - Block, four slots (r41)
     - Block, three slots
   * - primary SRAMs
     - 10.75
     - 8.06
     - 43.00
     - 32.25
   * - mirror SRAMs
     - 2.00
     - 1.50
     - 7.98
     - 5.98
   * - clock network
     - 1.37
     - 1.15
     - 8.04
     - 7.16
   * - registers
     - 2.53
     - 2.12
     - 14.27
     - 12.64
   * - combinational
     - 1.32
     - 1.04
     - 8.52
     - 7.41
   * - total
     - 17.96
     - 13.86
     - 81.81
     - 65.44

The block's figure is four ways, the repair partition (1.65 mW) and the top's own logic
(8.34 mW). The goals are the prediction plus 10%: 15.25 mW for the way and 72.0 mW for the
block at the workload. With ``macro_mw`` of 1.55 mW on every SRAM for the IR floor, as in the
four-slot block, the sign-off figures' goals are 24.55 mW for the way and 109.19 mW for the
block. The least-accessed SRAM is a mirror that sees only the clear sweep and the scrubs, 0.107
of the cycles at either size, which draws 0.48 mW, so with 1.55 mW it is taken at 2.03 mW, at
the floor of 2 mW.

Flat paths at 833 ps
~~~~~~~~~~~~~~~~~~~~

The paths that limit the grade stand in the centre column, whose width the derivative keeps:
the lookup input's gate enable (+26.9 ps in release 1.4's flat timing, run r41), the counters
(+34.8 ps), the seeds into the repair partition (+44.9 ps) and the ``res_ctx`` hold (+5.8 ps at
FF). The learn input across W0 (+24.1 ps flat) is limited by its window and its three hold
buffers, not by its wire, which is 25 um shorter. The paths that cross the strip get shorter
by about 22 um of M6 or M7 and gain about 7 ps each (the key to the far request stations at
+349 ps, the far responses to the hit merge at +234 ps, the far way's chain end to
``scan_out`` at +61 ps). We therefore expect the derivative's flat worst setup near +24 ps,
estimated at about 0.3 ps per um of buffered wire.

Partition ports against their budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stations, reset registers and learn registers stand beside the partitions' pins as in the
four-slot strip, so every budget holds as there. The exception to check is the way's
``scan_in`` minimum of 20 ps, which rests on the top's wire across the nearest way (at least
50 ps at FF) less 30 ps of branch skew. In release 1.5's strip that share is 57.6 ps on
``scan_in[1]`` into W0 (172.5 um across W0 on M6, a buffer in the channel and 54 um to the
pin), and the flat hold into W0 is met by 33.3 ps at FF (run r41). Across the narrower W0 the
share is about 50 to 52 ps, so we expect the flat hold at about +25 to +28 ps, with the
budget's reasoning 0 to 2 ps above its 50 ps. The first top layout checks it in flat timing at
FF. If the share falls under 50 ps, W0's ``scan_in`` pins move up the west edge's scan span,
which adds wire in the channel, rather than the way's budget changing.

Extraction
~~~~~~~~~~

The four-slot strip takes no long-run correction of its extracted wire delays and the quad
does (see "The quad outline"). The derivative's top takes it only if ``make
parasitics-compare`` on its first routed top shows the sign-off's long straight runs later
than the flow's by about release 1.4's factor (1.39 +- 0.26). Note that the flow's timer reads
output ports against the early clock of the reference register and the sign-off's against its
late one, so the flow's figures at ``scan_out`` and ``res_*`` are pessimistic by 27 to 58 ps
on the four-slot strip and are judged at sign-off (run record r45).

As built
~~~~~~~~

Run r46 built the derivative as planned, with two changes found at its first layouts (run
r45): the channels' M5 pairs moved off the partitions' pin edges, where one had blocked the
tree's wire to W0's clock pin, and the top took the quad's wide learn wires and long-run
correction after the extraction comparison on its first layout gave the sign-off's wire
delay 1.26 +- 0.25 times the flow's on the 200 longest nets. The taps arrive at 170.0 to
173.6 ps at SS (planned about 175 ps), insertion is 397.7 to 440.6 ps and skew 42.9 ps. The
top's drop is 1.25% and 1.36% (planned 1.27 to 1.44% and 1.35 to 1.55%), but the way's own is
0.29% and 0.43%, below the planned 0.53% and 0.47%, so the stacked drop is 1.54% and 1.79%.
The workload power is 14.3 mW a way and 67.0 mW for the block (planned 13.86 and 65.44 mW,
goals 15.25 and 72.0 mW). The hold into W0's ``scan_in`` at FF is +23.9 ps (planned +25 to
+28 ps). The flat worst setup is +5.4 ps, on the learn input, and not near +24 ps as planned:
the learn port's registers are clocked 63 ps before the reference register as in the
four-slot strip, and their inputs pass two hold buffers where the strip's pass one, so the
shorter wire did not give the learn input margin.

Release 1.7: the strip within the channel rule
----------------------------------------------

The specification allows plain channels of 12 um at most between partitions. The four-slot
strip of releases 1.0 to 1.6 rounded each way's origin to the 0.048 um pitch on its own, and
three of its four plain channels came out at 12.012 um (W0 to W1, W1 to the repair
partition, and W2 to W3). The derivative's section above named two; the channel check of
the top's floorplan script, which release 1.6 did not have, measured three on release 1.6's
database (run record r48). Release 1.7 lays out the strip's top again with the partitions
and the RTL unchanged, and brings it to the learn wires and tree settings of the quad and the
derivative.

Channels
~~~~~~~~

The floorplan script places the ways from the repair partition outward, as in the
derivative: W1 at the first pitch that leaves at most 12 um to the repair partition's west
edge, W0 at the first one that leaves at most 12 um to W1, and W2 and W3 alike eastward. The
repair partition, the die, the column and the clock root do not move.

.. list-table:: Way origins and plain channels of the strip (um)
   :header-rows: 1

   * - Partition or channel
     - Release 1.6
     - Release 1.7
   * - W0, W1, W2, W3 at x
     - 4.704, 183.360, 420.000, 598.656
     - 4.800, 183.408, 420.000, 598.608
   * - W0 to W1
     - 12.012
     - 11.964
   * - W1 to repair partition
     - 12.012
     - 11.964
   * - repair partition to W2
     - 11.976
     - 11.976
   * - W2 to W3
     - 12.012
     - 11.964
   * - ends, west and east
     - 4.704, 4.700
     - 4.800, 4.748

The gap from W1 to W2 across the centre column (70 um) is no plain channel: the bands over and
under the repair partition hold the lookup input, issue stage, hit merge, result register,
counters and APB slave in rows of their own. The channel check leaves out that gap by name,
and in the quad the two gaps across its centre column. The M5 pairs keep release 1.6's offset,
since the nearest pair still stands 1.24 um or more from every way's pin edge (the derivative
needed 0.36 um).

For the integrator only the partitions move, by at most 0.096 um inside the block. The die,
the pins, the bumps, the grid and the clock pin at the centre of the north edge stay where
release 1.6 had them, so the LEF's outline and pins and the bump file are unchanged.

Learn port
~~~~~~~~~~

The learn nets take the quad's and the derivative's rule, twice the width and spacing on M4
to M7, on the 170 um run across W0.

At the sign-off of release 1.6's strip (run r47) the learn registers in the W0 to W1 channel
are clocked 66 ps before the reference register that the port budgets count from (380.4 ps
early against 446.4 ps late at SS). About 36 ps of it is OCV on the tree that they share,
which the input budget does not credit back, and the rest is their place at the far end of
the top's own tree. Read against both budgets:

.. list-table:: Learn port at the sign-off of release 1.6's strip (ps)
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - ``lrn_cmd`` into the command registers
     - +13.6
     - +29.3
   * - ``lrn_valid`` into the credit and valid registers
     - +36.5
     - +11.6
   * - command registers to the learn station
     - +412
     -
   * - ``lrn_cpl``, ``lrn_cpl_valid`` and ``lrn_ready`` outputs
     - +75.0
     - +78.2

A later clock at a register moves its input window from hold to setup, about 0.65 ps at FF
for each ps at SS, where the tree runs 0.65 times as long. The command registers' window is
13.6 + 29.3 ps, and 12 ps later at SS gives about +25.6 ps of setup and +21.5 ps of hold at
FF. The flow reads that hold 8 ps worse than the sign-off (+21.2 against +29.3 ps in run
r47), so about +13 ps in the flow, above its 8 ps margin, and no hold buffer should be added
for it. Their path to the learn station has 400 ps to spare. ``lrn_valid``'s registers keep
their clock, since 12 ps would leave +3.8 ps of hold at FF, and so do the output registers,
whose 75 ps would serve an earlier clock but which no class needs. The command registers are
therefore clocked about 12 ps later at SS than the tree's leaves that feed them, by one
buffer on each of those leaf nets, and we expect the learn input at about +25 ps at the top's
sign-off before the wide wires, against the quad's +24.0 ps.

Tree and extraction
~~~~~~~~~~~~~~~~~~~

The tree is the project's script with release 1.5's folding. Release 1.6's strip was balanced
on the surroundings measured on an older layout (run r20-3), and its taps spread 5.2 ps as
built against 1.4 ps as balanced. Its own final layout (run r47) measured what the other
wires add to each tap (top 5.6, repair partition 3.8, W0 5.1, W1 3.9, W2 5.0 and W3 1.9 ps), and
the new strip is balanced on those, so we expect its taps within about 2 ps of each other
at about 183 ps at SS, and insertion and skew as release 1.6's (418.7 to 456.8 ps, 38.2 ps).

The long-run extraction correction is taken after detailed routing only if the comparison on
the first routed layout of this release shows the sign-off's wire delay on long straight nets
above the flow's, as release 1.4's strip (1.39 +- 0.26) and the derivative (1.26 +- 0.25) did.

As built
~~~~~~~~

Run r49 built the strip as planned in its floorplan, tree and extraction, and with three
changes at the learn port found in its first layouts (run r48):

- The learn command registers keep the tree's clock. One buffer on each leaf net moved them
  27.4 ps, not the 12 ps planned, and the hold repairs before routing, which see the long input
  wire lighter than it is routed, then put two to four hold buffers on each command input: the
  learn input fell to -17.0 ps at sign-off. The arithmetic above holds for the sign-off's
  figures, but not for the flow's estimates on which the hold buffers are chosen.
- The learn nets keep their single width at twice the spacing. The quad's rule raised an input
  wire from 34 to 39 fF behind the specification's BUFx4 driver, whose resistance sets more of
  its delay than the wire's, and the input's delay at sign-off from 87 to 99 ps. Twice the
  spacing alone took the wire to about 20 fF.
- After the last hold repair, on extracted wires, the hold buffers between the learn inputs
  and their first registers are taken out while the setup slack through them stays under the
  hold slack without them, down to a hold floor of 14 ps at FF (the 8 ps margin and a 6 ps
  guard), or given faster cells where they cannot go.

The pin placer follows the placement, so 221 of the 506 signal pins moved along their edges
within their groups' spans, by up to 3.7 um (``lrn_cmd[107]``), where the plan expected none
to move.

The comparison on the first routed layout gave the sign-off's wire delay 1.24 +- 0.26 times the
flow's on the 200 longest nets, so the long-run correction is taken. The taps arrive at 182.5 to
184.9 ps at SS, 2.4 ps apart as built against 0.7 ps as balanced (planned about 183 ps,
within 2 ps). The learn input keeps +28.1 ps of setup at the top's sign-off (``lrn_valid``; the
command inputs +32.0 ps), against +13.6 ps in release 1.6's strip and the quad's +24.0 ps.

Release 1.8: the derivative's learn port and tree
-------------------------------------------------

The derivative's top keeps the least margin of the three builds: +4.2 ps of setup at
sign-off on ``lrn_valid`` to ``u_learn_port.credits[2]`` and +5.4 ps flat (run r46). Release
1.8 lays out ``emt_top_s3`` again with the learn port method and the tree balancing of
release 1.7's strip. The RTL, the bench, both partitions of the derivative and every level of
the strip and the quad stay as release 1.7 built them, and the derivative top's synthesis,
floorplan and placement stay release 1.6's, since nothing that they read changes.

Learn wires
~~~~~~~~~~~

The learn nets of release 1.6's derivative carry the twice-width, twice-spacing rule, but the
router drew each straight M6 run from a west pin as one tapered segment at the default width.
All 24.6 mm of their M6 wire is tapered (the quad's learn nets are drawn the same way), so the
input wires came out at 18.2 to 19.6 fF and 44 to 50 ps at the sign-off at SS, driver
included (run r47), and not at the 39 fF that the wide rule gave the strip's 170 um runs.
The strip's wires at twice the spacing and single width take 19.7 fF and 51 ps over 170 um
(run r49), about 0.116 fF per um, which over the derivative's 148 um gives about 17 fF.

The derivative takes the strip's rule, twice the spacing on M4 to M7 at single width. We expect
each input wire at 17 to 19 fF and its delay within about 3 ps of release 1.6's. If the router
tapers the runs again, the wires stay as they are, already near the strip's per um. The wire
is therefore not what the learn inputs lack.

Hold buffers
~~~~~~~~~~~~

The repairs on estimates left 302 hold cells on the cones from the 149 used learn inputs to
their first registers: 24 inputs pass one, 101 pass two and 23 pass three, and ``lrn_valid``'s
cone holds seven. At release 1.6's sign-off their setup at SS is +4.2 to about +60 ps and
their hold at FF +17.1 to +44 ps (``lrn_cmd[116]`` lowest), so every learn input has more hold
than it needs.

The recovery of release 1.7 runs after the last hold repair, on extracted wires. It takes a
hold buffer out while the setup slack through it stays under the hold slack without it and
that hold stays at the floor of 14 ps at FF (the flow's 8 ps margin and a 6 ps guard), or
gives it a faster cell of the list. A hold buffer's delay at FF is about 0.65 times its delay
at SS. On the worst input, ``lrn_valid`` to ``credits[2]`` (setup +4.2 ps, hold +31.5 ps),
the two HB1 cells take 30.0 and 24.1 ps at SS, about 19.5 and 15.7 ps at FF. Taking out the
second leaves about 31.5 - 15.7 = 15.8 ps of hold, over the floor, and gives about
4.2 + 24.1 = +28.3 ps of setup. The first then cannot go, and a BUFx2 in its place would leave
about 6 ps. Over all learn inputs, setup after recovery is bounded by
s + (h - 14) / 0.65 from each input's setup s and hold h, whose least value is +31 ps on the
same input. Buffers come in steps and the flow reads hold up to 3.7 ps better than the
sign-off (run r48), so we expect the learn inputs at +25 to +30 ps of setup at the top's
sign-off, against the aim of the quad's +24.0 ps, with about half of the 302 cells taken out
or given faster cells.

The sign-off's hold at FF on the learn inputs then stays at about 10 ps or more, over the flow's
8 ps margin, and flat hold stays positive in both modes. The strip with the same floor kept
+13.9 ps at its sign-off and +7.3 ps flat.

Tree
~~~~

Release 1.6's derivative balanced its taps on the drawn wires alone, 0.9 ps apart as
balanced and 3.6 ps as built (170.0 to 173.6 ps at SS). The first routed layout of this release
(run r51-1) keeps that tree, since the placement and the tree stage's inputs are release 1.6's.
``make htree-surroundings SLOTS=3`` on its final layout writes what the other wires add to
each tap, and the final layout is balanced on them. Its surroundings stand for the final
layout's because both layouts share the placement, the taps, the channels and the rules of
every net, and the folds change only by the few um that balance the branches. We expect the
taps within 2 ps of each other as built, as in the strip (2.4 ps against 0.7 ps as balanced).

Extraction
~~~~~~~~~~

The long-run correction stays only if ``make parasitics-compare SLOTS=3`` on run r51-1 shows
the sign-off's wire delay on the longest straight nets above the flow's, as release 1.6's
first derivative layout did (1.26 +- 0.25).

For the integrator
~~~~~~~~~~~~~~~~~~

The outline, the partitions' positions, the channels (11.970 to 11.976 um), the bumps, the
grid, the clock pin and the signal pins are placed before the tree and do not move. The top's
netlist, SPEF, Liberty views and GDS change with its tree, learn wires and hold buffers, and the
integration notes list what moved by group.

As built
~~~~~~~~

Run r52 built the derivative's top as planned in its learn wires, hold buffer recovery and
extraction, with three changes found at its layouts (run r51):

- After the hold buffer recovery, setup is repaired once more on the extracted wires. On the
  first layout the global routes' repair stopped at the learn inputs, which it cannot repair
  while their hold buffers stand, and left the event counters' carry chains at -0.7 ps on its
  estimates (+11.9 ps at sign-off, against +60.4 ps in release 1.6). On the kept layout that
  repair found no endpoint under the margin.
- The top's scan chains end on the flops that the placement's stitch put last, near their
  ``scan_out`` pins. Ended where the walk along the tree ends, one chain ended 570 um from its
  pin and its path in functional mode took 16 ps of the output ports' margin.
- The tree is balanced on the surroundings of the second layout (r51-2), not the first. W3's
  branch picks up 1.8 to 1.9 ps from its surroundings unfolded and 4.5 ps folded, and the top
  tap's shortest branch arrives 2.4 ps after W3's unfolded one, so a measured layout places
  W3 right only in the shape it was measured in.

The learn input wires came to 16.3 to 17.3 fF and 43 to 45 ps (planned 17 to 19 fF, within
3 ps of release 1.6). The repairs before routing left 207 hold cells on the learn inputs'
cones, not 302, and the recovery gave five of them faster cells. The learn inputs keep +30.5 ps
of setup at the top's sign-off (``lrn_valid``; the command inputs +40.2 ps), planned +25 to
+30 ps, and their hold at FF stays at +12.9 ps or more at sign-off and +13.1 ps or more flat.
The comparison on the first routed layout gave 1.08 +- 0.19 on the 200 longest nets, of which
the learn nets, a track from any neighbour, show no offset (1.01) and the others 1.17 +- 0.25,
so the correction stays. The taps arrive at 169.9 to 173.4 ps at SS, 3.6 ps apart as built
against 1.4 ps as balanced, 0.2 ps outside the 2 ps aimed (release 1.6: 3.6 against 0.9 ps).

Release 1.9: area recovery
--------------------------

The mutant draws and their arguments found logic that can never change a port or an SRAM
word (verification note, "Logic that serves no function"). Release 1.9 takes it out of the
RTL and lays every level of the three builds out again on the floorplans of releases 1.7
(strip), 1.5 (quad) and 1.8 (derivative). The function at every port is release 1.8's.

RTL
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Change
     - Why
   * - Way, lookup flags of cycles 4 to 8
     - reset taken out
     - Each flag takes a reset flag of the cycle before, so all are known from the third
       edge of the way's reset, which lasts at least 32 cycles. The flags of cycles 6 to 8
       go altogether once ``rsp_valid`` goes, since nothing else reads them.
   * - Way, ``rsp_valid`` and its register in the merge
     - taken out, with the way's port
     - The top read it only as the enable of the response stations' clock gates. The
       lookup fields' gate takes the context delay line's mark of cycle 9 instead, the stage
       before the merge's ``lookup_valid``, and the repair fields' gate ``rsp_repair_valid``
       alone, which a way sets only for a lookup.
   * - Repair queue, compare with 12 in ``arrive_age`` and ``arrive_age_after``
     - taken out
     - A request arrives 12 edges after its lookup's issue, so at most two writes lie
       between its tag and its arrival.
   * - Repair queue, ageing of entry 7 in a cycle with a pop
     - taken out, entry 7 ages by a plain increment
     - Entry 7 never takes an entry above it. The sequencer's turns let at most one write
       pass a full queue without a pop, so its age stays far below 12. The queue alone, driven
       past that, lets entry 7's age wrap, which the queue's unit test lists.
   * - Repair queue, saturation of entries 0 to 6
     - kept
     - The specification states that a queued request's age saturates, so that it never
       wraps back into the window, and the queue's unit test checks it at the queue's
       ports. At the block's ports the write spacing and the drop of a stale head in its
       own cycle keep every age at the head at 13 or less.
   * - Write sequencer, ``else if (learn_write)`` on the learn fields
     - ``else``
     - The issue stage, the configuration registers and the hazard buffer read the ``wr_``
       fields only with ``wr_valid``, in the cycle after a write is sent.

Synthesis gives the partitions 45 cells (6.3 um2) fewer in the way and 283 cells (14.4 um2)
fewer in the repair partition than release 1.8 (run r52). The saving is small, since every
removed term is a gate or a mux leg. The tops' figures follow from their synthesis on the new
partition views, and the record of run r54 gives each level's before and after, and each
item's share.

The function must stay release 1.8's at every port. The bench is locked and must pass all
twelve runs at both sizes unchanged. Each run's stream at the top's ports, inputs and outputs
in every cycle from the release of reset, is compared with release 1.8's RTL on the same seeds
(``make stream-compare``), and any difference fails. Where the proof tools can decide a changed
unit against release 1.8's, the comparison is run (``make unit-proofs``). The mutant draws run
again at every level.

Layout
~~~~~~

Every level is synthesized from the new RTL and laid out again: ``emt_way``, ``emt_way_s3``,
``emt_repair`` and the three tops. The outlines, the partitions' positions, the channels, the
bumps, the grid and the clock pins stay where they are. Every signal pin stays on its edge and
in its span. Within a span the pin placer may move pins, since the way has one pin fewer and
every level a new netlist.

- The quad takes the learn port method of the other builds: twice the spacing at single
  width in place of the twice-width rule that its router drew at the default width (design
  review, row L1), and the hold buffer recovery on ``lrn_cmd*`` and ``lrn_valid``. We expect
  its learn inputs to gain as the derivative's did in release 1.8.
- Each top's first routed layout gives the extraction comparison and the surroundings of its
  tree. The final layout shares that layout's placement, taps and net rules and is balanced on
  those surroundings. The long-run correction stays at a top only where the comparison still
  shows the offset.
- The station gates' enable is one net from the delay line in the centre column to the four
  stations, up to about 300 um. At 833 ps it needs a buffer chain of about 150 ps and has
  several hundred ps to spare.

Aims
~~~~

- Cells and cell area at every level at or below release 1.8's, synthesized and final.
- Worst setup and hold at each level's sign-off no more than 5 ps below release 1.8's, the
  learn inputs at +24.0 ps or more in all three tops, their hold at FF kept at sign-off and
  flat in both modes, and flat timing closed at 833 ps in both modes.
- Taps within 2 ps of the spread as balanced in the strip and the quad, and no wider than
  3.6 ps in the derivative.
- Workload power no more than 1% above release 1.8's (strip 81.71 mW, quad 80.5 mW,
  derivative 66.92 mW).

For the integrator
~~~~~~~~~~~~~~~~~~

The way's abstract and timing views lose ``rsp_valid``. The top's ports, their edges and
spans, the outlines and the partitions' positions are unchanged. The netlists, SPEF, Liberty
views and GDS of every level change, and the integration notes list by level and group what
moved.

As built
~~~~~~~~

Run r55 built release 1.9 as planned in its RTL, with one more item, with four changes to the
tops' layout found in run r54, and with three aims missed.

- The way's first draw on the new RTL left the reset value of ``scrub_c5`` as a survivor and
  proved the reset values of the write slots and buckets of the same block without effect, so
  every register of the way pipeline's cycles 4 to 8 lost its reset. The review of the change
  then found the lookup flags of cycles 6 to 8 without a reader and they were taken out
  (design review, rows A1 to A3).
- Every top repairs setup once more on extracted wires after the hold buffer recovery, as
  release 1.8's derivative did. The strip's first layout had failed the sign-off at -5.1 ps at
  the learn inputs.
- The recovery runs again after that repair's hold padding, which had put 65 hold buffers back
  on the strip's learn inputs.
- The quad repairs slew on extracted wires with a 20% margin. Its layout without it failed the
  slew limit at one pin by 3.3 ps.

Synthesis gives the way 45 cells fewer (9,198) and the repair partition 283 fewer (7,934). The
quad's learn inputs gained as expected: +28.5 ps at its sign-off against release 1.5's +24.0 ps,
and the derivative's top came to +37.4 ps against +30.5 ps. The strip's learn inputs came to
+20.5 ps, below the aim of +24.0 ps, and its worst setup, a scan output in functional mode, to
+16.9 ps against +28.1 ps. The tree builder gave the strip's top logic a later tree than the
delay line aims at on every layout of this release, and the way's new ``scan_out`` port buffers
are BUFx2 where release 1.8's were BUFx6f. Both ways' worst setup is now a scan input in
functional mode (+16.7 and +28.6 ps against +43.9 and +34.7 ps), whose first flop's gated clock
arrives about 40 ps before the way's mean. The taps of the strip and the derivative came out
4.0 and 4.1 ps wider as built than as balanced, since W3's branch picks up 2 or 6 ps from its
surroundings by its shape. Balanced once more on their own surroundings, they met the tap aims
but left the learn inputs with under 3 ps of hold at FF, so those layouts were not kept. The
quad's taps are 1.5 ps apart as built against 1.4 ps as balanced. The long-run correction stays
at every top, whose comparisons give 1.17 to 1.24 on the 200 longest nets.

Release 1.10: margins taken back at their causes
------------------------------------------------

Release 1.9 laid every level out again on its smaller RTL and returned less margin than
release 1.8 on most figures of the strip (run r55 against runs r49 and r52). Release 1.10
keeps release 1.9's RTL byte for byte, its outlines, partition positions, channels, bumps,
grid and clock pins, and takes each loss back at its cause. We read each worst path in run
r55's sign-off reports and in ``make worst-paths``, which now gives the worst functional path
of each level and flat apart from the worst scan link.

.. list-table:: Losses of release 1.9, their causes and fixes
   :header-rows: 1
   :widths: 18 22 32 28

   * - Figure (r55, r49 or r52)
     - Worst path in r55
     - Cause
     - Fix and expected gain
   * - ``emt_way`` setup +16.7 ps (+43.9), ``emt_way_s3`` +28.6 ps (+34.7)
     - ``scan_in[3]`` to the write word's first scan flop, functional mode
     - Hold repair on estimates put a hold buffer and a hold-sized port buffer (about 80 ps at
       SS) before the chain's first flop, which kept 21 to 23 ps of hold at FF at the
       sign-off. The budget's 20 ps minimum came from release 1.3's layout, where the tops of
       release 1.9 bring the nearest ``scan_in`` wire 32 ps (derivative), 48 ps (strip) and
       53 ps (quad) after the way's mean at FF.
     - The minimum becomes 25 ps. The scan inputs take the hold buffer recovery of the learn
       inputs, down to the 8 ps margin and a 2 ps guard whatever their setup, and a port
       buffer with a hold cell may take a faster one. About 20 ps at both ways.
   * - Strip top setup +16.9 ps (+28.1)
     - ``u_way3/scan_out[5]`` to ``scan_out[29]``
     - The chain from W3 to the west edge crosses W2, W1 and W0 as runs of about 168 um
       between channel buffers, each 120 ps at SS behind a BUFx12f, since no buffer stands over
       a partition. The way's BUFx2 port buffer drives only the first of them (4 fF).
     - The top's scan chain nets take twice the width and spacing on M4 to M7, which halves a
       run's resistance. The strip only, since the quad's and the derivative's chains kept 143
       and 76 ps. Some 30 ps or more.
   * - Strip learn inputs +20.5 ps (aim +24.0)
     - ``lrn_valid`` to ``u_learn_port.credits[3]``
     - The last setup repair on extracted wires stops at 10 ps on the flow's estimate, and the
       sign-off read the learn inputs 4 to 7 ps below it (run r54-6).
     - The strip's last setup repair takes a 20 ps margin. About 5 ps.
   * - Flat hold at FF: strip +3.3 ps (+7.3), derivative +3.9 ps (+9.3)
     - ``u_result.res_ctx[6]`` to ``res_ctx[6]``, ``u_result.res_valid`` to ``res_valid``
     - Flat timing counts the port budgets from the mean arrival of every register, the
       partitions' included, which at FF came 37 to 39 ps after the top's own mean, so the
       result ports' 40 ps of hold at the top's sign-off left under 4 ps flat.
     - The result ports' hold is repaired for 35 ps more than the constraints ask (their setup
       at SS keeps about 330 ps). Flat hold of 7 ps or more.
   * - Flat setup: strip +17.1 ps (+24.9), quad +19.5 ps (+45.5)
     - ``u_learn_port.lrn_cpl[9]`` and ``lrn_cpl[12]`` to their pins
     - Flat timing's mean at SS comes about 74 ps before the top's own, and the learn
       port's registers stand at the far end of the top's tree. The quad's slowest
       completion output ran 94 um on M2 and reached its pin with 310 ps of slew.
     - The learn outputs, driven by a BUFx16f, take twice the width as well as twice the
       spacing, so that the wire's resistance falls. Some 10 ps on the slowest output.
   * - Taps as built against balanced: strip 4.6/0.6 ps, derivative 5.4/1.3 ps
     - W3's branch
     - W3's branch picks up 2 or 6 ps from its surroundings by the layout's shape.
     - Balance each tree on surroundings measured on a routed layout of this release that
       shares the final one's placement, taps and net rules.
   * - Tops' final cells: 13,780, 12,337, 13,491 (13,442, 11,836, 13,338)
     - \-
     - The second setup repair on extracted wires and the hold padding after it.
     - No change of its own. The layouts above must not add cells.

Scan links in the functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional mode keeps timing every scan link, ``scan_in`` pins and the flip-flops'
``SI`` pins included, and no exception is taken for them. The specification gives the scan
ports a budget in the functional mode (30% of the period at the top), so their paths are
timed there, and the way's scan budgets derive from the top's. A false path to the ``SI``
pins with ``scan_en`` held low would leave the top's ``scan_in`` ports untimed in that mode,
against the specification's budget. The shift mode times every link at 10 ns, and its hold is
the functional mode's, so the chains' margins are read there too. The fix is in the chains'
buffering and wires.

Learn inputs against the taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a tree balanced on its own surroundings moves the learn port's clock so that the
learn inputs' hold at FF falls under 10 ps at the sign-off, the learn inputs' hold wins and
the tree of the layout before is kept. A hold miss at a port is a functional fault at the
chip's corner, while the taps' aim is our own and lies far inside the specification's 20 ps.

Aims
~~~~

- Worst setup at each level's sign-off: ``emt_way`` +38.9 ps, ``emt_way_s3`` +29.7 ps,
  ``emt_repair`` +97.7 ps, strip +23.1 ps, quad +23.5 ps, derivative +32.4 ps or more (the better
  of releases 1.8 and 1.9, less 5 ps), and worst hold at FF +7.0 ps or more at each level.
- The learn inputs +24.0 ps or more of setup at each top's sign-off, with +10.0 ps or more of
  hold at FF.
- Flat setup no more than 5 ps below release 1.8's in both modes (strip +19.9, quad +40.5,
  derivative +22.0 ps or more), and flat hold at FF +7.0 ps or more.
- Taps as built within 2 ps of the spread as balanced in the strip and the quad, and no wider
  than 3.6 ps in the derivative.
- Final cells and cell area of each level at or below release 1.9's, and workload power no more
  than 1% above it (82.11, 81.04 and 66.65 mW).

For each build the release takes a layout that passes every limit and gains on the figures
above without giving up more than 2 ps or 1% on any of them against release 1.9. Where none
does, the build stays release 1.9's.

As built
~~~~~~~~

No layout was taken, and every build of release 1.10 is release 1.9's, rebuilt byte for byte
(run r59). Run r57's record gives the 16 rounds and their figures.

- The ways' scan inputs gained as planned. The 25 ps minimum and the recovery's floor rule gave
  +39.7 and +38.7 ps (run r57-3), but that way failed the slew limit at one pin (324.6 ps against
  320 ps, run r58), which the development rounds had not checked. With the slew repaired on the
  global routes the ways kept +38.6 and +36.9 ps and passed (run r57-13). Repaired on the extracted
  wires instead, as the quad's top does, the way broke 16 pins and its setup (run r57-12). The
  floor rule bounds a buffer's cost by its late delay at SS (design review, row B1).
- The strip's scan chain rule took its worst scan output from +11.0 ps to between +34.4 and
  +61.1 ps, and the rule had to stay off the nets west of W1, where it made the learn port's
  clock later. The router drew the rule's width as tapered default-width wire
  (design review, row B2), so from run r57-13 it is twice the spacing alone.
- The result ports' extra hold need took the strip's and the derivative's flat hold from +3.3 and
  +3.9 ps to +8.2 ps on every layout. Raising their minimum output delay, as first written, eased
  it instead.
- The learn outputs at twice the width took the quad's flat setup to -2.0 ps and were taken back.
- On the ways of r57-3 the strip of r57-9 met every aim of the strip, including its taps (2.3 ps
  as built against 1.0 as balanced on its own surroundings), and the quad of r57-11 gained on
  every listed figure. On the passing ways of r57-13 no strip layout kept the learn inputs' hold
  at FF (17 layouts at -8.2 to +4.6 ps), since the hold repair cannot pad ``lrn_valid``'s short
  paths into the credit registers where their other paths have no setup to spare, and the
  quad's flat setup fell to +16.2 ps. The strip and the quad share the way, so they stay release
  1.9's together, and the derivative, whose top lost 14 ps of setup on the passing ways, stays
  too.

Release 1.11: the APB handshake's registers and the setup ECO
-------------------------------------------------------------

Release 1.11 takes the registers that carry a core-register access between the clocks out of
reset, as "Clocks, resets and modes" gives them, and keeps everything else of release 1.10.
The change is in the top's RTL, so the partitions keep their databases and each top is laid
out again on release 1.10's outlines, settings and clock structure.

The strip's learn input ``lrn_valid`` leaves the least time of any input path, 318 ps after
its 515 ps budget at 833 ps, and its share of the wire, the receiver and the credit logic moves
with every layout of the top. The routed setup repair keeps a port's receiver as placed, so a
layout in which that path still fails after the repair has no further step. Each top's final
stage therefore ends with a setup ECO on its routed database: every LVT or RVT cell on a setup
path that still fails at SS on the extracted wires takes its SLVT twin, the port's receiver
included. A twin has the same footprint and pins, so no wire moves, and the ECO extracts the
wires again after it saves the database. It judges the paths on the flow's timer, which read
the strip's learn input about 8 ps worse than the sign-off did (run r61). The partitions do not
run it.

As built (runs r61 and r62). In the strip the ECO gave one receiver its SLVT twin, and the
strip's top kept 3.5 ps of setup at its sign-off where it would have missed by 2.2 ps. The quad
and the derivative had no failing path, so the ECO changed nothing there.

Partition budgets
-----------------

Each partition's port budgets count from the mean clock arrival at its
registers, in its functional constraints. A maximum is the time that the top
takes outside the pin, and a negative minimum is the interface hold need that
the partition carries (about 85 ps at SS and 60 ps at FF, less what the
station's clock-to-output gives). The scan ports are wired straight to the
top's pins, where no station register meets them, so they carry no hold need.
Their minimum is zero, except at the way's ``scan_in``, where the top's wire
across the nearest way (at least 50 ps at FF on release 1.3's layout, run r29) less
30 ps of branch skew gives 20 ps. Release 1.9's tops bring it 32 ps (derivative), 48 ps
(strip) and 53 ps (quad) after the way's mean at FF (run r55). The constraint files
derive each figure.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``emt_way``
     - ``req_*`` in, ``rsp_*`` out
     - 180 / -20
     - 140 / -77
   * - ``emt_way``
     - ``rst_n``
     - 300 / -20
     -
   * - ``emt_way``
     - ``scan_in``, ``scan_out``
     - 640 / 20
     - 640 / 0
   * - ``emt_repair``
     - ``lrn_*``, ``cfg_*``, ``rep_*`` in; ``lrn_*``, ``cpl_*``, ``wr_*``,
       ``evt_*`` out
     - 180 / -20
     - 140 / -77
   * - ``emt_repair``
     - ``rst_n``
     - 200 / -20
     -
   * - ``emt_repair``
     - ``scan_in``, ``scan_out``
     - 520 / 0
     - 520 / 0

Below its tap every partition's tree matches the way's, about 272 ps at SS in release 1.0 (run
r12, see the clock tree budgets above), and the IR drop inside a partition is held to 1.0% of
the supply.

From release 1.9 the repair partition also relies on two properties of the
top at its ``rep_*`` and ``wr_*`` ports. A repair request arrives 12 edges
after its lookup's issue, so its tag is at most 2 writes behind the
partition's count of sent writes, and the partition no longer limits an older
one. The partition's own write spacing lets at most one write pass a full
repair queue before its head leaves, and the queue's last entry counts its age
without saturation on that ground. A request presented at the partition's pins
outside these properties, as only a test of the partition alone can present
it, may be written back stale (design review, row A3).

Other budgets
-------------

- SLVT cells are at most 32% of all cells. Synthesis maps to LVT first, and
  timing repair may use SLVT. Spare cells are left out of the count.
- Hold buffers stay under 10% of cell area at each level, spare cells left out
  of that area.
- Each level's cell count is checked against its estimate at the first
  synthesis.

Sign-off
--------

Each level has its sign-off configuration with the specification's limits:
``emt_top`` (modes ``func`` and ``shift``, port budgets, throughput and
latency goals), ``emt_way`` and ``emt_repair`` (clocks locked, port budgets
in their own configurations). The measures that the sign-off command does not
make are the project's own scripts: H-tree tap spread, insertion delay and
skew over all flip-flops in flat timing, SLVT share, hold buffer area,
partition utilization, flat timing across both levels, the scan shift
simulation and the four-state reset simulation.

At its commit, release 1.2's ECO'd levels had configurations of their own,
``signoff/emt_repair_eco.toml`` and ``signoff/emt_top_eco.toml``. Each
includes the level's locked limits and the tables that it shares with release
1.1's configuration, reads the patched RTL and its synthesis, and holds a
``[frozen]`` table whose start is the level's release 1.1 database, with the
ECO's own targets (no cell added, removed, moved or resized, and the nets
rerouted) as goals. The ECO'd top takes the ECO'd repair partition as its
hardened block.

Known risks
-----------

- Equal-delay branches to the near taps must fold about 180 um of extra wire
  into about 150 um of height over macro-heavy partitions.
- The request word fans out to four ways and the responses return within 11
  cycles of issue, so every station must fit in a 12 um channel, and the
  request to the far way crosses about 220 um in one cycle.
- Hold on short station to partition paths fights setup under OCV.
- A fakeram input needs 50 ps of hold at every corner, met by early SRAM
  clocks or paid for in buffers.
- The 8 um pin channels carry about 530 SRAM pins each, and their routing is
  judged at the first global route of the way.
