Verification
============

The top-level testbench ``emt_tb`` drives ``emt_top`` at its ports and checks every output against
the interface specification. It was written from the specification alone, without the RTL. A
reference model of the table decides every result, and the bench also checks the timing rules that
the specification states at the ports. The same bench runs the quad outline's top and the
three-slot derivative (see "Three-slot derivative").

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/emt_ref_pkg.sv``
     - Reference model: hash, parity, the table of 4 ways by 256 buckets by 4 slots (3 in the
       three-slot derivative) with the state of both copies of every slot, learn writes in command order, the check of the SRAM contents, and
       the fill test.
   * - ``tb/emt_bench_pkg.sv``
     - The bench object: drivers, monitors, the learn engine, the APB master and the runs.
   * - ``tb/emt_bench_if.sv``
     - The port signals shared by the module and the bench object.
   * - ``tb/emt_tb.sv``
     - Clocks, the design instance (the top that the build's defines name) and the start of the
       selected run.
   * - ``tb/fakeram_256x128.sv``
     - SRAM model with the kit's ports: registered read of the old word, and a write that replaces
       the word. The read data goes unknown when ``ce_in`` is low, as in the kit's model. The
       bench turns on a record of every write, with the way and SRAM taken from the instance name.
   * - ``tb/bench.f``
     - The bench files, to follow the RTL files.

The bench lives in a class so that the simulator builds each sequence once. Outputs are sampled
in the middle of each cycle. Inputs change a fifth of a period after the clock edge and reach the
design at the next falling edge of ``clk`` (see Status), so no input moves at the edge that samples
it. The ASAP7 clock gate model comes from the kit.

Reference model
---------------

The model keeps, for every slot, the word (key, index, valid, version) and the state of its two
copies: clean, primary bad, mirror bad or both bad. A single bad copy becomes unsure once a lookup
may have raised a repair request for it, because the write-back may have landed or been dropped.
Write-backs never change the key, index or valid bit of a correct table, so the model leaves them
out of the contents. A stale write-back therefore shows up as a wrong result.

Learn writes are kept in command order. A lookup sees some prefix of them, never shorter than the
prefix seen by the lookup before it. The ports bound the prefix:

- a lookup accepted at or before the edge that accepts a command sees none of its writes;
- a lookup accepted at or after the edge that samples the command's completion sees all of them.

Each result is checked against the shortest prefix in that window that gives the same hit, index
and uncorrectable flag, which keeps the most freedom for later lookups. The error counts of a
lookup are bounded over every matching prefix, and the counters are checked against these bounds.

SRAM contents
-------------

The bench also checks every word that any write puts into an SRAM against the word that the
interface specification says that write stores, key, index, valid bit, version and parity
included. The SRAM model records each write with its way, SRAM number, address and word, and the
bench takes the records in every cycle.

- A learn write is known from its command when the command is accepted, in command order within
  each way. Its word must reach both copies of its slot, with parity bit 124 flipped in each copy
  that the injection of that write names.
- A write-back is only known when it lands. It must rewrite a slot that has exactly one copy
  failing parity, in both copies, with the word of the copy that passes.
- Both copies of a way must take the same writes in the same order.
- From the fall of ``rst_n`` until ``lkp_ready`` rises any word may be written. When
  ``lkp_ready`` rises, every address of all 32 SRAMs (24 at three slots) must hold an empty word (valid low, correct
  parity) written since ``rst_n`` fell.
- At every quiet point each accepted learn write must have reached both copies, and the contents of
  all 32 SRAMs must equal the model's table. A slot written since the core reset holds its word in
  both copies, with bit 124 flipped in a copy that the model has as bad (either word where a lookup
  may have asked for its repair). Any other slot holds an empty word. At the end of a run every
  write-back must also have reached both copies.
- Every SRAM must have exactly one model instance whose name gives its way and number, and no
  model may stand for an SRAM that the table's size leaves out (SRAMs 6 and 7 of a way at three
  slots).

A write that fits none of these rules fails the run with its place, the word written and the word
expected. The order of the sweep, which copy is written first, and the key, index and version of an
empty word are free, so the check takes any.

Checks in every run
-------------------

- ``res_hit``, ``res_index``, ``res_ctx`` and ``res_uncorrectable`` are zero while ``res_valid`` is
  low, ``res_index`` is zero on a miss, and ``lrn_cpl`` is zero while ``lrn_cpl_valid`` is low.
- No valid or ready output is unknown once the first reset has acted.
- Every result matches the model, in order, with its own context, 12 or 13 cycles after acceptance.
  A lookup with no result after 14 cycles fails.
- Every completion carries the tag and status of the oldest outstanding command, within 600 cycles.
- In any 8 cycles with a lookup offered in each, at least 7 lookups are accepted, outside a core reset
  and its sweep.
- ``lrn_ready`` is low whenever ``CTRL.ENABLE`` cannot be set.
- From the 7th ``clk`` edge after ``rst_n`` falls until the sweep ends, ``lkp_ready``, ``lrn_ready``,
  ``res_valid`` and ``lrn_cpl_valid`` are low, and ``lkp_ready`` rises 256 to 300 cycles after
  ``rst_n`` rises.
- APB: every access takes a wait state, ``ID`` and ``STATUS`` take exactly one, ``apb_pslverr`` is high
  only with ``apb_pready``, and ``apb_prdata`` is zero except when a read completes without error.
- Core registers read back as the model holds them, and counters at quiet points lie within the
  model's bounds. Written, dropped and lost repair requests add up to the requests that the model
  says were raised.
- Every SRAM write, and the SRAM contents at quiet points, as described under "SRAM contents".

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Plusargs
     - What the run does
   * - ``+test=lookup``
     - Fills the table with 2,600 keys through learn commands, each into its least-loaded way, with a
       lookup offered every cycle. Then 6,000 lookups at one per cycle with no writes, where every
       latency must be 12. Unmapped addresses fail with ``apb_pslverr``, and bits not listed read as
       zero.
   * - ``+test=order``, ``+test=order +seed=2``
     - Lookups of the written buckets every cycle against: eight keys sharing a way-0 bucket, two of
       which go to slot 0 of way 1 and survive only if way 1 hashes them apart; 30 writes to one
       way-2 bucket (the 3-bit version wraps); moves between ways and slots while the moving key is
       looked up every cycle; a key in several ways and slots (lowest way, then lowest slot); reserved
       opcodes; and a random mix of inserts, deletes and moves.
   * - ``+test=parity``
     - Single primary errors and their repair, on and off a scrub; a mirror error that only the scrub
       finds; a slot bad in both copies beside a primary error in the same bucket and beside a clean
       copy of the key in way 2, with hits, misses and a counter write (see "Release 1.2 cases");
       two bad slots in one bucket (lowest first); bad slots in ways 1 and 2
       of one lookup (one queued, one lost); a hot key looked up 40 times in a row (exactly one
       write-back); a slot deleted by a command accepted after its reading lookup, behind 3 to 7
       queued requests and alternating learn writes, which sweeps the count of writes before the
       decision across 12 and 13 (the key must never come back); 16 requests in 16 cycles with the
       learn queue full (a least number lost from the edges they span, see "Readings"); every way
       and slot in turn (see below); counter clear. Exact counter changes are checked after each step.
   * - ``+test=repair``
     - The cases of the protocol models (see below), the hazard buffer with the matching write in
       each of its 12 positions and every way, reserved commands that carry a key and a place,
       merge of requests in buckets one bit apart, exact turns against a full learn queue, a request
       arriving around the drop of the head, a request arriving at a full queue around the edge at
       which its head leaves (see "Release 1.2 cases"), and deep repair queues with and without
       learn writes in turn.
   * - ``+test=reset_core``
     - Four core resets of 32 cycles in mid-traffic with injection on, one during an APB write and one
       during a read of a core register. A lookup is offered in every cycle across the reset and a
       learn command waits. Afterwards an access in the sweep fails, the table is empty, every core
       register and counter is at its reset value, ``lrn_ready`` stays low until the seeds are
       restored and ``CTRL.ENABLE`` is set, and a seed write with ``ENABLE`` set fails and changes
       nothing. Then a core reset of 32 cycles falls in each ``clk`` cycle, one position at a time,
       from one ``apb_pclk`` period before an access starts to after it completes, across a read of
       ``SEED0`` holding a random value, a read of ``CTRL`` holding 1 and a seed write refused
       because ``ENABLE`` is set (184 positions at 833 ps). A read must complete with
       ``apb_pslverr`` or the value from before the reset, a refused write with ``apb_pslverr``, and
       the seed must read its reset value once ``STATUS.CORE_READY`` is set again.
   * - ``+test=reset_apb``
     - An APB reset of 4 cycles falls in each cycle of a seed write (table empty), and then of an
       ``INJECT`` write with lookup and learn traffic running. Each register then holds its old value,
       or the new one when the reset came three edges after the capture or later. An access starts in
       the first cycle after each reset. APB resets alone in mid-traffic leave results, completions and
       registers untouched.
   * - ``+test=reset_both``, ``+test=reset_both +seed=2 +apb_ns=5.3``
     - Both resets together at their minimum lengths (32 ``clk`` and 4 ``apb_pclk`` cycles), from
       power-up and from random traffic and register values, in each cycle of a write to a random core
       register. Every core register must be at its reset value afterwards and the table empty. The
       second run uses a slower APB clock to move the phase of the handshake.
   * - ``+test=burst``
     - 60 bursts of 8 to 63 lookups after idle spells of 4 to 64 cycles while learn commands always
       wait.
   * - ``+test=workload``
     - A lookup every cycle and learn commands always waiting, with ``INJECT.CONTINUOUS`` on primary
       errors and then mirror errors, and one double error, so that repair traffic is sustained.
       Counters read in mid-traffic must only grow. Its activity is meant for power.
   * - ``+test=fill``
     - Checks the model's CRC-16 against published check values and the package's functions, then
       fills a table with random keys, least-loaded way first, until the first failed insert. It
       prints ``FIGURE fill_entries`` (the worst of four fills) and requires 3,000 or more, or 2,250
       at three slots. The same check on one polynomial with four seeds must fail.

