===============
fix_noise_rules
===============

Three faults of release 1.5's RTL (0405f23, the same RTL as its release
run's 8055386) are mended here in one set of RTL changes (6ea26d4): a noise
track taken in the search next to a new hop's carrier, a hop that two
missed beacons left to steady tones for as long as the lock lasted, and a
weak beacon's windows moved on the noise after its beacons. The reference
model has each rule, and its switches ``legacy_follow``, ``legacy_level``
and ``legacy_hold`` bring back release 1.5's (``RELEASE_1_5`` in
model/gen_cases.py). The model runs below come from
``model/lock_rules_runs.py`` (0c4b59c, with the model of 6ea26d4),
``model/symbol_phase.py`` and ``model/drift_runs.py``; the bench runs were
played in Verilator at 7.5 ns, seed 1, at LANES 4, and the four new cases
also at LANES 6 (a scratch copy of rtl/uplink_chip.v with ``LANES = 6``).

Noise track in the search
=========================

Release 1.5 asked for a head repeated in two lists only while locked. In
the search the first clear head of any list became the track, and a noise
bin that headed a list just before a new hop's carrier began stayed listed
on the beacon beside it, since a neighbour counts as listed. The drop at the
first miss never came, and the track's first decision, on half sums that a
half-turn separates, moved the windows onto the middle of the chips. Every
later beacon of the panel was then lost.

A clear first entry on a neighbour of the held track now takes the track
over (``head_beside`` in rtl/symbol_timing.v), in the search as while
locked, where the head must also have headed the list before. The beacon's
carrier heads the lists of its beacon as a clear peak, so the noise track
is handed over at the carrier's first clear window, and the handover
clears the evidence and starts the track undecided.

The first form asked for the repeated head in the search too. It removed
every move from the weak panel's runs, but ``make symbol-phase`` then lost
beacons at 18 offsets (65 to 81 and 85): a beacon whose chips lie in the
second half of the windows heads two lists in a row only where two windows
without a flip follow each other, and the later take put the first move
past the 12 chips of slack of the 64-chip sync. That form was dropped.

Weak panels (``lock_rules_runs.py weak --seeds 0:300``: 7 codes in 6 codes
rms of noise after 240 windows, random carriers on tip, chips on the window
edges, FRAME_LEN 16, HOP_PERIOD 2, a sync of 10 at threshold 10, no
payload, the carrier on after each beacon, 10 frames):

.. list-table::
   :header-rows: 1

   * - Rules
     - LANES 4: runs with moves, beacons lost
     - LANES 6: runs with moves, beacons lost
   * - release 1.5
     - 15 of 300, 125 (16 runs)
     - 16 of 300, 125 (17 runs)
   * - this release
     - 0 of 300, 1 (seed 234, window 283, before the lock)
     - 0 of 300, 1 (the same beacon)

The case ``search_track`` (phases run) plays seed 74 of the generator's
weak panel on carriers 16 and 11: a noise bin on carrier 15 heads the list
of window 239, just before carrier 16's first frame, and with release 1.5's
rule its decisions move the windows at 258 and 284. TIMING is read every
four windows from window 240. On release 1.5's RTL:

.. code-block:: text

   read of 0x000d gave 0x00030000, expected 0x00010000
   read of 0x000d gave 0x00010001, expected 0x00010000

(a move pending, then made), 20 errors, BENCH FAIL; on this RTL it passes
at LANES 4 and 6.

Noise windows of a weak beacon
==============================

A window gave evidence whenever its list and the one before counted the
track as listed, a neighbour included. After a beacon without a carrier
after it, the three unmasked carriers of a predicted frame pass over their
low floors on noise alone (e of 5 to 50), and in the search a noise bin
beside the beacon passes now and then, so windows without a chip entered
the batches. Their terms are noise and their kinds random; a batch with
three windows of one kind from the beacon and the rest from noise has
``|sum_x|`` near ``|sum_in| / 2``, and both compares asked for a move.

A window now gives evidence only when it and the window before hold a chip
of the track: the larger of ``|A_re| + |A_im|`` and ``|B_re| + |B_im|``
reaches 5/8 of the chip level, the largest such half of the tracked
windows, kept with four fraction bits and lowered by a sixteenth at each
list (``chip_level``, ``chip_held``, ``chip_previous`` in
rtl/symbol_timing.v, 19 flip-flops, two absolute values and adders of 13
bits and a compare of 21 bits). A chip boundary cancels at most one half of
a window, so a window that holds a chip passes at every symbol phase.

