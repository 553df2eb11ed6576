Briarpatch-EMT interface
========================

Briarpatch-EMT is a hashed exact-match lookup table. It holds 4,096 entries
in four ways of 256 buckets with four slots each, and returns a 16-bit result
index for a 104-bit flow key. Every entry is stored twice, in a primary and a
mirror SRAM. A lookup that finds a parity error in the primary copy is served
from the mirror in the same pass, and the bad word is repaired in the
background. The learn engine owns the contents: it decides the way and slot of
every entry and sends insert, delete and move commands.

This note specifies what is seen at the ports and in the registers. It is
complete enough to verify the block from, and it gives the outcome, or states
that the order is free, wherever two requests can meet on one bucket, SRAM
port, queue or register.

Ports
-----

All ports are synchronous to ``clk`` except the APB ports (``apb_pclk``) and
the two resets. All outputs come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (943 ps), or 1.20 GHz (833 ps) in the 1.20 GHz
       grade
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``lkp_valid``
     - in
     - 1
     - a lookup is offered
   * - ``lkp_ready``
     - out
     - 1
     - a lookup offered in this cycle is accepted
   * - ``lkp_key``
     - in
     - 104
     - flow key
   * - ``lkp_ctx``
     - in
     - 12
     - context, returned unchanged with the result
   * - ``res_valid``
     - out
     - 1
     - one result in this cycle
   * - ``res_hit``
     - out
     - 1
     - the key was found
   * - ``res_index``
     - out
     - 16
     - result index of the entry found
   * - ``res_ctx``
     - out
     - 12
     - the lookup's context
   * - ``res_uncorrectable``
     - out
     - 1
     - no slot matched, and some slot of the key's buckets failed parity in
       both copies
   * - ``lrn_valid``
     - in
     - 1
     - a learn command is offered
   * - ``lrn_ready``
     - out
     - 1
     - a command offered in this cycle is accepted
   * - ``lrn_cmd``
     - in
     - 160
     - learn command
   * - ``lrn_cpl_valid``
     - out
     - 1
     - one completion in this cycle
   * - ``lrn_cpl``
     - out
     - 16
     - completion
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 250 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed and had no effect
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 45
     - scan chain inputs
   * - ``scan_out``
     - out
     - 45
     - scan chain outputs

In every cycle in which ``res_valid`` is low, ``res_hit``, ``res_index``,
``res_ctx`` and ``res_uncorrectable`` are zero. ``res_index`` is zero on a
miss. ``lrn_cpl`` is zero while ``lrn_cpl_valid`` is low. ``apb_prdata`` is
zero except in the cycle in which ``apb_pready`` completes a read without
error, and ``apb_pslverr`` is high only together with ``apb_pready``.

Table contents
--------------

Each way holds 256 buckets, and each bucket holds four slots. Slot ``s`` of a
way is one word of primary SRAM ``2s`` and the same word of mirror SRAM
``2s+1``, addressed by the bucket. A word has 128 bits.

The three-slot derivative (``emt_top_s3``) has the same ports and behaviour
with three slots in each bucket, so it holds 3,072 entries in 24 SRAMs. Each
of its ways has SRAMs 0 to 5, the primary and mirror of slots 0 to 2. Its
learn commands that name slot 3 are rejected, as the section on learn
commands states, and no write reaches a slot that it lacks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 103:0
     - flow key
   * - 119:104
     - result index
   * - 120
     - valid
   * - 123:121
     - bucket version, stored and returned by write-backs, never compared
   * - 127:124
     - parity

Parity bit ``124 + g`` is the even parity of entry bits ``i`` with
``i mod 4 = g`` (bits 123:0), so two adjacent flipped bits fall in different
groups. A copy passes parity when all four groups match.

The bucket of a key in way ``w`` is the low 8 bits of a CRC-16 of the key. The
CRC takes the key bits from bit 103 down to bit 0, starts from the way's seed
register, is not reflected and has no final inversion. Each way has its own
polynomial.

.. list-table::
   :header-rows: 1

   * - Way
     - Polynomial
     - Seed register reset value
   * - 0
     - 0x1021
     - 0xFFFF
   * - 1
     - 0x8005
     - 0xFFFF
   * - 2
     - 0x8BB7
     - 0xFFFF
   * - 3
     - 0x3D65
     - 0xFFFF

Lookups
-------