Every way and slot
------------------

The parity run takes one bucket of each way, fills every slot with a distinct key and then
works through the slots one at a time. For each slot it checks, with exact counter changes:

- a key with a bad primary, followed by a write to the next slot of the bucket, still hits from
  its mirror (a write to one slot must not write another slot's mirror), and its write-back lands
  in its own slot;
- a key with a bad mirror raises no error off a scrub, and on a scrub counts one mirror error and
  one write-back;
- a key bad in both copies misses, counts one primary, one mirror and one uncorrectable error and
  raises no request, until a clean rewrite;
- after each repair, every key of the bucket hits with its own index and no error, on and off a
  scrub, so a write-back to a wrong slot shows as a missing key.

Repair run
----------

The hazard buffer keeps the last 12 writes in turn, so the position of a write is the count of
writes since the core reset modulo 12. The bench knows that count at quiet points, from its own
learn writes and the ``REPAIR_WRITTEN`` counter, and pads with inserts so that the first delete of
each trial falls at a chosen position. In each of 12 trials, four requests are queued ahead of four
targets, one target in each way, and each target's key is deleted by a command accepted with its
lookup. The deletes are two writes apart, so over the 12 trials every way meets every position, and
further writes follow each delete before its target is decided. Every trial must count 4 written and
4 dropped, and the deleted keys must miss afterwards.

The deep queue trials queue 6, 7 or 8 requests from consecutive lookups while 13 minus that number
of learn commands are written in turn with them. The commands start at five offsets around the
last lookup for 6 and 7 requests, and at every offset from 8 cycles before to 4 cycles after it for
8 requests, so the first write-back falls in every cycle of the arrivals and a request arrives
into every queue entry in the cycle in which the head leaves. At most 12 writes can then fall
between any of those lookups and its decision, and no write touches a requested bucket, so every
request must be written back.

Three further cases check outcomes that the ports fix exactly:

- Reserved commands. In each way a reserved command carries a new key K and the way and slot of a
  valid entry E in K's bucket, and arrives with the write slot free. K must miss and E must still
  hit, and the completion must say rejected.
- Merge compare. 16 pairs of keys with a bad primary at the same way and slot, in buckets that
  differ in one bit, each bit with the lower and with the higher bucket first, are looked up back to
  back behind 1 to 6 other bad keys, so that the first of a pair waits at a different queue entry
  from pair to pair. The two requests of a pair name different buckets and at most 8 requests are
  raised at once, so every request must be written back and none dropped or lost.
- Exact turns. Four requests from consecutive lookups meet a full learn queue with 20 commands
  behind it. Taking turns, the last request is decided after at most 10 writes since its lookup,
  so all four must be written back. Learn writes always first would age all four out.
- Arrival at a drop. A request ahead, key K and key X are looked up back to back, and K is deleted
  by a command accepted 2 cycles after its lookup, so K's request is dropped by the hazard rule
  while X waits behind it. Key Y is looked up 0 to 15 cycles after K, so that its request arrives
  in every cycle around the drop. Exactly 3 written and 1 dropped.

Release 1.2 cases
-----------------

Release 1.2 changes two rules of the interface specification. A slot that failed in both copies
flags the result only on a miss, and ``UNCORRECTABLE`` counts exactly the flagged results. A
request that meets a full repair queue at the edge at which the head leaves takes the place that
the head frees. The reference model flags a result only when no slot matches, and the bench counts
``UNCORRECTABLE`` from the flags that it sees, so every run checks the first rule on every result.
The cases below aim at both rules.

Double error (``parity``). Slot 0 of a way-0 bucket fails in both copies, a later slot of the bucket
fails in its primary only, and key K also sits clean in way 2. Exact counter changes (primary,
mirror, uncorrectable, written, dropped, lost) are checked after each step.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Lookup
     - Result
     - Counters
   * - K, hit in way 2 beside the double error in way 0
     - hit, flag low
     - 1 1 0 1 0 0
   * - the key of the later slot, hit in the bucket of the double error
     - hit, flag low
     - 1 1 0 0 0 0
   * - K on a scrub
     - hit, flag low
     - 1 1 0 0 0 0
   * - a key absent from the table that shares the way-0 bucket, off and on a scrub
     - miss, flag high
     - 1 1 1 0 0 0 each
   * - that miss and K's hit alternating every cycle, 200 lookups, with ``UNCORRECTABLE`` written
       in the middle
     - each checked
     - 200 200, the rest 0

In the last step ``UNCORRECTABLE`` must end between the flagged results that returned after the
write completed and those after it started (see "Readings"), above 0 and below 100, and the access
must span at least 4 flagged results.

Freed place (``repair``). Requests Q0 to Q7 from consecutive lookups fill the queue while one
learn command waits, so that Q0 is written back, the learn write takes its turn and the head Q1
leaves at an edge D a few cycles after Q7 arrived. Q8, R9 (a second lookup of Q1's key) and R10
follow on consecutive cycles, behind 0 to 12 lookups of clean keys in 13 trials. Q8 finds 7 entries
in every trial in which R9 can merge, so it fills the queue just before R9. By the specification R9
merges whenever it arrives at or before D, and then takes no place. R10 is queued when it arrives
at D itself, taking the freed place, or when R9 merged at D, and is lost otherwise. Over the trials
R10 must therefore be queued exactly where the issue times of R9 and R10 enclose D, one edge for
every trial, or where R9 came after D and R10 meets the next departure. The bench searches for
that edge and requires exactly one, and requires the trials to include R10 taken at D, R9 merged at
D and R10 lost before D. Under release 1.1's rule R10 is also lost at D, so only one trial is
queued where two must be, and no edge fits. Each trial also checks its own counters: every
lookup's error, R9 merged or dropped and never lost, and R10 written back (dropped in the last
variant) or lost.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Variant
     - Change
     - R10 by trial in the patched copy's run (L lost, Q queued, - no request)
   * - head written back
     - as above
     - ``LLLLLLQQLLLLL``
   * - two ways
     - R10 finds bad slots in ways 1 and 2. The way-1 request meets the queue and the way-2 request
       is lost in every trial
     - ``LLLLLLQQLLLLL``
   * - head dropped
     - the learn command rewrites another slot of Q1's bucket, so Q1 is dropped by the hazard rule.
       R9, when queued, may be written back or dropped
     - ``LQQLLLQQQQQQQ``
   * - rewrite of R10's slot
     - the learn command rewrites R10's slot with a new index, with six more commands in turn
     - ``LLLLLLQQLLL--``

In the last variant R10 must never be written back. Its lookup is issued before the rewrite, so
the rewrite is the first write after it and the leaving head's write-back the second. Q2 to Q6 are
then written back in turn with five learn writes, Q7 ages out, and Q8, whose lookup shares R10's
count because no write falls between them, ages out only after the sixth learn write (7 written
and 3 or 4 dropped in every trial). R10 is then decided 13 writes after its lookup, with the rewrite
no longer in the hazard buffer, which is the protocol models' counterexample: only an age that
counts the write at the edge of the freed place drops it. The ports do not show the count, but a
copy of the repair queue whose freed-place age loses two writes (mutant 98, see "Status") fails
this variant. A write-back of the old word would fail the SRAM check at once,
and a later lookup of R10's key would return the old index. The last two trials issue R10's lookup
after the rewrite, so it raises no request and they are left out of the fit.

The 16-request case of the parity run took its reading from the new rule (see "Readings"). In the
patched copy's run it saw 16 requests over 18 edges, 7 lost against a least of 5.

Seen to fail on release 1.1. At release 1.2's commit, ``make eco-bench-unpatched`` built a design description with the
patched bench and the frozen RTL, ran the sign-off command's bench check on the parity and repair
runs with ``+keep_going``, and required the check to fail, every failure to fall in these cases,
and each case to fail. CI ran it until the sources took the patches. Its first failing lines were:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - First failure on release 1.1's RTL
   * - double error
     - ``key a2115cf76bc6b0db4c970b01ea: hit 1 index e24d uncorrectable 1, expected hit 1 index e24d
       uncorrectable 0``, then ``double error, hit in another way: UNCORRECTABLE rose by 1,
       expected 0``, and the same for the hit in the same bucket and on a scrub
   * - double error on a miss
     - the hits of the alternating stream flagged (100 lines), and ``UNCORRECTABLE reads 118 after
       the write``
   * - freed place, head written back
     - ``R10 by trial LLLLLLLQLLLLL fits 0 first departure edges``
   * - freed place, two ways
     - ``R10 by trial LLLLLLLQLLLLL fits 0 first departure edges``
   * - freed place, head dropped
     - ``R10 by trial LLQLLLLQQQQQQ fits 0 first departure edges``
   * - freed place, rewrite of R10's slot
     - ``R10 by trial LLLLLLLQLLL-- fits 0 first departure edges``

The misses alone behave as in release 1.1, so the miss steps pass there and their case fails only
through the hits of the stream. The frozen repair partition passes the age and window rules of the
last variant, so it fails there on the queue rule only.

Protocol model cases
--------------------

The protocol models note lists, under "Testbench cases", a case for each counterexample that the
models found. The bench covers them as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Case
     - Run
     - How
   * - ``repair_move_old_place``
     - ``repair``
     - K sits with a bad primary in a lower way and moves to a higher way with a new index, in 25
       trials with the lookup of K accepted from 12 cycles before to 12 cycles after the move. The
       new index makes a restored old word visible, because the lower way wins. Later lookups of
       K and of a new key at the old place are checked against the model.
   * - ``repair_same_version``
     - ``repair``
     - Version 0 as the first write after the core reset, and version 5 later. The delete is
       accepted 2 or 4 cycles after the lookup. One request is queued ahead of K's, so that the
       delete takes its turn before K's request is decided whatever the learn latency, and the
       counters must rise by exactly 1 written (the request ahead) and 1 dropped.
   * - ``repair_queue_aged_out``
     - ``repair``
     - Eight requests with the learn queue full. Had all eight been written back, the last would
       have waited for 7 write-backs and 6 learn writes, so at least one must be dropped by its age
       and none lost. A settling pass then repairs the dropped slots.
   * - ``completion_order_reject``
     - ``repair``
     - Insert, reserved, move, reserved and delete of one key back to back behind four waiting
       write-backs, with the key looked up every cycle. The monitor checks the order and status of
       the completions, and the model checks that lookups from each completion's cycle on see its
       writes.
   * - ``repair_bad_word``
     - none
     - Not reachable from the ports: a way raises a request only for a copy that passed parity.
   * - ``repair_window_edge``
     - ``repair``
     - 7, 8 and 9 requests, with the commands accepted 0 to 8 cycles after the last lookup, the
       first of them rewriting the last key's slot with a new index. The last request is dropped by
       the hazard match, by its age or by both, and the old index must never return. Eleven more
       trials start the commands 0 to 4 cycles before the last lookup, so that the rewrite is the
       first write after it and has left the hazard buffer when the last request is decided. In
       seven a younger request is looked up 32 to 56 cycles after the last one and arrives while
       the last request waits in a middle entry of the queue. In four a later command rewrites the
       slot of the request just ahead of the last one, which the hazard match then drops between
       two writes, so that the last request reaches the head 13 writes after its lookup with no
       write before its decision. Only an age counted from the request's own lookup, and raised
       by every write, drops it, and a write-back of the old word fails the SRAM check at once.
   * - ``lookup_after_write_retry``
     - ``repair``
     - In each way, lookups of K every cycle from 5 cycles before the insert's acceptance to 20
       after. The model checks every result, and exactly one write-back must follow.
   * - ``learn_and_repair_turns``
     - ``repair``
     - Continuous primary injection, inserts always waiting and lookups of the newest keys every
       cycle for 2,000 cycles. While commands wait, consecutive completions must be at most 16
       cycles apart, and at least 100 such gaps must be checked.
   * - ``hot_key_one_write_back``
     - ``parity``
     - The hot key case above: 40 lookups, exactly one write-back.
   * - ``repair_full_queue_learn_write``
     - ``repair``
     - The freed place trials below. A request that meets 8 entries while the head stays, also
       while a learn write is sent, is lost and counted. One that arrives at the edge at which the
       head is written back, or dropped by the hazard rule, is queued.
   * - ``repair_freed_place_age``
     - ``repair``
     - The freed place trials whose learn command rewrites the slot of the arriving request R10 with
       a new index, with six more commands in turn. R10 is never written back, later lookups return
       the new index, and the SRAM check sees no write-back of the old word.

Every run that offers lookups prints ``FIGURE lookups_per_8_cycles`` (the fewest accepted in any 8
cycles with a lookup offered in each) and ``FIGURE latency_cycles`` (the longest acceptance to result
time). ``+period_ns`` sets the core clock and ``+apb_ns`` the APB clock (4 ns unless given).
``+trace=N`` prints the bench state every N cycles. ``+keep_going`` lets a run go on to its end after a
failure, and every failure names the case under way, so that one run shows each failing case.

Readings of the specification
-----------------------------

Where the specification left a choice, the bench takes the following readings.

- A transfer is "accepted in a cycle" at the edge that samples valid and ready high, and a completion
  is "presented in a cycle" at the edge that samples ``lrn_cpl_valid`` high. A lookup and a
  completion sampled at the same edge count as the lookup accepted in the completion's cycle.
- A write-back never changes what a lookup returns, so its timing is only seen in the counters and
  in the SRAM check.
- The scrub count starts at the first lookup accepted after the sweep. Lookups accepted in the six
  edges after ``rst_n`` falls are discarded, and results and completions there are not checked.
- ``INJECT`` is only written while no learn command is outstanding or offered, so the learn write
  that takes it is known. The one exception is the both-resets run, which writes ``INJECT`` as the
  register under test with learn traffic running, just before the resets. Learn writes issued from
  the start of that access until the core reset may carry the old or the new injection, so the SRAM
  check does not check parity bit 124 of those words.
- An APB access is captured at the first edge that samples ``apb_psel`` and ``apb_penable`` high. A
  reset that falls before the third edge after that must leave the register unchanged; a later one
  may leave either value. The bench master leaves the bus at once when ``apb_presetn`` falls, and
  the output rules of the APB port are not checked in the three ``apb_pclk`` edges after it falls.
- ``ID`` and ``STATUS`` must take one wait state except in the first three cycles after
  ``apb_presetn`` rises, while the slave may still leave its synchronized reset.
- A core register access must succeed from 80 ns after ``lkp_ready`` rises, and must fail when it
  starts three APB cycles after ``rst_n`` falls or within 200 cycles after ``rst_n`` rises. Between
  these either answer is accepted. After a core reset every core register is at its reset value,
  whatever the answer to an access in flight.
- ``lrn_ready`` may rise once the write to ``CTRL`` has started, and must rise within 300 cycles of
  it when a command waits.
- In the hot-key case every request after the first is merged or dropped, so the drops are one fewer
  than the primary errors. In the stale write-back case with three requests queued ahead, the delete
  takes its turn before the fourth decision, so that request is dropped.
- A repair request meets the queue a fixed number of cycles after its lookup was issued, and the
  lookup was issued at its acceptance plus its latency less 12. The bench needs no value of that
  number. The 8 entries of the full queue include the head that the sequencer is deciding, because
  a request that takes the freed place is the last of 8 entries.
- 16 requests from consecutive lookups meet the queue on as many consecutive edges as their issue
  times span (16, or more where writes took issue slots). Only a head that leaves at one of those
  edges lets a ninth or later request in, and with no write to their buckets and few writes since
  their lookups every head leaves by a write-back, at most once in 8 cycles. So at least
  16 - 8 - ceil(span / 8) are lost, and at most 8. Up to release 1.1 the bench allowed one more
  request inside the sequencer and took 16 cycles, which gave at least 5.
- A write to ``UNCORRECTABLE`` while flagged results return clears it at an edge that the ports do
  not show. Afterwards the counter must lie between the flagged results that returned after the
  access completed and those that returned after it started.
- A learn command accepted with no other command outstanding is waiting at the sequencer 8 cycles
  later, and counts in the turn rule from then. The exact write-back counts of the same-version,
  hazard-position and completion-order cases rest on this reading.
- "They take turns" is read as strict alternation, with a write every 8 cycles while a learn write
  or a write-back waits. The specification states no lowest write rate, so the 16-cycle bound on
  completions in the learn-and-repair case is a reading of the bench, taken from the pipeline
  model's bound on waiting.
- A write-back with no other request or learn write waiting lands within 40 cycles of its lookup's
  result. The bench lets 40 cycles pass before it checks that a repaired slot raises no error.

Three-slot derivative
---------------------

One set of bench files runs every design description. The testbench module instantiates the top
that the build's defines name (``emt_top_s3`` with ``EMT_THREE_SLOTS``, ``emt_top_quad`` with
``EMT_QUAD_OUTLINE``, else ``emt_top``), and the model and the sequences take the number of slots
from the design's package. At three slots the model holds 3,072 entries, the SRAM check expects 24
SRAM models (SRAMs 0 to 5 of each way), random slots are drawn from 0 to 2, and the fill must reach
2,250 entries, the same share of the table as 3,000 of 4,096. Both sizes run the same twelve
plusargs. The four-slot runs print exactly what they printed before, line for line apart from the
simulator's times.