The forms tried, on the weak panels without a carrier after their beacons,
40 frames, 300 seeds at LANES 4 and 300 at LANES 6, in a scratch copy of
the model that is not kept:

.. list-table::
   :header-rows: 1

   * - Form
     - Runs with moves of 600
   * - no chip test (release 1.5's evidence, with the handover above)
     - 10
   * - half (``|re| + |im|``) at least 1/4 of a level reset at each take
     - 10
   * - at least 1/2 of that level
     - 1 (a noise track taken just after a beacon: its first windows set
       the reset level)
   * - at least 1/2 of a level kept across tracks
     - 2 (a window after the beacon whose first half reached 1/2 on noise)
   * - at least 5/8, kept across tracks (this release)
     - 0
   * - at least 3/4, kept across tracks
     - 0

``max(|re|, |im|) + min(|re|, |im|) / 2`` gave the same counts as
``|re| + |im|`` at 1/2 and 5/8. 5/8 is the lowest fraction without a move,
and it leaves the move points unchanged (below). With the committed script,
the same panels (``lock_rules_runs.py weak --no-tail --frames 40 --seeds
0:300``):

.. list-table::
   :header-rows: 1

   * - Rules
     - LANES 4: runs with moves, beacons lost
     - LANES 6: runs with moves, beacons lost
   * - release 1.5
     - 19 of 300, 544
     - 18 of 300, 651
   * - this release
     - 0 of 300, 0
     - 0 of 300, 0

With the carrier on after the beacons (``--frames 40``) release 1.5 moved
in 14 and 17 of 300 runs and this release in none, with the one beacon of
seed 234 lost before the lock. At 30 and 150 codes (``--amplitude``, no
carrier after the beacons, 48 seeds, LANES 4) neither rule set moves. The
batch of beacon windows alone that noise decided (sum_in 268, sum_x -125)
did not come up in these runs with the chip test.

The case ``weak_edges`` (frame_bound run) plays seed 166 of the weak panel
on carriers 11 and 2, no carrier after the beacons, 16 frames. With release
1.5's rules the windows after the beacons complete batches while locked,
and a move at window 480 loses the beacon of window 491. TIMING is read
every eight windows from the lock. On release 1.5's RTL:

.. code-block:: text

   read of 0x000d gave 0x00030000, expected 0x00010000
   read of 0x000d gave 0x00000001, expected 0x00000000

13 errors, BENCH FAIL; on this RTL it passes at LANES 4 and 6.

Tones after two missed beacons, and a panel that changes its carriers
======================================================================

While locked a passing bin kept its floor whatever the carrier, so a steady
tone that began while locked, hidden by the masks, passed in every window
of a frame without a mask and was never driven off the list. Release 1.5's
carried word kept the mask over one miss of a hop; after two misses in a
row the next frame of that hop had no prediction, the three tones and five
of their neighbours filled its list of eight, the beacon was never listed,
and the hop stayed unpredicted for as long as the lock lasted. The carried
word also held a prediction that no longer held: a panel that changed both
carriers while locked was masked to its old carriers for two more frames,
four frames without a hit on the predicted carrier, and lost the lock.

The carried word is now written by every frame without a hit that had a
prediction or carried a carrier, for as long as the lock lasts, and it no
longer predicts: a word predicts only with bits 31 and 30 set, and a word
with bits 30 and 29 set makes the next frame of its hop carry its carrier.
Such a frame has no mask. Its lanes all run, the carried carrier and its
two neighbours (both channels) go ahead of every other entry in the list,
and only they keep their floors when they pass; every other passing bin
follows its floor as in the search, so a steady tone climbs off the list in
about 74 of those windows. A panel on new carriers is found there, as in
the search, and its hits write words that predict. For the loss of lock,
the drift step and the tie rule the frame counts as one without a
prediction.

Two other forms were tried in the model first. Floors that follow for
every passing bin of an unmasked locked frame outside the carrier of the
hop's last word (hit or carried) raised a weak beacon's floor from 11 to 27
in the lock's first frames wherever its hop's search word had missed, and
the masks then froze it there: in 600 weak panels (10 frames, LANES 4 and
6) 13 runs lost 33 beacons, against 4 beacons with the rule kept to carried
frames. Keeping the carried word's mask, as release 1.5 did, keeps the
panel that changes carriers masked to its old ones. Neither form is kept.

Random runs (``lock_rules_runs.py tones --seeds 0:16``: the case's panel,
carriers 20 and 31 at 150 codes, no carrier after the beacons, the reset
floors, tones of 400 to 440 codes at 9, 3 and 40 from frame 8, the panel
silent in frames 11 and 13, 24 frames; ``change --seeds 0:16``: random
carriers, both changed at frame 12 to two others, 20 frames):

.. list-table::
   :header-rows: 1

   * - Rules
     - tones: beacons lost after the lock (LANES 4 / 6)
     - change: beacons lost, runs that lose the lock (LANES 4 / 6)
   * - release 1.4
     -
     - 32 / 32, 0 / 0
   * - release 1.5
     - 80 / 80 (windows 251 to 379 in every run)
     - 64 / 64, 16 / 16
   * - this release
     - 0 / 0
     - 32 / 32, 0 / 0

This release loses the two beacons of frames 12 and 13 of the changing
panel, which are masked to the old carriers, as release 1.4 did.

The case ``tone_misses`` (lanes run) plays seed 4141 of the tone panel and
reads the hop words of frames 10 to 17; frames 13 and 15 carry carrier 31,
and every beacon after the lock but the silent ones is reported. On release
1.5's RTL:

.. code-block:: text

   read of 0x030d gave 0x00000000, expected 0x601f0000
   read of 0x0009 gave 0x00000060, expected 0x0000006c
   word 0 of the burst from 0x0460 gave 0x00000000, expected 0x83e2bd80

20 errors, BENCH FAIL. The case ``hop_change`` (lanes run) plays seed 4242
of a panel on 44 and 17 that moves to 29 and 56 at frame 12, and reads the
hop words of frames 11 to 17; the lock holds and the beacons of frames 12
and 13 alone are lost. On release 1.5's RTL:

.. code-block:: text

   read of 0x0009 gave 0x00000054, expected 0x00000060
   word 0 of the burst from 0x0454 gave 0x00000000, expected 0x83a2b580

20 errors, BENCH FAIL. Both pass on this RTL at LANES 4 and 6.

Earlier cases and targets
=========================

Every case was generated again with the committed generator. The cases that
show the faults of releases 1.2 and 1.4 (``aligned_hop``, ``noise_track``,
``noise_neighbour``) compare with those releases' rules put back into
release 1.5's (``earlier`` in model/gen_cases.py), since this release's
handover and chip test keep those faults from moving the windows on their
own. ``locked_tones`` now checks that frame 13 carries carrier 9 rather
than predicting it. ``phase_random`` took another seed for one segment,
where the first was rejected for one beacon after the move; every other
case is unchanged byte for byte. All twelve bench runs pass on this RTL;
on release 1.5's RTL the lanes, phases and frame_bound runs fail on the new
cases. At LANES 6 the runs lanes, phases and drift and the four new cases
pass; frame_bound's ``weak_track``, which is built for four lanes alone,
fails there as it does on release 1.5's RTL.

- ``make symbol-phase``: every beacon at every offset 0 to 127, four seeds
  (``FIGURE symbol_phase_offsets_missed 0``). Offsets 38 to 80 move at
  every seed and 81 to 86 at some, as in release 1.5.
- ``model/drift_runs.py --runs 8`` at ``--lanes 4`` and ``--lanes 6``: 0 of
  376 beacons lost at 50 ppm slow and 0 of 376 fast.
- ``aligned_hop``, ``long_beacon``, ``noise_neighbour``, ``locked_tones``
  and ``tone_margin`` pass in the bench. In the model,
  ``lock_rules_runs.py margin --seeds 0:16`` moves in none of 16 runs (one
  beacon lost, seed 7 window 91, under both rule sets) and ``neighbour
  --seeds 1:4`` at offsets 6 to 34 in none of 24.
- ``make weak-beacon`` (120 windows of noise first): 11.50 codes with the
  current energy, as in release 1.5, and 8.25 codes with release 1.0's
  energy under this release's other rules, where release 1.5's rules gave
  10.00; ``model/weak_beacon.py --quiet 240``: 5.25 and 7.00 codes, as
  before.