A lookup is accepted at a rising edge of ``clk`` at which ``lkp_valid`` and
``lkp_ready`` are both high. The block takes ``lkp_key`` and ``lkp_ctx`` only
at that edge, so an offer that is not accepted may change or be withdrawn.
``lkp_ready`` is low while the core is in reset or clearing the table after
reset. Otherwise it is low only in the cycle after an edge ``m`` at which a
write takes the issue slot, and then only when lookups were accepted at edges
``m - 1`` and ``m``. At most one write takes the issue slot in any 8
consecutive cycles, so at least 7 lookups are accepted in any 8 consecutive
cycles in which a lookup is offered, whatever the learn and repair traffic.

Results return in the order of acceptance. A lookup accepted at edge ``n``
takes the issue slot at edge ``n + 1``, or at edge ``n + 2`` when a write or
the lookup accepted before it takes edge ``n + 1``. Its result is registered
11 edges after its issue slot, so it is presented in the cycle after edge
``n + 12`` or ``n + 13``. A write that takes the issue slot at edge ``m`` thus
delays a lookup accepted at edge ``m - 1``, and also one accepted at edge
``m`` when there is one at ``m - 1``. These take 13 cycles, and every other
lookup takes 12. The testbench measures the latency as that number, 12 or 13.
The requirement bounds it at 18.

The result is formed from the key's bucket in every way:

- A slot matches when its word has the valid bit set and its key field equals
  the lookup key.
- Each way reads the primary copies of its four slots. A slot whose primary
  copy passes parity is judged on that copy. A slot whose primary copy fails
  parity is read again from its mirror in the same pass, at a fixed retry
  slot, and is judged on the mirror copy if that passes. A slot that fails in
  both copies matches nothing.
- ``res_hit`` is set when any slot of any way matches. ``res_index`` is the
  index of the matching slot in the lowest-numbered way, and within a way of
  the lowest-numbered slot.
- ``res_uncorrectable`` is set when no slot matches and some slot of some
  way failed parity in both copies, because the key may have been in that
  slot. A hit never sets it, even when another slot of the same or another
  way failed in both copies. The learn engine keeps each key in one place,
  and a lookup between the two writes of a move may hit either place, as the
  ordering rules allow, so a hit is a valid answer whatever else failed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Lookup
     - ``res_hit``
     - ``res_uncorrectable``
   * - a slot matches, and no slot failed in both copies
     - 1
     - 0
   * - a slot matches, and another slot of any way failed in both copies
     - 1
     - 0
   * - no slot matches, and some slot failed in both copies
     - 0
     - 1
   * - no slot matches, and no slot failed in both copies
     - 0
     - 0

``UNCORRECTABLE`` counts exactly the lookups returned with
``res_uncorrectable`` set, so a hit is never counted there.
``PRIMARY_ERRORS`` and ``MIRROR_ERRORS`` count a lookup with a failed copy
whether it hits or misses. A lookup whose only error is one slot failed in
both copies therefore adds one to each of the three counters on a miss, and
one to ``PRIMARY_ERRORS`` and ``MIRROR_ERRORS`` only on a hit.

Every eighth lookup issued after a core reset (the 8th, 16th and so on,
counting lookups only) also reads and checks the mirror copies of all slots,
so that a bad mirror is found while its primary is still good. Its result is
formed exactly as above. A slot fails in both copies only when its primary
fails too, and a primary that fails is read from the mirror on every lookup,
so the flag follows the same rule on and off a scrub. A bad mirror beside a
good primary counts in ``MIRROR_ERRORS`` and never sets the flag.

Learn commands
--------------

A command is accepted at a rising edge of ``clk`` at which ``lrn_valid`` and
``lrn_ready`` are both high. ``lrn_ready`` is low while the core is in reset or
clearing the table, while the table is disabled (``CTRL.ENABLE`` low), and
while the learn queue has no free entry. The queue holds 8 commands.
``lrn_ready`` comes from a credit counter at the port, so it may stay low for
a few cycles after an entry has been freed. The block takes ``lrn_cmd`` only at
the edge that accepts it, so an offer that is not accepted may change or be
withdrawn.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``lrn_cmd`` bits
     - Field
   * - 103:0
     - key
   * - 119:104
     - result index
   * - 122:120
     - version of the word written at (way, slot)
   * - 124:123
     - way
   * - 126:125
     - slot
   * - 129:127
     - version of the word written at (old way, old slot), move only
   * - 131:130
     - old way, move only
   * - 133:132
     - old slot, move only
   * - 135:134
     - opcode: 0 insert, 1 delete, 2 move, 3 reserved
   * - 147:136
     - tag, returned in the completion
   * - 159:148
     - reserved, ignored