At three slots the bench also sends commands that name slot 3, which the interface specification
handles as a reserved opcode:

- In the parity run, one bucket of each way holds a key with a bad primary in slot 0, a bad mirror
  in slot 1 and a bad primary in slot 2. An insert of a new key K and a delete of the slot 2 key,
  both with slot 3, a move of the slot 0 key to slot 3 and a move of K from old slot 3 onto slot 2
  are sent back to back, between two inserts and a delete that carry an old slot of 3 and must be
  carried out. Every completion must carry its tag in order, with status 1 for the four commands
  and 0 for the others, and no counter may move. Afterwards the slot 0 and slot 2 keys must still
  hit from their mirrors with one primary error and one write-back each, the slot 1 key must still
  hit with one mirror error on a scrub, and K must miss. So both copies of every slot are seen
  unchanged at the ports, and the SRAM check sees no write from the four commands.
- In the repair run, after the reserved command of each way, the four kinds of command name the
  reserved command's key K and the valid entry E of K's bucket, and K and E are looked up in turn
  in every cycle. K must miss and E must hit in every result.
- In the random learn traffic of the order, reset, burst and workload runs, half of the commands
  that were reserved opcodes become one of the four kinds, and a quarter of the inserts and
  deletes carry an old slot of 3.

These checks were seen to fail on copies of the testbench module that hand the design slot 2 for
an insert or delete with slot 3, slot 0 for a move with slot 3, old slot 0 for a move with old
slot 3, or a reserved opcode for an insert or delete with old slot 3. Each copy fails the parity,
repair and order runs on a completion's status and on an SRAM write, and its parity run also on a
lookup's result. The new SRAM model count fails a four-slot design built with a three-slot
model, with the eight models that stand for SRAMs 6 and 7.

