r11: whole sign-off of both partitions
======================================

``signoff run signoff/emt_way.toml --record`` and ``signoff run signoff/emt_repair.toml
--record`` on the routed partitions of r09, after the partitions' bench was given all twelve
runs (it first had the workload alone, and the way's own mutant draw then caught 25 of 30).

``emt_way``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS emt_way: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``emt_repair``::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": lrn_cmd[148], ...
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL emt_repair (not signed off): ...; failed: mutants, structure

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_repair``
   * - setup / hold slack
     - +9.5 / +2.7 ps
     - +84.0 / +4.4 ps
   * - clock latency, skew, port skew
     - 273.7, 38.6, 15.4 ps
     - 159.2, 11.5, 6.5 ps
   * - power (workload, TT)
     - 28.6 mW, of which SRAMs 23.9 mW
     - 1.47 mW
   * - static IR drop
     - 0.66% (4.6 mV), limit 1.0%
     - 0.15% (1.0 mV), limit 1.0%
   * - utilization
     - 53.4%
     - 66.1%

Every SRAM draws 2.99 to 3.00 mW in the workload, mirrors included, because the Liberty view's
internal power does not follow the enable. Every SRAM is therefore above the 2 mW that the IR
runs must assume, and ``macro_mw`` adds nothing.

The way's surviving mutants change nothing at the top's ports: the clear sweep's address order
(every address is still swept), the reset of one pipeline flag that is cleared before use, and
``rsp_valid`` held high, which the top does not read because the result's valid travels in the
top's context delay line.

The repair partition's unread inputs are the reserved command bits, which the specification
says are ignored; they are now listed with that reason, and the structure check passes. Its
mutant survivors are answered with better tests; until then it stands in ``signoff/pending``.

After the repair cases were made exact (commit 406c17f), the repair partition's whole run:

::

    PASS  structure    7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS emt_repair: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its draw caught 27 of 30. The survivors cannot be seen at the ports: a stuck bit of the stored
version (no port shows or compares it, and parity is formed from the version written), the
stale compare of queue entry 7 (a request leaves the tail after at most one learn write, so its
age there stays far below 12), and entry 3's age taken from the newest arrival (understated by
a write or two, only at the 12-write edge, where the specification fixes no exact split).