Each write stores one whole word, with its parity, in both copies of one slot.

- Insert writes {key, index, valid 1, version} at (way, slot) of the key's
  bucket in that way.
- Delete writes {key, index, valid 0, version} at (way, slot) of the key's
  bucket in that way.
- Move is two writes: an insert at (way, slot) first, then a delete at
  (old way, old slot) of the key's bucket in the old way, with the old
  version. Other writes may come between them.
- A reserved opcode writes nothing.
- In the three-slot derivative, an insert or delete whose slot is 3, and a
  move whose slot or old slot is 3, is handled as a reserved opcode. It writes
  nothing, in neither copy of any slot, and completes in order with status 1.
  No counter counts it. The old way, old slot and old version of an insert or
  delete are ignored there as in the four-slot table, so an old slot of 3
  rejects only a move.

The block does not check what a slot held before. Placing keys, avoiding
duplicates and counting versions are the learn engine's work.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``lrn_cpl`` bits
     - Field
   * - 11:0
     - tag of the command
   * - 15:12
     - status: 0 done, 1 rejected (reserved opcode, or slot 3 in the
       three-slot derivative)

Completions return in the order of acceptance, one per command, as a pulse of
``lrn_cpl_valid``, and cannot be held off. A command whose last write takes
the issue slot at edge ``m`` presents its completion in the cycle after edge
``m + 2``. A command accepted at edge ``a``, in or after the cycle in which the
previous command's completion is presented, presents its own in the cycle
after edge ``a + k``. Whatever the repair traffic, ``k`` is 9 to 17 for an
insert or delete, 17 to 33 for a move and exactly 9 for a rejected command.

Ordering of lookups and writes
------------------------------

Lookups and writes share one issue stage, and that stage is the single point
of order. A write takes the issue slot in place of one lookup. A lookup sees
exactly the writes issued before it, in both copies.

At the ports this means:

- A lookup accepted no later than the command that writes its bucket never
  sees that write.
- A lookup accepted in or after the cycle in which the command's completion is
  presented (``lkp_valid`` and ``lkp_ready`` high in the same cycle as
  ``lrn_cpl_valid``, or later) sees the write.
- A lookup accepted in between sees the table either before or after each of
  the command's writes, in issue order. During a move it may find the key at
  both places, and then returns the lower way. It never misses a key that is
  valid at one of the two places throughout the move.

Parity errors and repair
------------------------

A lookup that finds one copy of a slot bad and the other good raises a repair
request for that slot, carrying the good word. Each way raises at most one
request per lookup, for its lowest such slot. When a primary fails and its
mirror passes, the mirror's word is carried. When a scrubbing lookup finds a
mirror bad and its primary good, the primary's word is carried. A slot that
fails in both copies raises no request.

The requests of one lookup go to the repair queue, lowest way first. Only one
request is taken per lookup: those of higher ways in the same lookup are lost
and counted in ``REPAIR_LOST``, whatever the queue holds. The queue holds 8
entries. The request taken meets the queue at one clock edge, at which the
head may also leave (written back or dropped), and the first of these rules
that applies decides its outcome:

- A request for the same way, bucket and slot as any queued entry, the head
  that leaves at that edge included, is merged into it and counted in
  ``REPAIR_DROPPED``.
- A request that finds fewer than 8 entries, or 8 entries of which the head
  leaves at that edge, is queued behind every entry that stays. At a full
  queue it takes the place that the head frees and is the last of 8 entries.
- A request that finds 8 entries and none leaving is lost and counted in
  ``REPAIR_LOST``.

A request that takes a freed place is decided like any other. Its age and its
12-write window count from its own lookup, and it takes nothing over from the
head. A write-back of the leaving head is one of the writes after that lookup,
so it drops the request when both name the same way and bucket.

The edges are fixed. The request of a lookup meets the queue at the edge one
cycle after the edge that registers the lookup's result on ``res_*``. The head
leaves at the edge at which the write sequencer decides it: a write-back at the
edge at which it is sent, one cycle before it takes its issue slot, and a
dropped request at the first edge at which it is the head and a drop rule
below holds. Writes are at least 8 cycles apart and alternate between waiting
write-backs and learn writes, so a head that is written back waits for the
next free slot. No port shows a dropped head leaving. A check that does not
follow the sequencer cycle by cycle can still judge a request that meets a full
queue by the counters, because every request taken adds exactly one to
``REPAIR_WRITTEN``, ``REPAIR_DROPPED`` or ``REPAIR_LOST``.