During development (run r45) we ran the bench check of every design description, and the
mutant and coverage checks of the three-slot levels and of ``emt_top``, each with ``--only``
and its own output folder (for example ``signoff run signoff/emt_top_s3.toml --only
design,bench --out build/hb_top3`` and ``signoff run signoff/emt_way_s3.toml --only
mutants,coverage --out build/hb_way3_mut``). Every run passed, and the sign-off runs of run r46
gave the same figures at every level.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Level
     - Bench (output folder)
     - Figures
     - Mutants (output folder)
     - Coverage, lines and branches
   * - ``emt_top``
     - 12 of 12 (``hb_top4``)
     - 7, 13, 3,461
     - 30 of 30, 20 of 20 (``hb_top4_mut``)
     - 784 of 784, 250 of 251
   * - ``emt_top_quad``
     - 12 of 12 (``hb_quad4``)
     - 7, 13, 3,461
     - not run
     - not run
   * - ``emt_way``
     - 12 of 12 (``hb_way4``)
     - 7, 13, 3,461
     - not run
     - not run
   * - ``emt_repair``
     - 12 of 12 (``hb_repair4``)
     - 7, 13, 3,461
     - not run
     - not run
   * - ``emt_top_s3``
     - 12 of 12 (``hb_top3``)
     - 7, 13, 2,322
     - 30 of 30, 20 of 20 (``hb_top3_mut``)
     - 786 of 786, 251 of 252
   * - ``emt_way_s3``
     - 12 of 12 (``hb_way3``)
     - 7, 13, 2,322
     - 29 of 30, 17 of 20 (``hb_way3_mut``)
     - 175 of 175, 30 of 30

The figures are the fewest lookups in 8 cycles, the longest latency in cycles and the fill. The
branch that no run reaches at the top is ``emt_apb_slave.sv`` line 142 (``else``), as before. The
twelve runs took 9.0 s of simulation together at three slots and 10.1 s at four, and the bench
check 24 s and 22 s with the build.

The way's draw at three slots keeps four survivors. Three of them are the four-slot way's
survivors under other numbers (8 is bit 7 of the sweep address inverted, 95 the reset of
``lookup_c8``, 100 ``rsp_valid`` stuck at 1), explained under "Not covered". The fourth, 110, sets
the value that the way's scrub flag of cycle 5 (``scrub_c5``) takes in reset to 1. A copy of the
testbench module that folds every output port into a checksum at each edge gave the same sums with
and without each of the four in all twelve runs, apart from survivor 100 at the fourth edge after
power-up, before the first reset has acted, and the SRAM check passed with each. No port and no
SRAM word therefore shows them in these runs. The top's draw at three slots took no mutant in the
learn station's check of slot 3, so the copies of the testbench module above stand in for one.

Repair queue unit test
----------------------

The top's bench cannot see every fault in the repair queue's ages, so the queue has a unit
testbench of its own. It drives ``emt_repair_queue`` alone and checks every output in every
cycle against a reference model written from the interface specification ("Parity errors and
repair", "Where requests meet"), the plan ("Writes and repair") and the queue's port
definitions. The model keeps
the requests in order, each with its age as a plain count of the writes sent since its tag: at
arrival ``sent_count`` less the tag, plus the write sent at that edge, and one more for every
later write. The head is stale when its age exceeds 12. A request equal in way, bucket and slot
to a queued one, the leaving head included, is merged. A request that meets 8 entries is lost,
unless the head leaves at that edge, and then it takes the freed place. Written and lost events
follow their edge by one cycle. Dropped events (merges and head drops) leave one per cycle, and
those of an edge with both wait.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File
     - Contents
   * - ``tests/queue/emt_repair_queue_model_pkg.sv``
     - Reference model and the parity rule.
   * - ``tests/queue/emt_repair_queue_bench_pkg.sv``
     - Stimulus profiles, the checks of outputs and of the stimulus, and the coverage goals.
   * - ``tests/queue/emt_repair_queue_tb.sv``
     - Clock, the queue, the directed sequences and the run.
   * - ``flow/queue.mk``
     - The make targets below.
   * - ``tests/cases/queue_*.patch``
     - The fault cases.

The bench plays the write sequencer. Writes are at least 8 cycles apart and ``sent_count`` counts
them. A write-back is sent only for a valid head that is neither stale nor bad in parity, and a
drop only for a valid head. A request arrives with a tag 0 to 3 writes behind ``sent_count``, and
in cycles without a request its fields keep their values or take random ones. Two kinds of
profile run in turn:

- Sequencer profiles drop a held head (stale, bad in parity, or held by a hazard drawn at random)
  in its cycle, and learn writes and write-backs take turns, as in the write sequencer.
- Waiting profiles let a held head wait and learn writes follow each other, so that ages pass 13.
  At a full queue at most one write is sent without a pop, which the sequencer's turns also
  ensure. Since release 1.9 entry 7 ages by a plain increment and relies on this.

Directed sequences fill the queue and lose a ninth request, merge at a full queue and into a
leaving head, take freed places with a write-back and with a drop beside a learn write, and
merge beside a drop twice so that dropped events wait. A long wait holds 7 requests behind a
held head for 17 learn writes and then drains them, and four requests one write apart are decided
at 11 to 14 writes after their tags. Resets of 1 to 4 cycles fall in random traffic. Each seed runs
four rounds, about 81,500 cycles and 27,500 requests, and fails unless its coverage goals are met,
among them an age of at least 14 in each of entries 0 to 6, heads at ages 12 and 13, freed places,
merges into a leaving head and two dropped events waiting.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Target
     - Runs
     - Result on release 1.9
   * - ``make queue-test``
     - seeds 1 to 3 on the RTL
     - pass, 10 s with the build
   * - ``make queue-test-selftest``
     - the four fault cases below, each required to fail on every seed by a check
     - all four fail, 30 s
   * - ``make queue-test-release``
     - release 1.8's queue and package (commit c46d367), with and without the limit at a full queue
     - pass, 10 s
   * - ``make queue-test-full-wait``
     - seeds 1 to 3 with no limit on writes at a full queue
     - fails (listed miss below), 6 s

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Fault case
     - Change
     - First failure, seeds 1 to 3
   * - ``take_kept_entry6``
     - entry 6 takes the arriving request's age in every cycle without a pop
       (``gen_entry[6].gen_age.take_kept`` stuck at 1)
     - long wait, ``head_stale`` low at ages 18 to 20
   * - ``saturation_entry3``
     - entry 3's age does not saturate
     - long wait, ``head_stale`` low at ages 17 and 18
   * - ``stale_above_13``
     - the head is stale only above 13
     - long wait, ``head_stale`` low at age 13
   * - ``dropped_backlog``
     - a merge and a head drop at one edge show one dropped event
     - full queue, cycle 28

In a trial on copies of the testbench module without the directed sequences, the random
profiles alone failed all four fault cases on seeds 1 to 5, but missed the age goal of entry 5
or 6 on four of the five seeds. With the request fields also held between requests, as the top
holds them, the entry 6 case still failed on every seed, in a sequencer profile.

Listed miss. ``make queue-test-full-wait`` fails on release 1.9. With long waits at a full
queue, the request in entry 7 ages past 13 by its plain increment and wraps, and on seed 1 it
reaches the head 18 writes after its tag with ``head_stale`` low. Release 1.8's queue passes the
same runs. The plan's rule that the age of a queued request saturates therefore no longer holds at
the queue's own ports once more than one write can pass a full queue without a pop. The write
sequencer's turns allow only one, so entry 7's age stays small (5 at most in the runs with the
limit), and by the argument under "Not covered" the top's ports cannot show the difference.

Not covered by this test: ``scan_en`` (low), tags more than 3 writes behind ``sent_count`` on
arrival (release 1.9 has no limit on the arrival age, and the specification bounds it at 2), a
write-back and a drop at the same edge, and the head fields while the queue is empty. None of the
``queue-*`` targets runs in CI yet.

Status
------

Release 1.11. The bench's ``reset_core`` run moves a core reset across a read of ``SEED0``, a
read of ``CTRL`` and a refused seed write in 184 positions. On release 1.10's RTL it fails at 9
positions of each access (a read completing without ``apb_pslverr`` with 0, a refused write
without ``apb_pslverr``), and on release 1.11's it passes at both sizes, also with seeds 2 and 3
and at 943 ps (simulation of the bench on both RTLs, before the mend was committed). In run r62
every check of run r59 passed again on release 1.11's RTL and databases: the bench at both sizes
on the RTL and every level's netlists, the draws (the same survivors as release 1.9) and
coverage, the scan shift, the four-state run with both of its fault cases failing, the queue's
unit test, the port stream comparison with release 1.8's RTL carrying the same mend (equal in
all 24 runs) and the unit proofs, each with its fault cases. The check after each refused
write, that the seed reads its reset value once the core is ready again, was not seen to fail,
since no RTL at hand carries out a refused write after a core reset.

