r04: bench and first mutant draw
================================

``signoff run signoff/emt_top.toml --only lock,design,bench`` and then
``--only coverage,mutants``.

The bench first failed every run but the fill in Verilator, while the four-state simulator
passed them all. A monitor on the APB slave showed that its address decode kept the value it
had at time zero although the address port changed: the sequences write the ports through a
virtual interface, and Verilator does not evaluate the design's combinational logic again
after such a write. The testbench module now copies the inputs at each falling edge of
``clk``, and every run passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 of 11 runs pass, 34 s with the build
   * - figures
     - ``lookups_per_8_cycles`` 7, ``latency_cycles`` 13, ``fill_entries`` 3,461
   * - coverage
     - pass (lines and branches at or above 90%)
   * - mutants, all
     - 25 of 30 caught, 2 proved equivalent, 1 set aside (26 needed)
   * - mutants, control
     - pass

The survivors show what the bench does not yet reach: a mirror-only error in way 2 slot 3, a
deep repair queue that ages, hazard buffer entries 1, 4 and 9, a write-back of way 3 slot 2,
and a write to one slot that also writes another slot's mirror. Each is answered with a
better test, and the mutant check runs again.
