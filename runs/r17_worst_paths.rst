r17: worst paths of the final databases (run r16)
=================================================

The sign-off records give one setup and one hold figure per level. This record lists, for
the final databases of run r16, the five worst setup paths at SS and the five worst hold
paths at FF of the way, the repair partition, the top and flat timing, in both modes, with
the stages that take their time. All timing here comes from runs that use the SRAM's
typical-only view with a 10% derate, so every figure is an estimate.

What was run
------------

Run r16 is ``make signoff`` in the working tree at commit 0872f8d. It found every level's
final database current, rebuilt the top's abstract and timing views, ran the sign-off
command whole on the way, the repair partition and the top, and then the project's own
checks (flat timing, clock insertion, the H-tree report, the targets, the scan shift
simulation, the four-state simulation and the hand-off views). It exited 0.

.. code-block:: text

   SIGNOFF PASS emt_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_repair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup func SS: WNS 21.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift FF: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints

``make worst-paths WORST_RUN=r16`` ran on the same databases, at four threads. It runs
``scripts/worst_paths.tcl`` in the layout tool, one mode and corner a session, on each
level's ``6_final.odb`` with the parasitics that the flow extracted from it
(``6_final.spef``) and the mode's constraints, and on the flat design as flat timing opens
it. The checksums that the report wrote are those of the databases after the sign-off run
ended:

.. code-block:: text

   r16 a67fad8e271af0967947e870ead8ae8a6c379dc91070f82784e280c19711274e  build/emt_way/6_final.odb
   r16 749fe17393e04de679c5568e86311dd77577c9344fcf5958c291d036ccb3737f  build/emt_way/6_final.spef
   r16 81b341561df46404fa738a186ab736a5c7e7a90ff6b17950eff2a3ffb03f26a2  build/emt_repair/6_final.odb
   r16 ee1f70a4541157d1719bbf7bd308d780accb341b93ac79d316843114f9e08dcb  build/emt_repair/6_final.spef
   r16 3916ba5414b85dee60312c9bfdaa020cf9b71e2b4154df80a3d850c213752511  build/emt_top/6_final.odb
   r16 fc80591060d1f0368453cf17f14ac25f136ce0bd82287d40ede13e0b09bbeee2  build/emt_top/6_final.spef

A later run whose databases carry these checksums has the paths below.

Summary
-------

"This report" is the flow's own extraction and timer. The sign-off command extracts each
layout afresh, and its figure is the sign-off figure. Where the two differ, both are given.
Flat timing has no sign-off figure. ``make flat-timing`` uses the same timer on the same
inputs as this report and printed the same paths with the same slack.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - setup SS, this report
     - setup SS, sign-off
     - hold FF, this report
     - hold FF, sign-off
   * - ``emt_way`` func
     - +2.0
     - +25.1
     - +13.4
     - +12.9
   * - ``emt_way`` shift
     - +6339.0
     - +6362.1
     - +13.4
     - +12.9
   * - ``emt_repair`` func
     - +175.2
     - +179.9
     - +9.8
     - +9.4
   * - ``emt_repair`` shift
     - +6500.8
     - +6501.4
     - +9.8
     - +9.4
   * - ``emt_top`` func
     - +20.5
     - +28.7
     - +12.5
     - +12.4
   * - ``emt_top`` shift
     - +394.0
     - +396.6
     - +12.5
     - +12.4
   * - flat func
     - +21.2
     - n/a
     - +5.9
     - n/a
   * - flat shift
     - +394.0
     - n/a
     - +5.9
     - n/a

All slacks are in ps. Hold at FF agrees within 0.6 ps in every level. Setup at SS differs
more, and this report is always the lower. The largest difference is the way's
``scan_out[0]`` path, +2.0 ps here and +30.2 ps in the sign-off command. The repair
partition's register paths differ by about 14 ps and the top's counter paths by 6 to 10 ps.