Release 1.10. The RTL, the bench and every database are release 1.9's. In run r59 every check
of run r55 passed again: the bench at both sizes on the RTL and every level's netlists, the
draws and coverage, the scan shift, the four-state run, the queue's unit test, the port stream
comparison with release 1.8's RTL and the unit proofs, each with its fault cases. The worst-path
report's new lines were seen to fail on a way whose chains were cut
(``make worst-paths-fault-unstitched``), which no aggregate target runs.

Release 1.9. The bench is release 1.8's, unchanged, and the RTL loses the logic listed under
"Logic that serves no function". In run r55 every run passes on the RTL at both sizes and on
every level's netlists, 7 lookups in 8 cycles, a latency of at most 13 cycles and a fill of
3,461 entries at four slots and 2,322 at three. Every run's stream at the top's ports equals
release 1.8's RTL on the same seeds in all 24 runs ("Port streams against release 1.8"). The
draws on the new RTL catch 29 of 30 mutants and 20 of 20 in control logic in each way
(survivor 9, and 8 at three slots, as before) and in the repair partition (survivor 25,
entry 6's ``take_kept``), and 30 of 30 and 18 of 20 at each top (survivor 97, 94 at three
slots, the reset of the slots' mirror-read flag, listed under "Logic that serves no function",
and 109, 108 at three slots, entry 5's ``take_shifted``). The queue's unit test fails on both
queue survivors (fault cases ``take_kept_entry6`` and ``take_shifted_entry5``). Coverage is 100%
of lines at every level, 100% of the partitions' branches and 99.6% of the tops'. The scan
shift passes through every build's final netlists with every SRAM clocked at each shift edge,
and the four-state run passes at both sizes. The unit proofs pass (``make unit-proofs``, run in
their own working folder on the same RTL, not in run r55). The protocol models were run again
unchanged on release 1.9's commit (``make model``, 12 min 0 s: the message model 9,895,768
states, the pipeline model 23,232,840 and with a queue of one entry 19,684,970, no error, and
every weakened variant caught). They keep the age's saturation at a request's arrival and in
every queue entry, so they do not model release 1.9's arrival age and last entry. Those rest on
the unit proofs of the arrival distance and of the sequencer's turns.

Release 1.8. The RTL and the bench are release 1.7's, unchanged, and only the derivative's top
was laid out again. In run r52 every run passes on the RTL and on the new derivative top's
netlists, 7 lookups in 8 cycles, a latency of at most 13 cycles and a fill of 2,322 entries at
three slots, and the draws and coverage are release 1.6's. The scan shift passes through the
new derivative's final netlists, with the top's chains now ending on the flops beside their
``scan_out`` pins and every one of its 24 SRAMs clocked at each shift edge, and the
four-state run passes at both sizes.

Release 1.7. The RTL and the bench are release 1.6's, unchanged, and only the strip's top was
laid out again. In run r49 every run passes on the RTL and on the strip top's netlists, 7
lookups in 8 cycles, a latency of at most 13 cycles and a fill of 3,461 entries, and the draws
and coverage are release 1.6's (30 of 30 and 20 of 20 at the top, 100% of lines and 99.6% of
branches). The scan shift passes through the new strip's final netlists with every SRAM clocked
at each shift edge, and the four-state run passes at both sizes. The top's floorplan check
gained the channel check, which fails on release 1.6's strip (three channels of 12.012 um) and
on a faulty copy of the placed top with W0 moved 0.144 um west, and passes on the quad, the
derivative and release 1.7's strip (runs r48 and r49).

Release 1.6. The bench runs at both sizes from the same files (see "Three-slot derivative").
In run r46 every run passes on the RTL and on the synthesized and final netlists of every
level, at four slots as before and at three slots for ``emt_way_s3`` and ``emt_top_s3``: 7
lookups in 8 cycles, a latency of at most 13 cycles and a fill of 3,461 entries at four slots
and 2,322 at three. The three-slot draws catch 30 of 30 mutants and 20 of 20 in control logic
at the top, and 29 of 30 and 17 of 20 in the way (survivors as listed in "Three-slot
derivative"). Coverage at three slots is 100% of lines at both levels, 100% of the way's
branches and 99.6% of the top's (``emt_apb_slave.sv`` line 142, ``else``). The quad's top,
renamed ``emt_top_quad``, gives the strip's draws and coverage. The four-state run passes at
both sizes, and the scan shift passes through the derivative's final netlists with every one
of its 24 SRAMs clocked at each shift edge.

Release 1.5. The RTL and the bench are release 1.4's, unchanged, so the bench's runs, its
draws and its coverage are release 1.4's. The quad's sign-off configuration runs them again
on the same RTL and on the quad's netlists (run r43): every run passes on the RTL and on the
quad top's synthesized netlist from four start states, 7 lookups in 8 cycles, a latency of at
most 13 cycles, 30 of 30 mutants and 20 of 20 in control logic, and the same coverage. The scan
shift passes through the quad's final netlists with every SRAM clocked at each shift edge.

Release 1.4. The bench is release 1.3's, unchanged, and runs at the 833 ps clock
(``+period_ns=0.833`` in every run of the design description). Every run passes on the RTL
and on every level's final netlist (run r40): 7 lookups in 8 cycles, a latency of at most 13
cycles and a fill of 3,461 entries, as before. The top's registers changed (the event
counters' registered events and clear, the learn port's first register loading in every
cycle), so its draws were taken again on the new RTL: 30 of 30 mutants and 20 of 20 in
control logic. The way's and the repair partition's RTL is release 1.3's, proved equal to its
netlists (``make equivalence-release-1.3``, run r31's record), and their draws give release
1.3's figures and survivors (9, 95 and 98 in the way; 22, 96, 101 and 106 in the repair
partition). Coverage is 100% of lines at every level, and 99.6% of the top's branches
(``emt_apb_slave.sv`` line 142, ``else``). The bench does not check the cycle in which a
counter moves after its event, which the interface note leaves free. It does not see the first learn register's contents in a cycle
without an accepted command either, which no port shows.

Release 1.3. The bench is release 1.2's, unchanged, and every run passes on the RTL with the
SRAM clock gates and on every level's final netlist (run r29, and again in run r30): 7 lookups
in 8 cycles, a latency of at most 13 cycles and a fill of 3,461 entries, as before. The draws
on the new RTL catch 30 of 30 mutants at the top, 29 of 30 in the way (survivor 9) and 29 of
30 in the repair partition (survivor 22), and in control logic 20 of 20, 18 of 20 (survivors
95 and 98) and 17 of 20 (survivors 96, 101 and 106 of the repair partition's numbering, as in
release 1.2's draw). Each survivor is explained under "Not covered". No draw took a mutant of
an SRAM clock gate's enable that the bench cannot see. Coverage is 100% of lines at every
level, and 99.6% of the top's branches (``emt_apb_slave.sv`` line 142, ``else``).

Release 1.2, at its commit. In the patched copy's run (``signoff run signoff/emt_top_eco.toml --only
design,bench,mutants,coverage`` and ``signoff run signoff/emt_repair_eco.toml --only
bench,mutants,coverage``, each with its own output folder) every run passes. The figures are 7
lookups in 8 cycles, a latency of at most 13 cycles and a fill of 3,461 entries, as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Top
     - Repair partition
   * - mutants, all
     - 30 of 30
     - 29 of 30 (survivor 22)
   * - mutants, control logic
     - 20 of 20
     - 17 of 20 (survivors 96, 101, 106)
   * - lines
     - 779 of 779
     - 230 of 230
   * - branches
     - 241 of 242 (``emt_apb_slave.sv`` line 142, ``else``)
     - 94 of 94

