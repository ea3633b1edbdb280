==========
fix_timing
==========

Three faults of symbol timing in release 1.3 (commit 674823d) are mended
here: noise tracks that move the windows during the search, evidence
taken from windows whose tracked carrier has hopped away, and a move point
that lay outside the samples in which a chip gives a clean symbol.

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

Move point
==========

A chip that starts more than about 40 samples from a window start no longer
gives a clean symbol, but the 3/4 margin moved only at 50 samples. With the
panel's clock 50 ppm slow, the boundaries drift later, and between 40 and
50 samples the predicted carrier, unmasked alone, misses the list in the
windows that hold a chip flip. Its sync-end window can be one of them, and
the frame then has no hit. The next frame of that carrier has no
prediction, its flip windows list the neighbours, and a neighbour records
the word. The mask then follows that neighbour.

The move is now requested when ``2 * |sum_in| < 5 * |sum_x|``. In the
model's sweep (``model/symbol_phase.py``'s panel, offsets 30 to 55 and 70
to 99, seeds 1 to 3) the first decision moves from 38 samples on in every
seed, and in the second half up to 89, 91 or 93 samples, depending on the
chip data. The plan keeps the figures of the earlier sweep over the sums
at each offset (38 to 39, and 86 to 93), and this one agrees with them. A move from 38 lands at 102 and one from
86 to 93 at 22 to 29, so every move lands at least 9 samples outside the
zone in which a move is requested. Drift then keeps the boundaries within
-26 to +39 samples with the panel slower and -42 to +29 with it faster. In
the RTL the three steps that form the compare now add ``-2 * |sum_within|``,
``|sum_across|`` and ``4 * |sum_across|``, which fit in the 32 bits of
``sum_within``. The model's ``legacy_margin`` switch gives the old compare.

The case slow_flips (phase_offset run) is the panel of the fault report
with a shorter start: the panel's clock 50 ppm slow, chip boundaries 45
samples into the windows, sync 0x3E6 (L 10, threshold 10), payload 4,
FRAME_LEN 18, HOP_PERIOD 2, carriers 18 and 15 on tip, 900 codes in 6 codes
of noise, 190 windows, seed 1001. From 45 samples the flip-window misses
start right after the lock, where the report's start of 42 needs about 800
windows. With the 3/4 margin the model moves only at window 126 and loses
the beacons of windows 119 and 155. The mended model moves at window 19,
before the lock at window 47, and reports every beacon on its own carrier.

Eight random runs of the report's panel in each direction (900 windows,
random start and seed, beacons after window 40) gave the same losses at
LANES 4 and 6:

.. list-table::
   :header-rows: 1

   * - Panel clock
     - 5/2 margin, beacons lost
     - 3/4 margin, beacons lost
   * - 50 ppm slow
     - 0 of 376 (0 runs)
     - 12 of 376 (1 run, start 40.0)
   * - 50 ppm fast
     - 0 of 376 (0 runs)
     - 0 of 376 (0 runs)

Release 1.3's RTL (674823d, built with this branch's bench) fails
slow_flips with BENCH FAIL, and the mended RTL passes. The bench stops at
its twentieth error::

   script line 28 (period 5545): read of 0x000d gave 0x00010000, expected 0x00010001
   script line 31 (period 9167): word 0 of the burst from 0x040c gave 0x82028e84, expected 0x81e28e84
   script line 56 (period 13801): word 0 of the burst from 0x0418 gave 0x82229784, expected 0x82429784

Release 1.3 makes no move where the model moves at window 19, and its
reports differ from the model's (carrier 16 read where 15 is expected, 17
where 18 is).

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3 RTL
     - Mended RTL
   * - slow_flips
     - BENCH FAIL, 20 errors
     - BENCH PASS

New stimuli
-----------

Six cases sat at the old move points. drift_fast now starts at 94 samples
and drift_slow at 36, steady_carrier at 90, and the tone of locked_move
stops after 64 windows, since with the new margin its later batches asked
for more moves. No start offset gave tie_neighbour or tie_middle their
lists: a single panel lists its neighbours ahead of its carrier only with
the boundaries near the middle of the windows, where the first decision
now moves. Both cases now send the same chips on the carrier and both
neighbours, each tone with its own phase. In tie_middle (780, 670 and 500
codes on carriers 4, 5 and 6) the first sync-end window lists 4, 5, 6 at
score 12, the word records carrier 5, and release 1.3's tie rule records
4. In tie_neighbour (700, 420 and 640 codes on 17, 18, 19, aligned) the
neighbours lead the list of the first frame without a prediction and the
word records 18.

In timing_rules the payload-first segment draws its offset from 86 to 95
samples, the new second-half move point. The clear-peak segment was taken
out. In 160 seeds over offsets 0 to 127, ``legacy_take`` gave the same
moves and reports as the mended model, so the rule that a new track needs a
clear peak has no case now.

After every case was generated again, all twelve bench runs gave BENCH
PASS on the mended RTL (played two or three at a time), and ``make symbol-phase``
reported every beacon at every offset (``FIGURE
symbol_phase_offsets_missed 0``). The eight cases changed here were
generated once more and matched the committed files, but ``make
check-cases`` was not run as a whole. The plan's
figure of about 25 samples for the point at which a neighbour track
requests a move was not measured again with the new margin.

What is left open
=================

The request that waits for the next list loses a request made in the last
window of a predicted frame, since the next frame masks the track. That
costs one batch.