Against the record of r15, the previous whole run, the functional figures moved as follows
(sign-off command for the levels, flat timing for the flat design):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - ``emt_way`` setup SS, hold FF
     - +9.5, +2.7
     - +25.1, +12.9
   * - ``emt_repair`` setup SS, hold FF
     - +100.6, +1.8
     - +179.9, +9.4
   * - ``emt_top`` setup SS, hold FF
     - +18.9, +9.4
     - +28.7, +12.4
   * - flat setup SS, hold FF
     - +10.5, +3.9
     - +21.2, +5.9

How to read the tables
----------------------

Slack, times and delays are in ps. "sign-off" is the sign-off command's slack at the same
endpoint in the same mode and corner, and (a) marks a row where its worst path to that
endpoint starts at another register or port, so that the row's own path has at least that
slack. Clock to Q is the launching cell's clock to output. For a port it is the arrival
after the reference register's clock, which is the port budget plus the input driver. Cells
are the sum of the cell delays after it, with the number of stages and, in brackets, how
many of them are hold buffer cells. Wires are the sum of the wire delays and the longest
single one. The last column is the capture clock minus the launch clock, as timed with OCV
(late capture and early launch for hold, the other way round for setup), and in brackets the
common path pessimism that the timer removes. Register names are given without the suffix
that synthesis appends (``$_SDFF_PP0_`` and the like).

No path in these tables starts, ends or passes at an SRAM, so none of them rests on the
SRAM's typical view. The paths that do are listed under "Paths at the SRAMs".

Way partition
-------------

Setup at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +2.0
     - +6339.0
     - +30.2
     - ``u_pipeline.u_key_c5.q[78]/QN`` to ``scan_out[0]``
     - 68.9
     - 87.6, 4 (0)
     - 25.1, 9.8
     - -62.1 (10.8)
   * - 2
     - +19.1
     - +6356.1
     - +25.1
     - ``scan_in[0]`` to ``u_request.u_write_word.q[106]/SI``
     - input, 680.8
     - 157.0, 3 (3)
     - 2.7, 2.6
     - -36.1 (0.0)
   * - 3
     - +21.8
     - +6358.8
     - +25.1
     - ``scan_in[5]`` to ``u_request.u_write_word.q[105]/SI``
     - input, 686.6
     - 156.8, 4 (4)
     - 1.9, 1.6
     - -36.2 (0.0)
   * - 4
     - +24.0
     - +6361.0
     - +25.9
     - ``scan_in[2]`` to ``u_request.u_write_word.q[124]/SI``
     - input, 680.8
     - 159.0, 3 (3)
     - 2.7, 2.6
     - -36.2 (0.0)
   * - 5
     - +25.3
     - +6362.3
     - +26.9
     - ``scan_in[4]`` to ``u_request.u_write_word.q[122]/SI``
     - input, 680.8
     - 156.1, 3 (3)
     - 2.4, 2.3
     - -37.9 (0.0)

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +13.4
     - +13.4
     - +12.9
     - ``u_slot3.u_primary_index_c6.q[14]/QN`` to ``u_slot3.u_primary_index_c8.q[7]/SI``
     - 32.2
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +23.4 (19.5)
   * - 2
     - +14.5
     - +14.5
     - +14.2
     - ``u_slot0.u_scrub_word.q[125]/QN`` to ``u_slot0.u_scrub_word.q[51]/SI``
     - 30.8
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +23.9 (22.9)
   * - 3
     - +14.6
     - +14.6
     - +14.5
     - ``u_merge.rsp_repair_word[33]/QN`` to ``u_merge.rsp_repair_word[38]/SI``
     - 30.7
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +23.3 (22.5)
   * - 4
     - +14.7
     - +14.7
     - +14.6
     - ``u_slot1.u_primary_word.q[112]/QN`` to ``u_slot1.u_primary_word.q[122]/SI``
     - 30.6
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +24.1 (23.2)
   * - 5
     - +14.7
     - +14.7
     - +14.3
     - ``u_merge.rsp_repair_word[38]/QN`` to ``u_merge.rsp_repair_word[34]/SI``
     - 30.9
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +23.4 (22.5)

