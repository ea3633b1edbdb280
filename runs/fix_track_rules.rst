===============
fix_track_rules
===============

Three faults of release 1.6's RTL (6ea26d4, the same RTL as its release
run's 4944035) are mended here in one set of RTL changes (3785138): a locked
track handed back and forth between the carrier and a neighbour, a move
request withdrawn in the same window of every frame, and steady tones that
begin in the lock's first ``HOP_PERIOD + 1`` frames and hold a hop off the
list for as long as the lock lasts. The reference model has each rule, and
its switches ``legacy_beside``, ``legacy_withdraw`` and ``legacy_missed``
bring back release 1.6's (``RELEASE_1_6`` in model/gen_cases.py). The model
runs below come from ``model/lock_rules_runs.py`` (e38e143, with the model
of 3785138), ``model/symbol_phase.py`` and ``model/drift_runs.py``. The
bench runs were played in Verilator at 7.5 ns, seed 1, at LANES 4, and the
new cases also at LANES 6 (a scratch copy of rtl/uplink_chip.v with
``LANES = 6``).

Locked track handed to a neighbour
==================================

Release 1.6 let a clear first entry on a neighbour of the track take the
track over, in the search as while locked, to hand a noise track in the
search to the beacon beside it. With the chip boundaries near the middle of
the windows, a window whose chip flip cancels the carrier lists its
neighbours, and the carrier and one neighbour each head runs of lists as
clear peaks. While locked each of them took the track from the other, every
handover cleared the batch, no batch completed and the windows never moved.
The hop words and reports then named the neighbour for as long as the lock
lasted.

A neighbour now takes the track over only in the search (``head_beside``
and ``frame_lock`` in rtl/symbol_timing.v). A locked take already needs a
clear head repeated in two lists, so a noise bin seldom becomes a locked
track, and the search keeps the handover that release 1.6 added for it.

The case ``neighbour_swap`` (phase_offset run) is a tip panel of 800 codes
on carriers 3 and 6, FRAME_LEN 20, HOP_PERIOD 2, the 13-chip sync 0x1C5F at
threshold 13 and one payload chip. The generator's panel with its chips 53
or 58 samples into the windows from the start moved the windows in the
search within 30 windows, so the case keeps the chips on the window edges
until the lock (window 54) and starts them 53 samples into the windows from
frame 4. With release 1.6's rules the windows never move and carrier 3's
beacons of windows 94, 134, 174 and 214 are heard on a neighbour alone; with
this release's the windows move at position 0 of frame 7 (window 140) and
every later beacon is reported on its own carrier. The case is built for
four lanes, since five and six lanes move a frame earlier.

Requests withdrawn at the last listed window
============================================

A request waited for the next list and stood only if that list counted the
track as listed, and the batch was cleared either way. The rule is there
for the window in which a carrier hops away: it holds the carrier in its
first half alone, so ``P_in`` is near 0 and ``P_x`` is large, and with the
chips on the window edges it can complete a batch that asks for a move. But
a batch that ends in the last window listing the track ends there in every
frame, since each locked hop, and each search track after its first miss,
starts a new batch. In the search the window that holds the sync's last
chip in its first half completed the batch of every frame, and while
locked a batch completed at the frame's last position, whose next list is
masked to the next hop. Every request was withdrawn and the windows never
moved.

A request whose next list misses the track now stands when the batch's
first five windows ask for the move on their own, by both compares. The
decision is formed in a register of its own (``decision``, 32 bits), so the
sums survive a five-window decision: when a window leaves five windows in
the batch, steps 10 to 16 run as for six, and ``five_ask`` keeps the
outcome. The window in which the carrier hops away therefore no longer
decides alone. Keeping the other five windows for a later batch was not
enough: the search drops a track at its first miss, and each locked hop
starts a new batch, so that batch never completes.

The case ``request_search`` (phase_offset run) is a tip panel of 800 codes
on carriers 7, 25, 38 and 42, FRAME_LEN 17, HOP_PERIOD 4, the 13-chip sync
0x1F39 at threshold 13, no payload, no carrier after the beacons, chips 64
samples into the windows. With release 1.6's rules the first request is
withdrawn, the windows move only at window 28 and the beacon of window 29
is lost. With this release's they move at window 17 and no beacon is lost.
The fault report's outcome, no move at all, did not come up with the
generator's panel. ``request_locked`` (payload_unlisted run) is a tip panel
of 800 codes on 60, 32 and 25, FRAME_LEN 15, HOP_PERIOD 3, the 12-chip sync
0xE83 at threshold 12, no payload, no carrier after the beacons, its chips
on the window edges until the lock (window 55) and 64 samples into the
windows from the panel's frame 7. With release 1.6's rules the windows
never move and the beacons of windows 146 to 206 are lost; with this
release's they move at position 0 of frame 9 (window 133) and every later
beacon is reported. Both are built for four lanes.