The write sequencer takes queued requests in order and decides for each, in
one cycle, whether to write it back. A write-back writes the carried word to
both copies of the slot. It is dropped, and counted in ``REPAIR_DROPPED``,
when:

- some write to the same way and bucket was issued after the lookup that read
  the word, or
- more than 12 writes were issued between that lookup and the decision,
  because the sequencer keeps the last 12 writes only and can no longer prove
  the word current, or
- the carried word fails parity.

A write counts for the second rule from the edge at which the sequencer sends
it, one edge before its issue slot, so a decision at edge ``d`` counts every
write sent before ``d``, also one that takes its issue slot at ``d``. The first
rule takes a write at its issue slot, so a decision at edge ``d`` sees the
writes issued before ``d``. This can delay a drop by one edge but never
changes a write-back, because no write is sent in the 7 edges before one.

Write-backs are writes too, so the requests that one bad word raises while its
first write-back is on its way are dropped by the first rule. Dropping is
always safe, because the next lookup of the entry finds the error again.

Writes
------

The sequencer sends at most one write in any 8 consecutive cycles, and while
writes wait it sends one every 8 cycles. When both a repair request and a learn
write are waiting, they take turns. Learn writes leave in command order.

These bounds hold at the ports and the testbench relies on them:

- A learn command accepted while no other command is outstanding reaches the
  sequencer within 8 cycles of its acceptance.
- A write-back that waits behind no other write takes its issue slot at most
  40 edges after the edge that registers its lookup's result on ``res_*``, so
  every lookup accepted 40 or more edges after that edge sees the repaired
  word.
- An insert or delete accepted two or more cycles before the cycle in which
  the previous command's completion is presented completes at most 16 cycles
  after that completion, and one accepted in the cycle just before it at most
  17 cycles after it, whatever the repair traffic.

Clocks and resets
-----------------

Either clock may run slower than the ports table gives. The handshake between
the two clocks and the reset rules below hold while every ``apb_pclk`` period
during an access or an APB reset, jitter included, is at least 4 ns, at least
four ``clk`` periods and shorter than 6.4 ``clk`` periods. The second bound
lets the core see and act on a request that an APB reset cuts to one
``apb_pclk`` period. The third keeps the 32 ``clk`` cycles of a core reset
longer than five ``apb_pclk`` periods. With ``clk`` at 833 ps that allows
``apb_pclk`` periods of 4.0 to 5.3 ns, and at 943 ps of 4.0 to 6.0 ns. Between
accesses ``apb_pclk`` may run slower or stop. An access captured at either of
the first two edges after it restarts sees ``STATUS.CORE_READY`` as it was
before the stop.

