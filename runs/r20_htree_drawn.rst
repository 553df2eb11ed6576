r20: the H-tree drawn by its script
===================================

The H-tree's nets were drawn by ``flow/htree_top.tcl`` with ``flow/htree_wires.tcl`` and the
top was taken from its tree stage to its final database again and again on one set of
partitions, at ``FLOW_THREADS=8``, between commits 6a11826 and ff74aaa. Each attempt below is
one build of the top from its tree stage, and the figures are the tap report's
(``make htree-report`` on the final database). The partitions came from the same flow, with
the spare cells of run r19, and were built again wherever a script that they share changed
(setup +43.1 ps for the way and +187.9 ps for the repair partition on the flow timer). The
top's chains were restitched along its tree as in the plan. All figures rest on the SRAM's typical view with a 10% derate, so they are
estimates.

Drawing
-------

The first drawing put a via stack straight up from each pin and ran the legs at the pins'
coordinates. The router kept the drawn wires, but its final check left 959 violations on
them: 725 against the keep-out strips, which stood within the spacing of the wires and were
wider than the wide-metal width, and 212 of the on-grid rule of M3 to M7, which wants every
wire on its layer's tracks.

- Stacks now climb along each layer's tracks, and every leg and turn lies on M6 and M7
  tracks. The strips stand one spacing clear of the wire and narrower than the wide-metal
  width. 36 violations were left.
- Turns got pads for the minimum area, duplicate cuts were merged, and the power grid's wide
  metal got its wider spacing. Each buffer of the tree got a placement halo of two sites,
  because a flip-flop's M2 beside a stack's pad broke the end-of-line rule (run r21 found
  that the halo's empty sites left one buffer's n-well without a tap, and well tap cells now
  fill it). The nets that end
  on a partition's clock pin are joined by the router, because the pin lies under the
  partition's blockage, which the router's check counts as a short against any held wire.
  No violation was left, in every build since.
- The first balancing read the tap arrivals from the timer straight after extraction, which
  it does not take while most nets have no wires: the arrivals were placement estimates
  (about 200 ps against 180 ps read back from the parasitics file). The folds are now timed
  on the file as read back.

Attempts at the spread as built
-------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Spread balanced
     - Spread as built
     - Moved
   * - 1
     - drawn on tracks, one free track beside each M6 and M7 wire
     - 0.4 ps
     - 9.8 ps
     - +9.4 ps
   * - 2
     - two free tracks beside each wire
     - 0.3 ps
     - 4.3 ps
     - +3.9 ps
   * - 3
     - taps balanced with the surroundings of attempt 2
     - 0.4 ps
     - 4.2 ps
     - +3.8 ps
   * - 4
     - taps balanced with the surroundings of attempt 3
     - 0.9 ps
     - 3.0 ps
     - +2.1 ps
   * - 5
     - taps balanced with the surroundings of attempt 4
     - 1.4 ps
     - 3.8 ps
     - +2.4 ps

The extracted capacitance of the tree's nets in attempt 1, drawn against as built, shows the
cause. The far branches' long M6 wires over the partitions gained 0.5% (way 3) and 34% (way
0), and the branches over the top's logic 7 to 26%. A bus of the top's own routing ran on the
track next to way 0's branch over W1. With two tracks kept free the gains fell, and the
spread as built to 4.3 ps.

What the remaining wires add to each tap (its surroundings) moves with the shape of the tree,
so a balance that takes one layout's surroundings changes the tree and with it the
surroundings. Over three rounds the error of a single tap stayed within 1.7 ps but for one
far branch, whose fold moved between layouts (way 0 gained 6.0, then 2.8 ps). The spread as
built was 3.0 to 4.2 ps, under the 10 ps aimed at, and it did not come within 2 ps of the
balanced spread in any attempt. The best attempt, the fourth, stands: the settings hold the
surroundings of attempt 3 (``flow/settings/htree_surroundings.tcl``, run ``r20-3``).

Timing of the top
-----------------

The drawn tree moved the taps and the top's repairs met a new worst path, from the repair
partition's event outputs to the event counters of ``u_config``, a ripple of 18 OR gates.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS, flow timer
     - Fix that followed
   * - attempt 1, repair line of six buffers
     - -55.0 ps
     - the repair partition's delay line stops at the length nearest the delay wanted:
       five buffers, 94 ps for 101 ps, where six gave 112 ps and put its flip-flops 14 ps
       behind the ways' in flat timing
   * - five buffers
     - -38.5 ps
     - the top's setup repair may spend area and run at high effort (tools notes); it had
       stopped with more than three times the top's cell area free
   * - both
     - +10.8 ps
     -
   * - attempt 4
     - +19.3 ps
     -

In attempt 1 the top's flip-flops ended 1.6 ps behind the ways' mean in flat timing (457.5
against 455.9 ps at SS), with the line after the top's root still aimed 20 ps behind the
ways' mean on the tree stage's timing, so that offset stands.

Not checked here
----------------

No sign-off command ran on these builds. Run r21 is the whole sign-off of the final state.
The fault case of the tap report, a 600 um detour on way 1's branch, failed it at 26.9 ps
(``make htree-report-fault``). With a 150 um or 300 um detour the spread stayed under the
limit (11.3 and 17.4 ps), so the case takes 600 um.