Random runs, 100 seeds each (``lock_rules_runs.py request_search`` and
``request_locked --seeds 1:101``), and the requests withdrawn in them
(counted from the model's events in a scratch script):

.. list-table::
   :header-rows: 1

   * - Kind, LANES 4
     - Runs with moves, release 1.6 / this release
     - Requests withdrawn
     - Runs losing beacons, beacons lost
   * - request_search
     - 96 / 97
     - 3 / 0
     - 79, 96 / 79, 96
   * - request_locked
     - 4 / 17
     - 31 in 8 runs / 0
     - 25, 67 / 24, 52

At LANES 6 request_search moves in 100 runs under both rule sets (80 runs
lose 99 beacons) and request_locked in 14 and 26 (25 and 24 runs lose 66
and 51). No request is withdrawn with this release's rules in these runs,
so the losses left have other causes. In request_search, 94 of the 96
beacons lost at LANES 4 come before the first move, in the search, under
both rule sets. In request_locked, 42 of the 52 beacons are lost in runs
without a move: there the track is taken late in each frame, because a
locked take needs the same clear head in two lists and the windows with a
chip flip list only the neighbours, and the windows after it hold fewer
than three of each kind, so no batch completes before the next hop starts
a new one. That weakness is listed (``locked_batch_within_a_frame``).

Steady tones from the lock's start
==================================

While locked a passing bin keeps its floor, except in a frame that carries
a carrier. The hop predictor wrote the carried word only for a frame that
had a prediction or carried a carrier, and the lock's first ``HOP_PERIOD +
1`` frames have neither, since no word is due yet. A steady tone that began
there passed in every window of those frames, and the tones and their
neighbours filled the list of eight. A beacon held off the list wrote 0, so
its hop's later frames had neither either, and the hop was lost for as long
as the lock lasted.

Two rules mend it. A locked frame without a hit now writes bit 30 of its
hop word (the missed word, 0x40000000) when it had no prediction or
carried carrier, and a later frame of its hop that reads a locked word
without a hit, carried or not, lets passing bins follow their floors, the
carried carrier and its neighbours apart (``data_follows``,
``follow_active`` and ``window_follows`` in rtl/hop_predictor.v and
rtl/pruner.v). In the lock's first frames a word with a hit, from the
search or from the lock's own frame, carries its carrier: it goes first in
the list, without a mask, but the floors stay (``current_hit``,
``next_hit``). A first form that also let the floors follow there lost
beacon 379 of the weak panel of seed 54 (``lock_rules_runs.py weak``):
the lock's frame had recorded a stray search hit on carrier 22 beside the
beacon's 20, and the beacon's floor climbed in the carried frame until the
masks held it there. A form with the missed word alone lost five beacons
of ``lock_start_tones`` before the tones climbed off.

The case ``lock_start_tones`` (payload_unlisted run) is the fault report's
panel: carriers 8 and 53 on tip at 150 codes, FRAME_LEN 16, HOP_PERIOD 2, a
sync of 10 at threshold 10, no payload, no carrier after the beacons, the
reset floors, and tones of 400 to 440 codes at 13, 43 and 25 from position
13 of the frame after the lock's. Release 1.6 loses every beacon on 53
from frame 7 (windows 123 to 379); this release carries 53 in frame 7 and
loses none. ``lock_missed_tones`` (lanes run) takes HOP_PERIOD 4 and
carriers 8, 53, 30 and 19, the panel silent in the search frame whose word
the lock's first frame of carrier 53 reads, and the tones from the frame
after the lock's. Release 1.6 loses the lock at frame 8's conclusion and
eight beacons; this release writes the missed word in frames 5, 9, 13, 17
and 21, whose beacons are lost while the tones' floors climb, and reports
carrier 53 again from frame 25, with the lock held. That hop's recovery
takes the search's 74 or so windows, counted in its own frames alone; it is
listed (``tones_at_lock_start_after_a_search_miss``). Both cases run at
every lane count.

Random runs (``lock_rules_runs.py lock_tones --seeds 1:101``: two random
carriers at 150 codes, tones at three random carriers from position 13 of
the frame after the lock's): release 1.6 loses 900 beacons in 100 runs at
LANES 4 and at LANES 6, this release none.

Bench and targets
=================

The five cases fail on release 1.6's RTL, one at a time (a bench binary of
4944035's rtl/ with this commit's bench and cases):

.. code-block:: text

   neighbour_swap     read of 0x000d gave 0x00010000, expected 0x00030000
   request_search     read of 0x000d gave 0x00000000, expected 0x00000001
   request_locked     read of 0x000d gave 0x00010000, expected 0x00030000
   lock_start_tones   read of 0x0009 gave 0x00000018, expected 0x00000024
   lock_missed_tones  read of 0x0305 gave 0x00000000, expected 0x40000000

Every case was generated again. Besides the new ones, eight changed:
``panel_change`` reads the missed word where it read 0; in ``long_lock``,
``neighbour_return``, ``noise_track``, ``step_back``, ``weak_edges`` and
``workload`` the carried carrier goes first in the lock's first frames, so
some neighbours' and stray reports are gone and some reports come in
another order; ``tie_neighbour`` took seed 27619, since with seeds 15619
to 26619 the carried carrier heads the list of the frame whose tie the case
plays. All twelve bench runs pass on this RTL. At LANES 6 the lanes run
passes, with ``lock_start_tones`` and ``lock_missed_tones``; the three
timing cases, built for four lanes, fail there.

- ``make symbol-phase``: every beacon at every offset 0 to 127, four seeds,
  with move points equal to release 1.6's (the two logs are equal).
- ``model/drift_runs.py``: 0 of 376 beacons lost at 50 ppm slow and fast,
  at LANES 4 and at LANES 6.
- ``model/weak_beacon.py --quiet 240``: 5.25 codes with the current energy
  and 7.00 with release 1.0's, as before.
- ``lock_rules_runs.py weak --seeds 0:300``: no moves, one beacon lost
  (seed 234, before the lock) at LANES 4 and 6; ``weak --no-tail --frames
  40``: no moves, none lost; ``tones`` and ``change --seeds 0:16``: none and
  32 beacons lost (frames 12 and 13 of the changing panel), no lock lost;
  ``margin``: one beacon lost, as in release 1.6.

Not run: the three timing cases at LANES 6 in the model beyond the random
runs above, and ``make weak-beacon`` with 120 windows of noise.
