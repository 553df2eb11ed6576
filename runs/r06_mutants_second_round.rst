r06: mutants after better tests
===============================

``signoff run signoff/emt_top.toml --only mutants``, with the default draw and with
``--seed 2``, after the parity run gained a step for every way and slot and the twelfth run,
``test=repair``, was added (r04 has the first draw).

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - default, before
     - 25 of 30
     - 18 of 20
     - 1, 5, 12, 17, 27; 106, 113
   * - default, after
     - 30 of 30
     - 20 of 20
     - none
   * - seed 2, after
     - 27 of 30
     - 20 of 20
     - 17, 28, 31

How each first-draw survivor was answered:

- 1 and 17 (a mirror-only error in way 2 slot 3 never reported, and way 3 reporting slot 0
  for a repair of slot 2): every way and slot now gets a mirror-only error found by the scrub
  and a primary error with distinct keys in all four slots, and every key of the bucket is
  looked up after the write-back.
- 113 (a write to one slot also writing another slot's mirror): a bad primary is now followed
  by a write to another slot of the same bucket before the lookup.
- 12, 27 and 106 (hazard buffer entries 4, 1 and 9 wrong, never loaded or always loaded): the
  repair run places the matching write at each of the 12 buffer positions, in every way, and
  requires exactly 4 written and 4 dropped write-backs in each trial.
- 5 (the age of repair queue entry 5 miscounted): the repair run fills the queue 6 to 8 deep
  with 13 minus that many learn writes, where every request must be written back.

The second draw's survivors change nothing at the ports. 17 drops the reset of request
station 3's field registers, which are read only with ``req_valid``, still reset. 28 and 31
hold the issue stage's context and tag clock gate open, and the context is masked by the
lookup's valid bit at the merge. The checker's proof did not finish on them, so they stand as
survivors. The saturation of the repair queue's age cannot be seen at the ports either: an
RTL copy without it passed all twelve runs, because the head of the queue always goes stale
first and is dropped before the next write, which the protocol model also found.

All twelve runs pass in Verilator and in the four-state simulator, in 8.6 s of simulation
together. Coverage rose to 100% of lines and 99.6% of branches.