``rst_n`` and ``apb_presetn`` are asynchronous inputs. Each is synchronized in
its own clock domain, and every register is reset synchronously, but for the
way's pipeline registers of cycles 4 to 8 (the lookup, scrub and mirror-read
flags, the write slots and the buckets) and the registers that carry a
core-register access between the clocks (the access that the APB slave
captured, and the core's read data and error flag). Each of the way's
registers takes a reset register of the cycle before, so all are known by the
third edge of the way's reset, 8 edges after ``rst_n`` falls, well within the
32 cycles below. The access registers hold their value until the next access.

``rst_n`` must stay low for at least 32 ``clk`` cycles, with ``clk`` running.
``apb_presetn`` must stay low for at least 4 ``apb_pclk`` cycles, with
``apb_pclk`` running. Both may be asserted at any time and in any order.

A core reset:

- empties the table, the learn queue and the repair queue, and discards every
  lookup and learn command in flight without a result or completion;
- sets every core register to its reset value (seeds, ``CTRL``, ``INJECT``,
  the counters);
- holds ``lkp_ready``, ``lrn_ready``, ``res_valid`` and ``lrn_cpl_valid`` low
  from the sixth ``clk`` edge after ``rst_n`` falls until the reset has ended.
  In the cycles before that the outputs may still move, and a transfer
  accepted then is discarded;
- is followed by a sweep that writes an empty word (valid low, correct
  parity) to every address of every SRAM. ``lkp_ready`` rises between 256 and
  300 cycles after ``rst_n`` rises, and its rise marks the end of the sweep at
  the ports. ``lrn_ready`` rises only once software has set ``CTRL.ENABLE``;
- leaves the APB side running. An access to a core register that the core
  has not carried out before it enters reset completes with ``apb_pslverr``.
  The APB side sees the core's state through a synchronizer, so an access that
  the core carried out just before its reset may still complete without
  error, and a read then returns the value from before the reset. Either way
  the registers end at their reset values.

The APB side sees the end of the sweep through its synchronizer, as
``STATUS.CORE_READY``. An access to a core register that the slave captures at
an edge at which a read of ``STATUS`` would return ``CORE_READY`` low completes
with ``apb_pslverr``. One captured while it would return high is carried out,
unless the core is reset before it does so. Counted from the ``clk`` edge at
which ``lkp_ready`` rises, an access captured at the first ``apb_pclk`` edge
after it or earlier completes with ``apb_pslverr``, one captured at the fourth
edge or later is carried out, and at the second and third edges either may
occur.

An APB reset alone returns the APB slave to idle and leaves the core's
registers and traffic untouched. It holds ``apb_pready`` low from the fourth
``apb_pclk`` edge after ``apb_presetn`` falls, and an access may still complete
before that edge. The slave captures an access at the first edge of its access
phase, and after an APB reset from the third or fourth edge after
``apb_presetn`` rises. A master may hold its transfer through the reset, drop
it or start another. The transfer that is in its access phase when the slave
leaves reset is captured then and served as a new access. An access to a core
register is carried out only if ``apb_presetn`` stays high from its setup phase
until three ``apb_pclk`` edges after the slave captured it. If ``apb_presetn``
falls later but before the access completes, the access is carried out unless
a core reset prevents it, and its completion is lost unless it comes before
the fourth edge after ``apb_presetn`` falls, so a transfer held through the
reset can be carried out twice.

APB registers
-------------

The slave follows APB (AMBA 3) with 32-bit data. Every access takes at least
one wait state. ``ID`` and ``STATUS`` belong to the APB side and complete in
one wait state at any time outside APB reset. All other registers belong to
the core and are reached through a four-phase request and acknowledge
handshake, which takes about 11 ``apb_pclk`` cycles. An access to an address
not in the table completes with ``apb_pslverr``. Bits not listed read as zero
and ignore writes, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Register
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x454D5401
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``CORE_READY``: the core is out of reset and has finished its
       sweep, as seen by the APB side
   * - 0x008
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``. Writing 1 sets it. Writing 0 has no effect. Only a
       core reset clears it.
   * - 0x010, 0x014, 0x018, 0x01C
     - ``SEED0`` to ``SEED3``
     - RW
     - bits 15:0, hash seed of way 0 to 3, reset 0xFFFF. A write while
       ``ENABLE`` is set completes with ``apb_pslverr`` and no effect.
   * - 0x020
     - ``INJECT``
     - RW
     - bit 0 ``PRIMARY``, bit 1 ``MIRROR``, bit 2 ``CONTINUOUS``, reset 0
   * - 0x040
     - ``PRIMARY_ERRORS``
     - RW
     - lookups in which some slot failed parity in its primary copy
   * - 0x044
     - ``MIRROR_ERRORS``
     - RW
     - lookups in which some mirror read failed parity
   * - 0x048
     - ``UNCORRECTABLE``
     - RW
     - lookups returned with ``res_uncorrectable`` set (misses only)
   * - 0x04C
     - ``REPAIR_WRITTEN``
     - RW
     - write-backs issued
   * - 0x050
     - ``REPAIR_DROPPED``
     - RW
     - repair requests dropped or merged
   * - 0x054
     - ``REPAIR_LOST``
     - RW
     - repair requests lost to a lower way in the same lookup, or to a full
       queue whose head does not leave in that cycle

The counters are 32 bits wide and wrap. Writing any value to a counter clears
it. A counter registers its events and its clear and moves one core cycle after
them, so a count read over APB can lag its events by that cycle. No port's cycle
depends on it. The seeds must not change while the table holds valid entries. Because
``ENABLE`` gates learning and locks the seeds, and only a core reset (which
empties the table) clears it, software sets the seeds first and then
``ENABLE``.

Error injection
---------------

While ``INJECT.PRIMARY`` or ``INJECT.MIRROR`` is set, the next learn write
that enters the pipeline flips parity bit 124 of the word it stores in the
primary copy, the mirror copy or both. Unless ``INJECT.CONTINUOUS`` is set,
both bits then clear. With ``CONTINUOUS`` set, every learn write is changed
until software clears the bits. Write-backs are never changed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup and write to the same bucket
     - Issue order, as under "Ordering of lookups and writes".
   * - Write and retry on one mirror SRAM
     - Cannot meet. A write slot carries no lookup, and a write uses the
       mirror port only at the retry stage of its own slot.
   * - Learn write and write-back both waiting
     - They take turns, one write in any 8 cycles.
   * - Write-back and a later write to its bucket
     - The write-back is dropped if the later write was issued first. If the
       write-back is issued first, the later write overwrites it.
   * - Two ways raise repair requests in one lookup
     - The lowest way's request meets the queue as any single request does,
       and the others are lost and counted. At a full queue whose head leaves
       in that cycle, the lowest way's request takes the freed place and the
       others are lost.
   * - Repair request equal to a queued one
     - Merged, counted as dropped.
   * - Repair request and a full queue, no entry leaving
     - Lost and counted.
   * - Repair request and a full queue whose head is written back or dropped
       in the same cycle
     - Queued in the place that the head frees, as the last of 8 entries. Its
       age and 12-write window count from its own lookup, and a write-back of
       the head in that cycle is one of the writes after that lookup.
   * - Repair request equal to a queued one that leaves in the same cycle
     - Merged, counted as dropped, also at a full queue. The request does not
       take the freed place.
   * - Repair request for another slot of a bucket with a write-back queued
     - The drop rule works per way and bucket, so the first write-back drops
       the other request. The next lookup raises it again.
   * - Move to its own place
     - The delete follows the insert, so the slot ends invalid. The learn
       engine must not send one.
   * - Two slots match in one way, or several ways match
     - Lowest way, then lowest slot.
   * - Write to ``INJECT`` and a learn write in one cycle
     - The learn write uses the old value. The register takes the new value.
   * - Counter event and a write to that counter in one cycle
     - The counter clears, and the event is not counted. This holds for every
       counter. For ``UNCORRECTABLE`` the event is a lookup returned with
       ``res_uncorrectable``, and that result keeps its flag.
   * - Hit in one way and a slot failed in both copies in another
     - ``res_hit`` with the hit's index, ``res_uncorrectable`` low and no
       ``UNCORRECTABLE`` count, as under "Lookups".
   * - APB read of a counter and counter events
     - The value read is one that the counter held during the access. The
       order is free.
   * - Seed write and ``ENABLE`` set
     - Rejected with ``apb_pslverr``.
   * - Core register access and core reset
     - ``apb_pslverr``, unless the core carried the access out before it
       entered reset. Then it may also complete without error, and a read
       returns the value from before the reset. The registers end at their
       reset values.
   * - Core register access and APB reset
     - Carried out or not as stated under "Clocks and resets".
   * - Lookup and core reset
     - Lookups in flight are discarded. After the sweep the table is empty.

Scan
----

The design has full scan with mux-D flip-flops, one set of chains for each
clock domain, none longer than 600 flip-flops. ``scan_en`` high shifts every
chain by one bit at each edge of its clock. Every stage of a chain inverts,
because the scan flip-flop has only an inverted output, so a chain of an odd
number of flip-flops shifts out the complement of what was shifted in.
``scan_in`` and ``scan_out`` bits are assigned as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - 8w+7 : 8w
     - way ``w`` (w = 0 to 3), clocked by ``clk``
   * - 37:32
     - repair partition, ``clk``
   * - 43:38
     - top logic, ``clk``
   * - 44
     - APB slave, ``apb_pclk``

Each SRAM's clock passes a clock gate of its own. The gate is open in a cycle in which the
way reads or writes that SRAM, and in every cycle while ``scan_en`` is high. So in scan shift
every SRAM is clocked at each edge, with its enable, write enable, address and write data
taken from flip-flops that are shifting, and it may read or write any word. In capture
(``scan_en`` low) an SRAM is clocked only where its enable flip-flop holds 1, and it then
reads or writes as the shifted-in controls say. Either way the table's contents are undefined
after a scan test, and a core reset, whose sweep writes every word, must follow before
lookups or learn commands are sent. The read registers behind an SRAM have clock gates of
their own, so in capture they take the SRAM's output only where their own gate's enable
flip-flop holds 1, and keep their shifted-in values elsewhere.