The report's worst way path (``build/worst/emt_way/func_SS.log``):

.. code-block:: text

   PATH 1 setup slack 2.0 ps
     start        u_pipeline.u_key_c5.q[78]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     end          scan_out[0] (output port, external delay 680.0 ps)
     launch       313.0 ps at u_pipeline.u_key_c5.q[78]$_SDFF_PP0_/CLK
     capture      250.9 ps at u_slot3.u_primary_word.q[4]$_SDFF_PP0_/CLK, capture minus launch -62.1 ps, pessimism removed 10.8 ps
     clock to Q   68.9 ps (SDFHx1_ASAP7_75t_L)
     cells        87.6 ps in 4 stages (0 hold buffers, 4 other buffers or inverters)
     wires        25.1 ps in 5 wires, longest 9.8 ps from rebuffer981/Y to rebuffer980/A (53.6 um apart)
     data path    181.7 ps from the launch clock, arrival 494.6 ps
     SRAM view    none

The way's setup is set by its scan ports in the functional mode, whose external delay is 680
ps of the 943 ps period. On the scan inputs, three or four hold buffer cells take 156 to 159
ps (on three of the paths the port's input buffer is one of them) and the wires under 3 ps.
The ``scan_out[0]`` path starts at the key pipeline register that ends chain 0. It is
clocked 62 ps later than the reference register, and its four buffers and inverters take
87.6 ps and its wires 25.1 ps (the longest 9.8 ps over 54 um). No SRAM, channel or deep
logic is among the way's worst paths.

If margin were ever needed, the four setup-critical scan inputs have it in hold, with +29.9
to +31.3 ps at FF in the sign-off command. One hold buffer cell fewer, or a smaller one, on
each (an HB1xp67 takes about 26 ps at SS and 13 ps at FF) would give setup at SS and keep
hold above the flow's 8 ps margin. Ending chain 0 on a register nearer ``scan_out[0]`` and
earlier in the tree would help that path. In flat timing every path through the ways' scan
ports has +83.4 ps of setup or more, so only the budget makes them tight.

The hold paths are scan shift links, one register's output straight into the next one's scan
input with no cell between. Their slack is the register's clock to output (30.6 to 32.2 ps)
less the 8 ps uncertainty, the library hold time (about 7 ps) and what remains of the clock
difference after the common path (0.8 to 3.9 ps). The worst link crosses from the clock gate
of ``u_primary_index_c6`` to that of ``u_primary_index_c8`` and keeps the most of it. The
shift mode has the same paths and slack. A hold buffer on any of them costs setup that they
have in plenty (810 to 824 ps at SS).

Repair partition
----------------

Setup at SS, functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +175.2
     - +189.4
     - ``u_repair_queue.gen_entry[0].entry[1]/QN`` to ``u_repair_queue.ages[14]/D``
     - 74.4
     - 622.1, 22 (0)
     - 4.1, 0.8
     - -28.3 (12.0)
   * - 2
     - +175.3
     - +189.6
     - ``u_repair_queue.gen_entry[0].entry[1]/QN`` to ``u_repair_queue.ages[13]/D``
     - 74.4
     - 621.9, 22 (0)
     - 4.1, 0.8
     - -28.3 (12.0)
   * - 3
     - +176.3
     - +183.6 (a)
     - ``u_repair_queue.gen_entry[0].entry[5]/QN`` to ``u_repair_queue.ages[2]/D``
     - 73.7
     - 622.8, 19 (0)
     - 4.7, 1.0
     - -28.2 (12.0)
   * - 4
     - +176.6
     - +179.9 (a)
     - ``cfg_seed[51]`` to ``u_write_sequencer.gen_hash[3].u_hash.seed_share[0]/D``
     - input, 181.3
     - 503.5, 7 (1)
     - 1.0, 0.3
     - -36.8 (0.0)
   * - 5
     - +181.3
     - +189.8 (a)
     - ``u_repair_queue.gen_entry[0].entry[5]/QN`` to ``u_repair_queue.ages[4]/D``
     - 73.7
     - 625.3, 20 (0)
     - 3.8, 0.6
     - -28.4 (12.0)

Setup at SS, shift mode:

.. list-table::
   :header-rows: 1

   * - Path
     - shift
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +6500.8
     - +6501.4
     - ``scan_in[0]`` to ``u_repair_queue.gen_entry[7].entry[121]/SI``
     - input, 3301.2
     - 120.2, 2 (2)
     - 0.2, 0.1
     - -32.3 (0.0)
   * - 2
     - +6501.3
     - +6501.8
     - ``scan_in[1]`` to ``u_repair_queue.gen_entry[7].entry[113]/SI``
     - input, 3301.2
     - 119.9, 2 (2)
     - 0.1, 0.1
     - -32.3 (0.0)
   * - 3
     - +6502.8
     - +6503.0
     - ``scan_in[5]`` to ``arrive_word[114]/SI``
     - input, 3301.1
     - 121.6, 2 (2)
     - 0.2, 0.1
     - -35.0 (0.0)
   * - 4
     - +6519.8
     - +6520.6
     - ``scan_in[4]`` to ``u_repair_queue.gen_entry[7].entry[125]/SI``
     - input, 3301.2
     - 101.1, 2 (1)
     - 0.2, 0.1
     - -32.4 (0.0)
   * - 5
     - +6520.5
     - +6541.4
     - ``u_learn_queue.gen_entry[2].entry[139]/QN`` to ``scan_out[4]``
     - 82.6
     - 44.1, 1 (0)
     - 1.7, 1.3
     - -35.1 (12.0)

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +9.8
     - +9.8
     - +9.4
     - ``u_learn_queue.gen_entry[1].entry[40]/QN`` to ``u_learn_queue.gen_entry[1].entry[46]/SI``
     - 30.2
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +22.1 (15.4)
   * - 2
     - +10.0
     - +10.0
     - +9.4
     - ``u_write_sequencer.wr_key[96]/QN`` to ``u_write_sequencer.command_bucket[3]/SI``
     - 32.9
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +21.2 (13.0)
   * - 3
     - +10.3
     - +10.3
     - +10.2
     - ``u_repair_queue.gen_entry[3].entry[30]/QN`` to ``u_repair_queue.gen_entry[2].entry[30]/D``
     - 32.8
     - 5.1, 1 (0)
     - 0.2, 0.1
     - +18.8 (5.7)
   * - 4
     - +10.3
     - +10.3
     - +10.0
     - ``u_repair_queue.gen_entry[7].entry[103]/QN`` to ``u_repair_queue.gen_entry[6].entry[103]/D``
     - 31.7
     - 5.3, 1 (0)
     - 0.2, 0.1
     - +18.9 (5.7)
   * - 5
     - +10.3
     - +10.3
     - +10.3
     - ``u_repair_queue.gen_entry[5].entry[44]/QN`` to ``u_repair_queue.gen_entry[4].entry[44]/D``
     - 32.1
     - 5.2, 1 (0)
     - 0.2, 0.1
     - +18.5 (5.7)

The repair partition's setup is logic depth. The age update of the repair queue takes 19 to
22 stages (622 to 625 ps) from the first queue entries, and the seed inputs take 503.5 ps in
7 stages to the hashes' seed registers. At +175 ps nothing there needs margin. A shallower
age compare would give it if it ever did. In the shift mode the scan inputs set setup, with
two hold buffer cells after a 3,300 ps budget.

The hold paths are scan links in the learn queue and the write sequencer (+9.8 and +10.0
ps), and the shift of one repair queue entry into the next through one cell (+10.3 ps). The
capture clock is 18.5 to 22.1 ps later than the launch, and the timer returns 5.7 to 15.4 ps
of it as common path, so 6.7 to 13.1 ps remain against the 30 to 33 ps clock to output.
These paths have 776 to 818 ps of setup at SS.

Top
---

Setup at SS, functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +20.5
     - +28.7
     - ``u_repair/evt_repair_lost`` to ``u_config.gen_counter[5].u_counter.count[31]/D``
     - 478.6 (partition view)
     - 490.2, 17 (0)
     - 4.4, 0.9
     - +96.7 (4.8)
   * - 2
     - +37.6
     - +47.1
     - ``u_hit_merge.merge_primary_error/QN`` to ``u_config.gen_counter[0].u_counter.count[31]/D``
     - 69.5
     - 744.9, 30 (0)
     - 19.7, 14.1
     - -71.8 (43.1)
   * - 3
     - +38.5
     - +45.2
     - ``u_hit_merge.merge_mirror_error/QN`` to ``u_config.gen_counter[1].u_counter.count[31]/D``
     - 70.4
     - 749.6, 29 (0)
     - 14.5, 7.3
     - -70.6 (43.1)
   * - 4
     - +40.8
     - +47.2
     - ``u_hit_merge.merge_mirror_error/QN`` to ``u_config.gen_counter[1].u_counter.count[30]/D``
     - 70.4
     - 747.3, 29 (0)
     - 14.5, 7.3
     - -70.6 (43.1)
   * - 5
     - +42.2
     - +50.1
     - ``u_repair/evt_repair_lost`` to ``u_config.gen_counter[5].u_counter.count[30]/D``
     - 478.6 (partition view)
     - 475.3, 17 (0)
     - 4.4, 0.9
     - +96.7 (4.8)

Setup at SS, shift mode:

.. list-table::
   :header-rows: 1

   * - Path
     - shift
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +394.0
     - +396.6
     - ``u_apb_slave.core_select[3]/QN`` to ``u_config.core_rdata[10]/D``
     - 58.8
     - 428.3, 8 (0)
     - 37.1, 11.5
     - n/a
   * - 2
     - +395.2
     - +398.4
     - ``u_apb_slave.core_select[3]/QN`` to ``u_config.core_rdata[13]/D``
     - 58.8
     - 428.6, 8 (0)
     - 35.6, 9.6
     - n/a
   * - 3
     - +395.3
     - +396.6
     - ``u_apb_slave.core_select[3]/QN`` to ``u_config.core_rdata[15]/D``
     - 58.8
     - 429.9, 8 (0)
     - 34.6, 8.2
     - n/a
   * - 4
     - +396.1
     - +401.8
     - ``u_apb_slave.core_select[3]/QN`` to ``u_config.core_rdata[5]/D``
     - 58.8
     - 425.7, 8 (0)
     - 37.8, 8.7
     - n/a
   * - 5
     - +404.2
     - +406.8
     - ``u_apb_slave.core_select[3]/QN`` to ``u_config.core_rdata[11]/D``
     - 58.8
     - 419.2, 8 (0)
     - 36.1, 11.1
     - n/a

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - sign-off
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +12.5
     - +12.5
     - +12.5
     - ``u_req_station2.req_key[79]/QN`` to ``u_req_station2.req_key[74]/SI``
     - 28.7
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +41.8 (38.6)
   * - 2
     - +13.0
     - +13.0
     - +12.4
     - ``u_req_station1.req_index[12]/QN`` to ``u_req_station1.req_key[22]/SI``
     - 29.6
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +42.9 (39.0)
   * - 3
     - +13.0
     - +13.0
     - +12.7
     - ``u_req_station2.req_key[30]/QN`` to ``u_req_station2.req_index[6]/SI``
     - 29.3
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +42.0 (38.6)
   * - 4
     - +13.2
     - +13.2
     - +12.8
     - ``u_req_station3.req_key[12]/QN`` to ``u_req_station3.req_key[102]/SI``
     - 29.6
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +44.1 (40.8)
   * - 5
     - +13.2
     - +13.2
     - +12.8
     - ``u_rsp_station2.repair_word[108]/QN`` to ``u_rsp_station2.repair_bucket[6]/SI``
     - 29.3
     - 0.0, 0 (0)
     - 0.1, 0.1
     - +41.4 (38.4)

The top's worst setup path is the repair partition's lost-request event into the 32-bit
event counter. Through the partition's timing view the event leaves 478.6 ps after the
partition's clock pin, and the counter's increment takes 17 stages (490.2 ps). The error
counters of the hit merge follow with 29 to 30 stages (745 to 750 ps), launched 71 ps later
than the counters' clock. The longest wire among them is 14.1 ps over 93 um, and none of
them crosses a channel to a way. In the shift mode the worst paths are the APB to core
crossings, timed against their 943 ps maximum delay without clock latency.

Margin for the counters would come from a register on each event ahead of its counter, or
from a shallower increment. The hold paths are scan links in the request and response
stations, with 820 to 822 ps of setup at SS. The capture clock is 41 to 44 ps later, and all
but 3 ps of it is common path.

Flat timing
-----------

Setup at SS, functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +21.2
     - ``u_repair/u_repair_queue.evt_lost/QN`` to ``u_config.gen_counter[5].u_counter.count[31]/D``
     - 70.7
     - 726.9, 23 (4)
     - 5.1, 0.9
     - -73.0 (4.8)
   * - 2
     - +37.6
     - ``u_hit_merge.merge_primary_error/QN`` to ``u_config.gen_counter[0].u_counter.count[31]/D``
     - 69.5
     - 744.9, 30 (0)
     - 19.7, 14.1
     - -71.8 (43.1)
   * - 3
     - +38.5
     - ``u_hit_merge.merge_mirror_error/QN`` to ``u_config.gen_counter[1].u_counter.count[31]/D``
     - 70.4
     - 749.6, 29 (0)
     - 14.5, 7.3
     - -70.6 (43.1)
   * - 4
     - +40.8
     - ``u_hit_merge.merge_mirror_error/QN`` to ``u_config.gen_counter[1].u_counter.count[30]/D``
     - 70.4
     - 747.3, 29 (0)
     - 14.5, 7.3
     - -70.6 (43.1)
   * - 5
     - +43.0
     - ``u_repair/u_repair_queue.evt_lost/QN`` to ``u_config.gen_counter[5].u_counter.count[30]/D``
     - 70.7
     - 712.0, 23 (4)
     - 5.1, 0.9
     - -73.0 (4.8)

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - start to end
     - clock to Q
     - cells, stages (hold)
     - wires, longest
     - capture minus launch (pessimism)
   * - 1
     - +5.9
     - +5.9
     - ``u_result.res_ctx[6]/QN`` to ``res_ctx[6]``
     - 32.5
     - 22.4, 2 (0)
     - 0.8, 0.3
     - +44.2 (2.4)
   * - 2
     - +7.2
     - +7.2
     - ``u_result.res_ctx[8]/QN`` to ``res_ctx[8]``
     - 34.0
     - 22.7, 2 (0)
     - 0.8, 0.4
     - +44.6 (2.4)
   * - 3
     - +7.6
     - +7.6
     - ``u_result.res_ctx[9]/QN`` to ``res_ctx[9]``
     - 34.0
     - 23.2, 2 (0)
     - 0.7, 0.3
     - +44.6 (2.4)
   * - 4
     - +7.9
     - +7.9
     - ``u_result.res_ctx[2]/QN`` to ``res_ctx[2]``
     - 32.5
     - 24.4, 2 (0)
     - 0.7, 0.4
     - +44.0 (2.4)
   * - 5
     - +8.0
     - +8.0
     - ``u_result.res_ctx[4]/QN`` to ``res_ctx[4]``
     - 35.7
     - 21.8, 2 (0)
     - 0.7, 0.3
     - +44.6 (2.4)

In the shift mode flat timing has the same five setup paths as the top, with the same slack
(+394.0 to +404.2 ps).

Flat timing sees the counter path from its real register,
``u_repair/u_repair_queue.evt_lost``, clocked 73 ps after the counter. Of its 726.9 ps of
cells, four hold buffer cells in the repair partition take 202.7 ps (``hold1947``,
``hold1295``, ``hold2115`` and ``hold1296``) and the counter's increment the rest. Those
hold buffers serve the partition's output budget. In flat timing the repair partition's
outputs keep +76.9 ps of hold at FF or more, so fewer of them on the event outputs could
give margin there, as far as each event output's own hold allows (not measured here).

The flat hold paths are the top's ``res_ctx`` outputs, whose minimum output delay is 0 ps
from the reference register nearest the mean clock arrival of all flip-flops. Here that is a
register of ``u_way1``, timed 44 ps after the result registers (2.4 ps of it returned). In
the top's own sign-off the same ports count from a top register and have +46.4 ps. The
result outputs have 305 to 311 ps of setup at SS in flat timing, so a hold buffer on each
would fit.

Paths at the SRAMs
------------------

The report names the worst path launched by an SRAM and the worst one captured at an SRAM in
each session. They are the same in the way and in the flat design (there in ``u_way0`` or
``u_way1``), and all of them rest on the SRAM's typical view.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - This report
     - Sign-off
   * - setup SS, from an SRAM
     - ``u_sram_m0.u_macro/rd_out[120]`` to ``u_slot0.u_mirror_word.q[120]/D``
     - +575.4
     - not listed (a)
   * - setup SS, into an SRAM
     - ``u_request.u_write_word.q[77]/QN`` to ``u_sram_p0.u_macro/wd_in[125]``
     - +128.3
     - +140.1
   * - hold FF, from an SRAM
     - ``u_sram_p2.u_macro/rd_out[86]`` to ``u_slot2.u_primary_word.q[86]/D``
     - +143.9
     - +145.9
   * - hold FF, into an SRAM
     - ``u_request.primary_enable[2]/QN`` to ``u_sram_p2.u_macro/ce_in``
     - +19.6
     - +18.0

(a) The sign-off command's worst setup path to that register starts at the way's reset
register (+306.9 ps).

The smallest margin that rests on the typical view is the hold at FF into ``ce_in`` of
``u_sram_p2``, +18.0 ps in the sign-off command and +19.6 ps here. It depends on the view's
input hold and on the SRAM clocks' early tap. In the shift mode the same four paths have the
same hold and several microseconds of setup. The repair partition has no SRAM, and no path
in the top's tables passes through a way.

Worst sign-off paths and a hold buffer change
---------------------------------------------

The sign-off command's worst setup at SS and worst hold at FF of each level come from these
paths (the same in both modes for hold):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, func
     - Hold FF
   * - ``emt_way``
     - +25.1, ``scan_in[5]`` to ``u_request.u_write_word.q[105]/SI`` (``scan_in[0]`` to
       ``q[106]`` also +25.1)
     - +12.9, ``u_slot3.u_primary_index_c6.q[14]/QN`` to ``u_slot3.u_primary_index_c8.q[7]/SI``
   * - ``emt_repair``
     - +179.9, ``cfg_seed[57]`` to ``u_write_sequencer.gen_hash[3].u_hash.seed_share[0]/D``
     - +9.4, ``u_write_sequencer.wr_key[96]/QN`` to ``u_write_sequencer.command_bucket[3]/SI``
       and ``u_learn_queue.gen_entry[1].entry[40]/QN`` to ``entry[46]/SI``
   * - ``emt_top``
     - +28.7, ``u_repair/evt_repair_lost`` to ``u_config.gen_counter[5].u_counter.count[31]/D``
     - +12.4, ``u_req_station1.req_index[12]/QN`` to ``u_req_station1.req_key[22]/SI``

We judged a change of ten hold buffers in either partition by the setup on the hold-critical
paths, the hold buffer cells' delay at SS, the hold buffer area and the room near the paths.
The delays are those of each kit hold cell as placed in the level, from A to Y at SS before
the 5% derate, over every instance of the cell (the flow also uses these cells as slew and
port buffers).

.. list-table::
   :header-rows: 1

   * - Cell (area)
     - ``emt_way``, median (range)
     - ``emt_repair``, median (range)
   * - HB1xp67 (0.058 um2)
     - 26.0 (19.1 to 81.0)
     - 26.4 (19.4 to 66.3)
   * - HB2xp67 (0.073 um2)
     - 44.3 (27.7 to 76.8)
     - 40.0 (29.7 to 82.0)
   * - HB3xp67 (0.087 um2)
     - 54.4 (40.2 to 101.5)
     - 50.9 (38.3 to 94.8)
   * - HB4xp67 (0.102 um2)
     - 73.2 (52.3 to 113.3)
     - 70.3 (50.9 to 114.1)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_repair``
   * - hold at FF, five worst (sign-off)
     - +12.9 to +14.3
     - +9.4 to +9.6
   * - setup at SS on those paths (sign-off)
     - +810.8 to +824.2
     - +812.7 and +819.5, at least +274.3 on the other three (a)
   * - setup at SS on this report's five hold paths
     - +810.4 to +823.7
     - +776.0 to +818.2
   * - utilization of the final database
     - 53.4% of 24,810 um2
     - 65.7% of 3,045 um2
   * - fillers and decaps in all
     - 10,566.7 um2
     - 1,044.5 um2
   * - fillers and decaps within 5 um of the five hold endpoints
     - 44.2 to 70.4 um2
     - 34.7 to 42.7 um2
   * - hold buffers (targets check, final database)
     - 5.12% of cell area
     - 5.52% of cell area
   * - after ten more HB4xp67 (1.02 um2)
     - 5.17%
     - 5.57%
   * - spare cells, unloaded buffers
     - 0, 2
     - 0, 0

(a) The sign-off command's worst setup path to those endpoints starts elsewhere.

The report's own lines on room and spares, from the fast sessions:

.. code-block:: text

   ROOM emt_way: utilization 53.4% of 24810 um2, fillers and decaps 47715 on 10566.7 um2, spare cells 0, unloaded buffers 2
   ROOM emt_repair: utilization 65.7% of 3045 um2, fillers and decaps 11030 on 1044.5 um2, spare cells 0, unloaded buffers 0
   ROOM emt_top: utilization 89.5% of 118501 um2, fillers and decaps 38053 on 7775.6 um2, spare cells 0, unloaded buffers 0

In timing and area, ten hold buffers would keep each level passing. Even the slowest HB4xp67
(about 120 ps with the derate) leaves more than 150 ps of setup on every hold-critical path,
the hold buffers stay far under the 10% target, and the final utilization rises by less than
0.1 point with tens of um2 of filler sites near each endpoint. The targets check holds
utilization on the placed database, which such a change does not touch. The top's five hold
paths are its own station links, and none of its paths passes through a partition's internal
links.

No final database holds a spare cell. The report counts no instance named as a spare at any
level, the repair partition and the top have no buffer without a load, and the way has two.
The rows are filled with FILLER and DECAP cells, which cannot be wired into buffers. A
metal-only change is therefore not possible at any level. Ten hold buffers would be a
placement change into filler sites, which changes the base layers, and would be followed by
a new sign-off of that partition, of the top on its new views, and flat timing.

Nothing in these figures asks for such a change. Hold at FF is +9.4 to +12.9 ps in the
sign-off command at every level, and +5.9 ps in flat timing, where the worst paths are the
top's result outputs and not inside a partition. None of the hold-critical paths touches an
SRAM, so their margin does not rest on the typical view.

Not run or not checked
----------------------

- The TT corner and hold at SS. This report times setup at SS and hold at FF only. The
  sign-off command also timed both, and passed them (hold at SS +29.5 ps or more, TT
  +18.0 ps or more), but their paths are not taken up here.
- This report on the sign-off command's parasitics, at any level or in flat timing.
- The report's failure on a missing parasitics file (``make worst-paths-fault-missing``) was
  run on the r16 way afterwards and stopped the report as it should:
  ``FAIL worst paths emt_way func SS: cannot read build/worst/cases/missing.spef``.
- No change was made to any database, and no hold buffer was placed.