The top's draw set aside 1 and 3 mutants by the sign-off command's rule for RAM pins and scan,
and redrew them. The repair partition's survivors are explained under "Not covered". Before the
freed place trials placed Q8 next to R9, the repair draw also kept survivor 98, bit 1 of the age
that entry 7 takes with a freed place stuck at 0, which undercounts a request that arrives two
writes after its lookup. The rewrite variant now catches it in the repair run. The bench check
took 48 to 49 s with the build in that run, on a machine running both sign-off runs at once. Run
alone, it took 22 s with the build, and the twelve runs 11.3 s of simulation together against 9.3 s
for release 1.1's bench on release 1.1's RTL run the same way. The freed place trials add about
48,000 cycles to the repair run (3.5 s against 2.6 s), whose watchdog is now 250 us.

In release 1.1, every run passed in Verilator through the sign-off command's bench check
(``signoff run signoff/emt_top.toml --only bench,coverage``), and in the four-state simulator.
Every run that offers lookups gives 7 lookups in 8 cycles and a latency of at most 13 cycles, and
the fill reaches 3,461 entries. Coverage reaches 100% of lines and 99.6% of branches. From RTL
freeze on, CI runs the coverage check beside the bench and mutant checks, and the whole sign-off
runs of every level passed it (runs r14, r16, r18, r22 and r23).

With the SRAM check and the window-edge trials that start the commands before the last lookup, the
twelve runs took 9.9 s of simulation together in that check and the bench check 47 s with the
build, on a machine shared with other runs. Run one after another on that machine, twice in turn
with the bench before these additions, they took 10.4 s and 12.3 s of processor time against
8.6 s and 10.4 s. The SRAM check acts in every run that writes. In the repair run, for example, it
checks 1,969 learn writes, 838 write-backs and the sweep of 8,192 words. The sign-off command's
gate-level check was not run with this bench. Built the same way by hand on the final netlists of
the way and of the top from the last full sign-off run, from random and all-ones starts, the
repair, workload and reset runs pass, and every SRAM model finds its way and number in the
netlist's instance names.

The mutant checks were run on this bench with ``--only bench,mutants`` on the configuration of
each level (for example ``signoff run signoff/emt_repair.toml --only bench,mutants``). The repair
partition's draw catches 29 of 30, and 17 of 20 in control logic (before, 27 of 30). The way's draw
catches 29 of 30, and 18 of 20 in control logic, with the same survivors as before. The top's draw
catches 30 of 30 and 20 of 20. Equivalent and set-aside mutants are redrawn. The SRAM check catches
the stored version's bit 1 stuck at 1 at the first learn write of every run that writes. Three
repair queue faults let a stale write-back through: an age in entry 3 taken from the newest
arrival, an age in entry 4 taken from any arrival, and an age in entry 3 that a learn write does
not raise. The window-edge trials catch all three, by the write-back of an old word into a
rewritten slot, and the first also fails the workload run. The survivors are explained under "Not
covered". The top's draw with ``--seed 2`` still catches 27 of 30 and 20 of 20. Its three
survivors cannot be seen at any port. One stops the request fields of a way's request station from
being reset, and those fields are only read together with the station's valid bit, which is reset.
The other two leave the clock gate of the issue stage's context and tag open in every cycle, and
those values are only used with a lookup's valid bit or a repair request.

The ports are driven from copies that the testbench module takes at each falling edge of ``clk``.
The sequences write the port signals through a virtual interface, and Verilator does not evaluate
the design's combinational logic again after such a write: the APB decode kept the address of the
first access and every core register access failed. The falling edge comes before the next rising
edge of either clock for every drive delay that the sequences use.

The bench was also run against a behavioural model of the block, and deliberate faults in that model
(no hazard check, no age limit, one hash polynomial, injection bits that stay set, late
``lkp_ready``, a request sent before the APB reset window) each failed a run. Copies of the RTL with
write-backs always ahead of learn writes, with no hazard match, or with no age limit each fail the
repair run. The turn fault also fails the completion-gap check when that case runs first, and
the age fault fails the aged-out case.

The new check was seen to fail on bad inputs. A copy of the RTL whose learn writes store the
version with bit 1 set fails every run that writes (eleven of the twelve) at the first learn
write, with the place, the word written and the word expected. Copies with a sweep that stops one
address short, with injection on write-backs, with the primary's injection taken from the mirror
bit, and with no hazard match each fail the SRAM check as well.

Not covered
-----------

- The SRAM clock gates of release 1.3 in three forms: the gate's enable tied to 1 (always open),
  and its test enable tied to 0 or to 1. The SRAMs then read and write as before, so no port shows
  it. The bench passed all three in a trial on the way (the review's finding G2). The power
  report sees an always-open gate by its clock's toggles, equivalence sees a netlist whose gate
  has either enable tied to 1, and the scan shift simulation counts every SRAM's clock edges while the chains shift. The
  bench is locked for release 1.3, so a mutant of this kind that the draw takes stands in
  ``tb/pending``.
- Scan (``scan_en`` stays low), and the exact cycle of a counter event against a counter write, or of
  an ``INJECT`` write against a learn write. The specification gives their outcomes, but the ports do
  not show the cycle. For ``UNCORRECTABLE`` the bench writes the counter among flagged results in
  every other cycle and bounds the value afterwards (see "Release 1.2 cases"). An event counted at
  the edge of the clear would still lie within those bounds.
- The exact number of writes between the lookup of the request that takes a freed place and its
  decision, in the rewrite variant of the freed place trials. The ports do not show it, and the
  catch of survivor 98 is the evidence that the count reaches the age limit there.
- A head that is dropped at the very edge at which a learn write is sent while a request takes
  its place, as in the protocol models' counterexample. The head dropped variant drops the head by
  the hazard rule a few cycles after the learn write.
- A write-back whose carried word fails parity (``repair_bad_word`` of the protocol models), which
  the ports cannot cause. Only the repair partition's own ports can present such a request.
- The exact split between written and dropped requests once more than 12 writes may lie between a
  read and its decision. The runs check that the stale word never returns and that every request is
  counted once. Only where at most 12 writes can lie in between (the deep queue trials) is every
  request required to be written back.
- Writes to the read-only ``ID`` and ``STATUS``, which the specification does not define.
- Counter wrap at 32 bits.
- The saturation of a request's age. Along the repair queue the ages never rise from head to tail,
  so the head is the first to reach the limit and is dropped before the next write. An age that
  wraps past the limit therefore changes nothing at the ports, as the protocol models also found.
  A copy of the RTL without saturation passes every run, and no age in it passes 13.
- Reset values of registers that are only read together with a valid bit (a way's request fields,
  the issue stage's context and tag). No port shows them.

The mutants that survive the draws above change no port and no SRAM word, for the reasons below. A
copy of the RTL with each change passes every run.

- Bit 7 of the clear sweep's address inverted at its register (way, survivor 9). The address then
  runs 0x80, 0x01, 0x82, 0x03 and so on, and from the 129th step 0x00, 0x81, 0x02, so the sweep
  still writes each of the 256 addresses once and ends after the same 256 cycles. Lookups and learn
  commands wait until it ends and it leaves the same words, so only the order of the sweep changes,
  which the specification leaves free. This logic does serve a function.
- The reset of the way's lookup flag of cycle 8, ``lookup_c8`` (way, survivor 95). The flag takes
  the flag of cycle 7 at every edge, which is reset, so it is low from the second edge of the way's
  reset on, with or without its own reset. The way's reset follows ``rst_n``, which stays low for at
  least 32 cycles.
- The way's ``rsp_valid`` stuck high (way, survivor 98). The top reads it only as the enable of the
  clock gates in the way's response station, for the lookup fields and, with ``rsp_repair_valid``,
  for the repair fields. The hit merge takes the station's fields only in the cycle that the context
  delay line marks, the cycle after ``rsp_valid``. A way sets ``rsp_repair_valid`` only with
  ``rsp_valid``, because every slot error flag comes from a lookup's flags. With ``rsp_valid`` high
  the station also loads in the other cycles, and nothing reads those fields.
- The reset term in the clock gate of learn queue entry 1 (repair, survivor 101 in release 1.2's
  draw). The entry then keeps its command over a core reset until it is pushed again. The
  sequencer takes the head command only with ``head_valid``, which the reset count clears, and a
  reset entry is pushed before it is read, so no port or SRAM word shows it. This logic is outside
  the change of release 1.2.
- The limit on a request's age when it arrives in the repair queue (repair, survivor 96,
  ``arrive_distance > 12`` stuck at 0). A request enters the queue 12 edges after its lookup is
  issued, and the lookup's tag counts every write sent two edges or more before the issue. Writes
  are at least 8 cycles apart, so at most 2 writes fall in the 14 edges between, and the distance on
  arrival never exceeds 2 (2 is the largest seen in the twelve runs).
- The age of a request in the last queue entry, entry 7 (repair, survivor 22, with release 1.1's
  survivor 97). A request enters entry 7 only when it arrives at a queue of 7 entries, with an age
  of at most 2, or from release 1.2 at a full queue in the place that a leaving head frees, with the
  write sent at that edge counted too, at most 3. Entries 0 to 6 are then valid, and after a learn
  write the sequencer's next slot writes back the head, unless the head was dropped before, so at
  most one learn write is sent between two pops, and a pop moves the request to entry 6. Its age in
  entry 7 therefore stays far below 12, and neither the compare with the stale value 13 in its
  ageing nor the compare with 12 that survivor 22 makes of it is ever true. Up to release 1.1 entry
  7 was always empty after a pop, because an arrival at a full queue was lost even when the head
  left, so the age that entry 7 formed in a cycle with a pop (survivor 97) was never used. That no
  longer holds in release 1.2. The request that takes the freed place keeps that age, and the
  freed place trials catch a fault in it (survivor 98 of release 1.2's first draw on this bench,
  see "Status").
- The sequencer's write fields between writes (repair, survivor 105, 106 in release 1.2's draw). With the learn-write condition
  stuck high for ``wr_index``, the index follows the command register in cycles without a write. The
  issue stage, the configuration registers and the hazard buffer read the ``wr_`` fields only
  together with ``wr_valid``, in the cycle after a write is sent, when both hold that write's
  fields.

