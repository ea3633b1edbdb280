==========
fix_timing
==========

Two faults of symbol timing in release 1.3 (commit 674823d) are mended
here: noise tracks that move the windows during the search, and evidence
taken from windows whose tracked carrier has hopped away. The move point
(50 samples) is left as it was, so a panel 50 ppm slow can still lose a
beacon before the move (see the last section).

Noise tracks in the search
==========================

While the chip searched, a track was dropped only after three lists
without its carrier or a neighbour. A noise bin that headed one list as a
clear peak became the track and, helped by other noise bins near it, lived
to its first decision, whose sums are noise too. The decision could request
a move, which the unlocked chip makes at once when no payload is pending.
With the chips on the window edges that move puts them in the middle of
the windows, and the next beacon is lost.

An unlocked chip now drops its track at the first list that does not count
it as listed. A carrier that carries chips is listed, itself or a
neighbour, in every window of its beacon, so this costs a real track
nothing. A locked chip keeps the limit of three.

The case noise_track (payload_unlisted run) plays 232 windows of noise of
6 codes rms, then an aligned panel of 700 codes on carriers 27 (tip) and
50 (ring), FRAME_LEN 20, HOP_PERIOD 2, sync 10, payload 4. The model with
release 1.3's rules moves windows 170 and 246. The mended model moves none
and locks at the panel's third beacon, window 285. TIMING is read every
eight windows.

Evidence from a hopped carrier
==============================

A locked chip without a prediction holds its track through the hop, and
the window at frame position 0 holds the tracked carrier in its first half
alone. Its ``P_in`` is near 0 and its ``P_x`` is large, and the noise
windows after it add to the batch too. Together they can request a move of
an aligned panel. A window now gives evidence only when its own list and
the list before it count the track as listed, and a locked chip takes none
from position 0.

A second panel, or the search, has the same window at a hop that the frame
timer does not know. Its leakage lists a neighbour of the departed carrier,
so it passes the listing rule. We found it in stray_hits (5 and 6 lanes,
a request at window 52 with ``sum_in`` 1,733,435 and ``sum_x`` 916,716)
and two_panels (a locked chip tracking the other panel, window 58,
``P_in`` -5,432). A request therefore waits for the next list and stands
only if that list still counts the track as listed. The track's next list
after such a window misses it, so the request is withdrawn.

The case aligned_hop (frame_bound run) is the panel of the fault report:
chips on the window edges, the carrier on and unmodulated outside the
beacon, a hop in the middle of position 0, sync 1110001011 with threshold
10, no payload, FRAME_LEN 14, HOP_PERIOD 2, carriers 36 and 61 on tip, 800
codes in 6 codes of noise, 96 windows. The chip locks at window 41. The
model with release 1.3's rules moves window 70, the mended model none.

Bench results
=============

Release 1.3's RTL is the bench binary built at 674823d, given the new
cases (``+test=drift +case=NAME +seed=1 +period_ns=7.5``).

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3 RTL
     - Mended RTL
   * - aligned_hop
     - BENCH FAIL, 12 errors
     - BENCH PASS
   * - noise_track
     - BENCH FAIL, 22 errors
     - BENCH PASS

Lines from release 1.3's logs::

   aligned_hop: script line 80 (period 15657): read of 0x000d gave 0x00030000, expected 0x00010000
   aligned_hop: script line 92 (period 18729): read of 0x000d gave 0x00010001, expected 0x00010000
   aligned_hop: script line 96 (period 21327): word 0 of the burst from 0x0424 gave 0x00000000, expected 0x87a2a880
   noise_track: script line 26 (period 41257): read of 0x000d gave 0x00010000, expected 0x00000000
   noise_track: script line 29 (period 47401): read of 0x000d gave 0x00010001, expected 0x00000000

Every case was generated again. Four needed a new stimulus, because the
rules change what the model does with the old one. phase_offset now also
requires equal reports at every lane count, tie_neighbour takes seed 15619
(with 15616 the mended rules move the windows at window 100, before the
tie), and in timing_rules the clear-peak segment draws its offset from 26
to 50 samples. The magnitudes segment of timing_rules was taken out: in 40
seeds over offsets 64 to 89 the signed decision of the first version gave
the same moves and reports as the magnitudes, because the windows that
made them differ are no longer taken as evidence. ``make symbol-phase``
reports every beacon at every offset with the mended model
(``FIGURE symbol_phase_offsets_missed 0``), and all twelve bench runs give
BENCH PASS on the mended RTL (the runs of ``make bench``, played four at a
time). ``make check-cases`` was not run as a whole; every case was written
into tests/cases by the committed generator after its last change.

What is left open
=================

The move point stays at 50 samples, while a chip more than about 40
samples from a window start no longer gives a clean symbol. With the clocks
50 ppm apart and the panel slower, the predicted carrier then misses the
list in its flip windows before the move. A sweep of the model over the
offset (two seeds, the decision's ``|sum_in| / |sum_x|`` at each offset,
with the evidence rules above) puts the first-half move point at 38 to 39
samples for ``2 * |sum_in| < 5 * |sum_x|``. The second-half move point then
spreads from 86 to 93 samples, so a move from 38 lands at 102 and one from
the second half lands at 22 to 29, each at least 9 samples clear of the
zone. That compare costs the same three steps as the present one, and
``make symbol-phase`` passed with it. It was not taken in, since it changes
the outcome of drift_fast, drift_slow, tie_neighbour, tie_middle,
steady_carrier and locked_move, whose stimuli sit at the present move
points and need new offsets. No case of the +50 ppm fault was added and
the random +50 and -50 ppm runs were not repeated.

The request that waits for the next list loses a request made in the last
window of a predicted frame, since the next frame masks the track. That
costs one batch.
