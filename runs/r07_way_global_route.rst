r07: first global route of the way
==================================

``make groute-emt_way`` on the placed way, signals on M2 to M5 (design review finding R2).

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow (tracks)
   * - ``emt_way``
     - 107: M2 1, M3 17, M4 84, M5 5
   * - ``emt_repair``
     - 0
   * - ``emt_top``
     - 0 (M6 16.6% used, M7 4.2%)

84 of the way's 107 tracks are in the SRAM pin channels and the gcells at their pin edges,
most of them in channel 2, and the other 23 in the SRAM gcells beside them.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets across the south / north opening
     - North opening use, M3 / M5
   * - 0
     - 110 / 314
     - 66% / 69%
   * - 1
     - 127 / 380
     - 81% / 81%
   * - 2
     - 288 / 399
     - 88% / 94%
   * - 3
     - 202 / 314
     - 68% / 68%

Each north opening has about 370 vertical tracks, and the plan assumed about 150 nets. The
slot logic in each channel takes two 104-bit keys, one for the primary compare at cycle 5 and
one for the mirror compare at cycle 8, and sends out the 128-bit repair word, the index and
the flags. Only 0 to 20 nets a channel pass through.

Settings were tried and judged at global route: the way at the plan's 168 um width, a
routability-driven placement, 100 router rounds, the slot logic fenced into its channel (about
31,000 tracks over, WNS -743 ps) and cell density in the channels capped at 20% (0, 15 and 21
tracks over three placement seeds, WNS +18.5 to -66 ps). The spread between seeds was as large
as any setting's effect, so none was adopted.

The cause is in the RTL, not the flow: the mirror's key compare moves out of the channel into
the merge in the response band, where the key of cycle 8 already is. The slot's repair word is
the mirror word whenever the mirror is judged, so the slot needs only one key.

After the change (commit "Move the mirror key compare out of the SRAM pin channels"), the same
target on a clean build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - overflow, total
     - 107 tracks
     - 0
   * - overflow in the pin channels
     - 84 tracks
     - 0
   * - fullest north opening, M3 / M5
     - 88% / 94% (channel 2)
     - 77% / 83% (channel 1)
   * - nets across the north openings
     - 314, 380, 399, 314
     - 321, 378, 364, 362
   * - nets across the south openings
     - 110, 127, 288, 202
     - 114, 132, 184, 257
   * - way WNS after placement
     - +30.3 ps
     - +36.8 ps
   * - way cells after synthesis
     - 8,879
     - 8,776

The net counts at the openings hardly moved, because the placer now spreads the slot logic
differently, but the wide key and word buses that crossed the channels twice are gone and no
gcell overflows. The counts stay well above the plan's 150 nets an opening, so the margin is
thin: this is one placement, and the earlier trials showed the overflow moving by tens of
tracks between placement seeds. Detailed routing of the way has not been run yet.