Logic that serves no function
-----------------------------

The arguments above show logic that can never change an outcome. Up to release 1.8 it stood in
the RTL, which was frozen. Release 1.9 takes it out, as the plan's section "Release 1.9: area
recovery" lists, and the arguments for survivors 95, 96, 97, 98, 105, 106 and 22 above now
describe logic that release 1.9 no longer has.

.. list-table:: Synthesized cells against release 1.8, each item alone on release 1.8's RTL
   :header-rows: 1
   :widths: 40 14 46

   * - Item
     - Level
     - Cells and area
   * - Way pipeline registers of cycles 4 to 8 without reset (the lookup flags, and the scrub
       and mirror-read flags, write slots and buckets that the way's first draw on release 1.9
       found in the same block)
     - way
     - 9,243 to 9,192 cells, -5.9 um2
   * - Way's ``rsp_valid`` and its register, stations gated on the delay line's mark
     - way, top
     - 9,243 to 9,381 cells, +5.5 um2 in the way alone, from synthesis choosing other
       structures; with the item above 9,198 cells, -6.3 um2
   * - Sequencer's learn fields loaded without ``learn_write``
     - repair
     - 8,217 to 7,990 cells, -10.9 um2
   * - Repair queue's arrival ages without the compare with 12
     - repair
     - 8,217 to 8,067 cells, -2.2 um2
   * - Repair queue's entry 7 without the cases of a pop and saturation
     - repair
     - a further 28 cells and 1.0 um2 with the item above
   * - All items
     - way, repair
     - way 9,198 cells (-45, -6.3 um2), repair 7,934 (-283, -14.4 um2)

The figures are the synthesis flow's cell counts and areas (the way's with its eight SRAMs)
at ``FLOW_THREADS=4``, each item applied alone to release 1.8's RTL. Synthesis does not add
up item by item, because each change moves its timing-driven choices elsewhere. The tops'
figures are in run r54's record.

What stays, and why:

- The saturation of the repair queue's entries 0 to 6. The specification states that a queued
  request's age saturates so that it never wraps back into the window, and the queue's unit test
  checks it at the queue's ports (fault case ``saturation_entry3``). At the block's ports it is
  never needed: writes are 8 cycles apart and a stale head is dropped in its own cycle, so no
  age at the head passes 13.
- Entry 7 counts without saturation and relies on the sequencer's turns. The queue's unit test
  lists the difference at the queue's own ports (``make queue-test-full-wait``, see "Repair
  queue unit test").

Found in release 1.9's draws and listed, not taken out in this release, because the layouts of
every level were already built on release 1.9's RTL when the top's draw found it:

- The reset of the slots' mirror-read flag of cycle 6 (``mirror_read_c6``, survivor 97 of the
  top's draw and 94 of the derivative top's). A wrong value during the reset passes into the
  mirror-read flags of cycles 7 and 8 in the first cycles after it and can at most raise a
  repair flag in the way's response. The response station loads it, but the hit merge takes
  the stations' fields only in the cycle that the context delay line marks for a lookup, and no
  lookup is issued during the 256 cycles of the clear sweep. The flags of cycles 7 and 8 of the
  slot's mirror-read and fail pipeline follow reset flags in the same way.
- The reset values of data registers that are read only with a valid bit, listed under "Not
  covered". The draws prove some of them without effect (for example the reset value of a
  way's ``u_primary_index_c8`` and of the sequencer's ``wr_slot``). Each needs its own
  argument that no reader sees the register before its valid bit, and they were not examined
  one by one in this release.

Port streams against release 1.8
--------------------------------

Release 1.9 takes the logic listed above out of the RTL, and its function must stay the same at
every port. ``make stream-compare`` shows this by simulation. It builds the bench with Verilator
on release 1.8's RTL (commit c46d367, ``STREAM_REFERENCE``), taken from the repository's history,
and on the working RTL, at both sizes. A monitor bound into the top
(``tests/streams/emt_port_stream.sv``) writes every port, inputs included, at each rising edge of
``clk`` from the first release of ``rst_n``, and the APB ports at each rising edge of ``apb_pclk``
from the first release of ``apb_presetn``. Each of the twelve runs runs on both builds with its
plusargs and ``+verilator+seed+1``. A run is equal only when both builds exit without error within
the time limit and end with ``BENCH PASS``, both streams are present in both builds and equal line
for line, and the ``FIGURE`` lines match. Otherwise the first differing cycle and port is printed.

- The reference carries release 1.11's mend of the APB handshake as a patch
  (``tests/cases/stream_reference_handshake.patch``), because the mend changes what a read cut by
  a core reset returns and the ``reset_core`` run checks that. The two files that it changes are
  the same in release 1.8 and release 1.10, so the patch is the mend itself.
- Registers without a reset start random (``+verilator+rand+reset+2``) in both builds. Without it
  Verilator starts every register at zero, as in the sign-off's bench runs, and zero is the reset
  value of every register that release 1.9 takes out of reset.
- Random start values do not move the bench's stimulus. Verilator 5.046 draws each register's
  start value from the seed and hashes of its scope and name, not from the stream that
  ``$urandom`` uses, and the bench seeds that stream itself before its first draw. Release 1.8
  gave the same streams with ``+verilator+seed+1`` and ``+7``, and the inputs are compared too.
- The fill run simulates no clock edge, because it only checks the package's hash and parity
  functions against the model. Empty streams are accepted only where the bench reports 0 cycles,
  and the run's ``fill_entries`` figure is compared.

``make stream-compare-selftest`` compares release 1.8 with a second build of itself, which is
equal in all 24 runs, and with two faults patched into copies of the working RTL at four slots.
A learn completion one cycle late, which the bench accepts, differs in 11 of the 12 runs, first at
``lrn_cpl_valid``. Bit 0 of the result index inverted on a hit whose index ends in 0xFF differs in
9 runs, and the bench fails each of them as well.

Release 1.9's RTL as of commit 58b6ddf is equal to release 1.8 in all 24 runs, which compare
475,125 core cycles at four slots and 471,714 at three. It is also equal with random start values
from ``+verilator+seed+2`` and ``+3``, and with every register starting at zero or at one.

The comparison does not cover:

- States that the twelve runs do not reach. Each run keeps the stimulus seed of the design
  description, and ``scan_en`` stays low.
- A port that is added to the top later. The monitor names the ports, and a bind with ``.*``
  leaves an unconnected port of the top unreported.
- Unknown values. Verilator has two states, and the four-state run is a separate check.
- The quad outline's top.

Proofs of release 1.9 against release 1.8
-----------------------------------------

Release 1.9 takes out the logic listed above. We compare each changed unit with the same unit of
release 1.8 in a miter: both are instantiated side by side on the same inputs, and the outputs
are asserted equal. ``make unit-proofs`` runs every proof and prints one line for each (proved,
proved under assumptions, failed or undecided, and the run time). A failed or undecided proof
fails the target. ``make unit-proofs-selftest`` runs the fault cases, each of which must fail with
a counterexample from the start state.

The proofs are in ``tests/proofs``, with the make rules in ``flow/proofs.mk``. Release 1.8's files
are taken from git (commit ``c46d367``) into the build folder at each run, with every module and
package name suffixed ``_release_1_8``. The runs use SymbiYosys with the Yosys SystemVerilog
reader, k-induction on Z3 or IC3 (``abc pdr``), whichever the proof needs. The clock gates
are gated clocks, so every proof runs with multiple clocks: the solver takes one clock edge per
step, and a behavioural model of the clock gate cell latches its enable while the clock is low.
Every proof starts before the first edge, from any state, and all but ``way_merge`` assume
reset at that edge. The wrappers also assert equality of internal registers, which makes the
properties inductive, and these are proved with the rest. Outputs that only one release has
are left out of the comparison. The results below are from the RTL of release 1.9 as it
stands after the way pipeline's lookup flags of cycles 6 to 8 were taken out, with
``PROOF_TIME_LIMIT_S=600``, one proof at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 44 26 12

   * - Proof
     - What is proved
     - Assumptions
     - Run time
   * - ``way_pipeline``
     - Counting the edges of a reset pulse from its first, for a pulse of any length: the keys
       ``key_c5`` and ``key_c8`` are equal from the first edge on, ``lookup_c4`` from the
       second, ``lookup_c5``, ``scrub_c5`` and ``mirror_write_select`` from the third,
       ``mirror_write`` and ``mirror_address`` after every edge at which reset is high and from
       the fourth edge on, and ``bucket_c8`` from the sixth. Release 1.8's ``lookup_c8`` has
       no counterpart.
     - The cycle-3 inputs (``lookup_c3``, ``scrub_c3``, ``write_slots_c3``, ``bucket_c3``) and
       ``mirror_read_c6`` are zero in every cycle after an edge at which reset is high (each
       is a register of the way with the same reset).
     - 4 s
   * - ``way_pipeline``, ``after_reset``
     - Every output is equal in every cycle in which reset is low.
     - As above, and every reset pulse lasts at least 3 edges (the way's lasts at least 32).
     - 4 s
   * - ``write_sequencer``
     - Every output is equal from the first edge on. The ``wr_`` fields other than ``wr_valid``
       are compared only while ``wr_valid`` is high.
     - None.
     - 61 s (IC3)
   * - ``write_sequencer``, ``turns``
     - Release 1.9's sequencer alone: ``repair_write`` and ``repair_drop`` only with
       ``repair_valid``, never both, a write-back is a write, after a learn write the next write
       sent while ``repair_valid`` is high comes with a write-back or a drop, and no two writes
       within 8 cycles.
     - None.
     - 1 s
   * - ``repair_queue``
     - Every output is equal from the first edge on. ``head_stale`` is compared only while
       ``head_valid`` is high.
     - At an arrival out of reset, ``sent_count - arrive_tag`` is at most 2. The head is written
       back or dropped only while valid, never both, and a write-back is a write. After a learn
       write, the next write sent while the queue holds a request comes with the head's
       write-back or drop.
     - 14 s
   * - ``arrival_distance``
     - Release 1.9's top: at every arrival at the repair queue out of reset, ``sent_count -
       arrive_tag`` is at most 2.
     - Core reset pulses of at least 32 edges, scan off, writes at least 8 cycles apart. The
       SRAM read data, the lookups offered to the issue stage, the stations' repair flags and
       the sequencer's ``write_sent`` are cut free.
     - 6 s
   * - ``way_merge``
     - Every response output of release 1.9 is equal from the first edge on. Release 1.8's
       ``rsp_valid`` has no counterpart, and its ``lookup_c8`` input, which only ``rsp_valid``
       reads, is left free.
     - None.
     - 1 s
   * - ``rsp_station``
     - Every output of the station gated by ``response_due`` equals that of release 1.8's gated
       by ``rsp_valid``, from the first edge on.
     - While the station is out of reset, ``response_due`` equals ``rsp_valid``, and
       ``rsp_repair_valid`` is high only with ``rsp_valid``.
     - 1 s
   * - ``rsp_flags``
     - Release 1.8's top: while a way's station is out of reset, the delay line's stage of cycle
       9 equals the way's ``rsp_valid``, and ``rsp_repair_valid`` is high only with
       ``rsp_valid``.
     - Core reset pulses of at least 32 edges, scan off. The SRAM read data and the issue
       stage's ``lookup_valid`` and ``wr_valid`` are cut free.
     - 214 s (IC3)

A cut point replaces a signal with a free input, so a proof with cut points holds for every value
of the cut signals, the real ones included.

The windows of ``way_pipeline`` hold for a reset pulse of any length, so they are set by the
shortest pulses. ``mirror_write`` and ``mirror_address`` are reset, but once reset falls they
load from the write slots and the bucket of cycle 5, which after a pulse of one or two edges
can still come from before the pulse. The buckets of cycles 7 and 8 follow ``mirror_address``
and differ for longer. In a pulse of at least 3 edges ``mirror_address`` stays equal, and every
output is equal whenever reset is low (``after_reset``). This agrees with the RTL comment,
which gives the third edge of the way's reset as the one by which the flags without reset are
known. Each window is the least. Every one of them shortened by one edge failed with a
counterexample in a run by hand on scratch copies of the wrapper, and the window of
``bucket_c8`` is also a fault case of ``make unit-proofs-selftest``. With pulses of 2 edges
``after_reset`` fails on ``scrub_c5``.

How the proofs join up:

- The assumptions of ``repair_queue`` on pops and turns are what ``write_sequencer`` ``turns``
  proves of the sequencer for any inputs, with ``repair_valid`` taken from the queue's
  ``head_valid`` as in the repair partition. Its assumption on arrivals is what
  ``arrival_distance`` proves of the top, under the spacing that ``turns`` proves. The joining
  is an assume-guarantee argument, which no tool checked. A miter of the whole repair partition
  was not run.
- The assumptions of ``rsp_station`` are the facts that ``rsp_flags`` proves of release 1.8's top.
  Release 1.9's ``response_due`` is the same stage of the same delay line.
- A miter of the whole top is not feasible with these tools. Without its SRAMs each release's top
  holds 17,102 flip-flop bits and 209 latches, with 32 SRAMs of 32 Kbit on top, and a miter
  doubles that. So no tool compares the two tops. The argument that joins the proofs above is
  written out here and was not checked. The way differs from release 1.8's only in the pipeline's
  registers of cycles 4 to 8 and the merge. Every register of the way that reads an output of the
  pipeline is reset, or is a gated register that captures its reset value during reset, and the
  mirror SRAMs are enabled only by the slots' ``mirror_enable``, which is reset. The way's reset
  lasts at least 32 edges, so by ``after_reset`` the two ways leave reset in the same state and
  drive the same outputs from then on. The stations are equal by ``rsp_station`` and ``rsp_flags``, and
  the rest of the top is unchanged. The readers of the ``wr_`` fields (issue stage, configuration
  registers, hazard buffer) take them only with ``wr_valid``. That was checked by reading the RTL,
  not by a proof.

Every fault case fails with a counterexample:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Fault
   * - ``way_pipeline`` ``short_window``, ``short_reset``
     - The window of ``bucket_c8`` one edge shorter. Reset pulses of 2 edges, after which
       ``scrub_c5`` can still differ in the first cycle with reset low.
   * - ``proof_way_pipeline_mirror_write_reset.patch``
     - ``mirror_write`` loses its reset like the write slots that it follows (fails
       ``after_reset``).
   * - ``proof_write_sequencer_turn.patch``
     - The write registers take the learn fields on a write-back while a learn write is ready.
   * - ``proof_write_sequencer_learn_first.patch``
     - Learn writes always go first (fails ``turns``).
   * - ``repair_queue`` ``no_arrival_limit``, ``no_turns``
     - The assumption on arrivals left out (``head_stale`` differs). The turns left out, where the
       age in entry 7 passes its bound.
   * - ``proof_repair_queue_arrival_write.patch``
     - An arrival does not count the write sent at its edge.
   * - ``arrival_distance`` ``close_writes``
     - Writes 5 cycles apart. At 6 cycles apart the distance still stays within 2.
   * - ``proof_way_merge_hit_reset.patch``
     - ``rsp_hit`` loses its reset along with ``rsp_valid``.
   * - ``rsp_station`` ``no_repair_with_valid``
     - The second assumption left out.
   * - ``proof_rsp_station_repair_gate_reset.patch``
     - The gate of the repair fields loses its reset term.
   * - ``rsp_flags`` ``short_reset``
     - Core reset pulses of one edge.

On the current RTL ``make unit-proofs`` proved all nine properties in 5 min 8 s, and
``make unit-proofs-selftest`` saw all 13 fault cases fail with a counterexample from the start
state in 1 min 21 s.

What the proofs found:

- On release 1.9's first change, the comment in ``emt_way_pipeline.sv`` said that the lookup
  flags were low from the fifth edge of the way's reset, while ``lookup_c8`` could still carry a
  lookup from before the reset after it. The comment now gives the third edge, which the
  current proofs confirm.
- On the same change, ``lookup_c6``, ``lookup_c7`` and ``lookup_c8`` drove nothing once
  ``rsp_valid`` went. They have since been taken out with the merge's ``lookup_c8`` input.
- The entry 7 argument holds only with the sequencer's turns. Without them, a request in
  entry 7 ages past its bound (``no_turns``).
- Whether the saturation of entries 0 to 6, which stays (see "Logic that serves no function"),
  can change an output of the queue under the proofs' assumptions was not decided. The search
  for a counterexample on a copy without any saturation ran out of time. The argument that the
  head is dropped before the next write also needs the write spacing, which the repair queue
  proof does not assume.
