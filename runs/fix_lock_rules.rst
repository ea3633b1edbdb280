==============
fix_lock_rules
==============

Three faults of release 1.4's RTL (7a00eac, unchanged at b4025c7) are
mended here in one set of RTL changes (673c9be): a noise track taken next
to a new hop's carrier, the prediction that a missed beacon took away for
as long as the lock lasted, and the move compare beside a steady tone. The
reference model has each rule, and its switches ``legacy_confirm``,
``legacy_carry`` and ``legacy_kinds`` bring back release 1.4's. The model
runs below come from ``model/lock_rules_runs.py`` and
``model/drift_runs.py`` at this commit's model; the bench runs were played
in Verilator at 7.5 ns, seed 1.

Noise track next to a new hop's carrier
=======================================

A locked chip took any clear first entry of a list as its track. With the
predicted carrier's neighbours unmasked, a noise bin next to the new hop's
carrier could head the list of a frame position 0, before that carrier's
chips begin. Taken as the track, it stayed listed on the beacon beside it,
and a track one carrier off decides on half sums that a half-turn
separates. Its batches then asked for moves that the carrier's own track
does not ask for.

A locked chip now takes a clear first entry as its track only if the same
channel and carrier headed the list of the window before as a clear peak
(``head_valid``, ``head_channel``, ``head_carrier`` in rtl/symbol_timing.v,
eight flip-flops and a compare). A noise bin seldom heads two lists in a
row on one carrier; the beacon's carrier heads every list of its beacon. The
unlocked rule is unchanged: there a track is dropped at its first miss.

The fault was first seen with a beacon of 7 codes in 6 codes rms of noise, where
the neighbour's decisions rest on leakage sums of a few tens. Over 60
random runs of that kind (``lock_rules_runs.py weak --seeds 100:160``) the
fault itself did not show; what did show is listed below under weak
beacons. The case therefore makes the noise bin deterministic: one window
of 500 codes on carrier 14 at frame position 0 of frames 7, 9 and 11, where
carrier 15 is predicted, with the beacons (150 codes, carriers 46 and 15 on
tip, no payload, ``tail`` off) ending well before each frame's end so that
the old track has been dropped. With the chips at a given offset from the
window start (``lock_rules_runs.py neighbour --seeds 1:4``, three seeds
each):

.. list-table::
   :header-rows: 1

   * - Offset (samples)
     - Release 1.4's rules: runs with moves
     - Release 1.4's track rule alone
     - This release
   * - 6, 10, 14, 18
     - 0 of 12
     - 0 of 12
     - 0 of 12
   * - 22, 26, 30, 34
     - 12 of 12 (1 to 4 moves each)
     - 12 of 12 (1 to 3 moves each)
     - 0 of 12

No beacon was lost in these runs: the moved windows start 22 to 34 samples
before the chips, inside the 40 samples of a clean symbol. The plan's old
figure of about 25 samples for a neighbour's move point is replaced by
these runs.

The case ``noise_neighbour`` (phases run) plays offset 26, seed 1, with the
burst in frame 7 alone, 160 windows, TIMING read every four windows. On
release 1.4's RTL:

.. code-block:: text

   read of 0x000d gave 0x00030000, expected 0x00010000
   read of 0x000d gave 0x00000001, expected 0x00000000
   read of 0x000d gave 0x00010001, expected 0x00010000

(a move requested, made, and the track lost), 17 errors, BENCH FAIL; on
this RTL it passes.

A missed beacon and the prediction
==================================

The floor rule looked like the cause at first: while locked, a bin
that passes keeps its floor, so a steady tone that begins during the lock
never leaves the list of a frame without a mask. A predicted frame without
a hit wrote 0, so the next frame of that hop had no prediction, the tones
and their neighbours (nine entries) filled its list of eight ahead of the
beacon, it wrote 0 in turn, and the hop stayed unpredicted for as long as
the lock lasted.

The floor rule was kept, since in a frame without a mask a floor cannot
tell the tone from the frame's own carrier. The bench's panel keeps its
carrier on from the middle of frame position 0 to the next hop, as a
steady tone within its frame, and the case ``long_beacon`` (run record
fix_floor) needs that
carrier's floor left alone. One form was tried in the model: a bin that
passes at frame position 0 while locked takes its energy as its floor
(no beacon chip lies there). The new carrier's half chip in that window
then set its floor to about a quarter of the beacon's energy, and every
beacon on carrier 46 after the lock was lost in the first runs of the
noise track's panel as first seen; the form was dropped.

What breaks the lock's hold on a hop is the empty word. A predicted frame
without a hit, whose prediction came from a word with a hit, now writes
the carried word (bits 30 and 29 set, the predicted carrier in bits 21:16,
every other bit 0), and a word predicts when bit 30 and bit 31 or 29 are
set. The next frame of that hop keeps its mask, the tones stay masked, and
its beacon is found. A carried word carries no further, so a hop whose
carrier has changed is searched again after two misses. In
rtl/hop_predictor.v this is the predicted carrier and its source kept at
each ``win_done`` and at the frame's conclusion, a bit per cache entry,
and the word's multiplexer (16 flip-flops).

The case ``locked_tones`` (lanes run): carriers 51 and 9 on tip at 150
codes, aligned, scale 0.5 on both carriers so that they pass over
``FLOOR_INIT`` from the first frame, tones of 420, 400 and 440 codes on
carriers 35, 45 and 22 from frame 8, the panel silent in frame 11, 320
windows, hop words of frames 10 to 14 read. Release 1.4's rules lose the
beacons of windows 219, 251, 283 and 315 (every later beacon on carrier 9);
this release loses none and keeps the lock. On release 1.4's RTL:

.. code-block:: text

   read of 0x030b gave 0x00000000, expected 0x60090000
   read of 0x0009 gave 0x00000030, expected 0x00000034
   word 0 of the burst from 0x0430 gave 0x00000000, expected 0x8122ad80

20 errors, BENCH FAIL; on this RTL it passes. A steady tone that begins
while locked still stays listed in a frame without a mask, which after the
lock's first ``HOP_PERIOD + 1`` frames now needs two misses in a row of one
hop (signoff/pending, ``steady_tone_listed_while_locked``).

The move compare beside a steady tone
=====================================

A steady tone a few carriers from the track adds to the half sums but not
to the bin, so it gives every window's ``P_in`` and ``P_x`` the same part.
With the chips on the window edges, the first-seen tone of 436 codes four
carriers from a beacon of 150 brought ``|sum_x|`` to about 0.4 of
``|sum_in|``, where the 5/2 margin lets noise decide.

Each batch holds three windows of each kind, and with the boundaries in the
first half of the window ``P_in = P_x`` in a window without a flip and
``P_in = -P_x`` in one with a flip. The unit now also forms
``sum_ki = sum(k * P_x)`` and ``sum_kx = sum(k * P_in)`` with ``k = -1`` in a
window of the first kind: these equal ``sum_in`` and ``sum_x`` there, and a
term that every window shares cancels in them. A move needs
``2 * |sum_ki| < 5 * |sum_kx|`` as well as the plain compare. The RTL adds
the two 29-bit sums, two steps that add them on the unit's adder, and three
steps that form the second compare after the first, whose sign is kept
(59 flip-flops; the decision now comes 16 cycles after the list, and the
``operands_held`` assertion held in every bench run).

The signed compare alone was tried first in the model. It kept the tone
from moving the windows and gave the same move points, but on the weak
beacons of the noise track's first-seen runs, whose windows' kinds noise decides,
it moved windows in 10 of 60 runs against release 1.4's 10 and the joint
compare's 6. A third form, the plain ``sum_in`` against ``sum_kx``, moved
in 10 as well. These two trials ran in a scratch copy of the runs' script
that is not kept; the joint compare was kept.

Random runs of this kind (``lock_rules_runs.py margin --seeds
0:16``, seed 0 the first-seen carriers 35 and 27 and tone of 436 codes at
31, the rest two carriers eight apart with a tone of 400 to 450 codes
midway, 384 windows):

.. list-table::
   :header-rows: 1

   * - Rules
     - Runs with moves
     - Beacons lost after the lock
   * - release 1.4
     - 12 of 16
     - 153
   * - this release
     - 0 of 16
     - 1 (seed 7, window 91, lost under both)

The case ``tone_margin`` (phases run) plays the first-seen stimulus at seed
1, 256 windows, TIMING read every eight windows. Release 1.4's margin
moves at window 128. On release 1.4's RTL:

.. code-block:: text

   read of 0x000d gave 0x00010001, expected 0x00010000
   read of 0x000d gave 0x00010001, expected 0x00010000
   word 0 of the burst from 0x0420 gave 0x84628500, expected 0x84628580

20 errors, BENCH FAIL; on this RTL it passes.

Move points, drift and symbol phase
-----------------------------------

``make symbol-phase`` reports every beacon at every offset 0 to 127 (four
seeds, ``FIGURE symbol_phase_offsets_missed 0``). Offsets 38 to 80 move at
every seed and 81 to 86 at some, where release 1.4 moved from 38 to 89 at
every seed and 90 to 93 at some. The first half's move point is unchanged,
since there the signed sums equal the plain ones. A move from 81 to 86
lands 17 to 22 samples after the chip boundary, at least 16 samples
outside the zone in which a move is requested. A faster panel's
boundaries now reach about 47 samples before the window start; in
``make symbol-phase`` offsets 81 to 86 without a move gave every beacon.

``model/drift_runs.py --runs 8`` (the slow_flips panel, 900 windows, random
start and seed, beacons from window 40): 0 of 376 beacons lost at 50 ppm
slow and 0 of 376 at 50 ppm fast, at ``--lanes 4`` and at ``--lanes 6``.

Weak beacons
------------

In the 60 runs of beacons of 7 codes (``lock_rules_runs.py weak --seeds
100:160``) the half sums are a few tens and noise decides. Release 1.4's
rules moved the windows in 10 runs and lost 40 beacons after the lock; this
release moves in 6 and loses 27 (after a move onto the middle of the chips
every later beacon of the run is lost). The unlocked first decision and
the locked decisions both take part. This is listed
(``weak_beacon_noise_decisions``); no rule of this release is aimed at it.

Other cases
===========

Every case was generated again with the committed generator. ``locked_move``
used a tone two carriers from the track to make a locked move; the signed
compare no longer moves on it, so the panel now sends its chips 14 samples
later from its first frame at window 64 or after (32 to 46 samples into the
windows) and the move comes at window 99, position 0 without a prediction.
``steady_carrier`` moved from offset 90 to 86 (seed 8007), where the first
decision still asks for no move and a later one would, and ``drift_fast``
from a start of 94 samples to 87 (seed 28616), above the new second-half
move point. ``timing_rules`` took a new seed for its payload-first segment
(offset 88). ``relock`` now reads the carried words of its silent frames,
and ``drift_slow`` a TIMING word whose pending bit moved with the
decision's cycle count. All twelve bench runs pass on this RTL.

Layout
======

The three rules add 84 flip-flops (one of them the step counter's fifth
bit), a 29-bit sum of each kind with its adder inputs on symbol timing's
shared adder, and the carried word's selects in the hop predictor. The
spare reserve holds 72 flip-flops, two a cluster over the whole core, and
one multiplexer and one XOR a cluster, which release 1.3's tie rule had
already found too few near one unit (run record eco_02). A metal-only
patch of release 1.4's layout could not place a register bank of this size
beside the units that use it, so release 1.5 is laid out again from
synthesis inside release 1.2's die, pad ring and pins, which sign-off's
frozen check holds.

In the routed layout of release 1.5's release run (signoff_14) standard
cells take 888,729 um2 against release 1.4's 877,259, and utilization
is 55.36% against 54.94%: under the requirements' 56%, over the 55.0% that
releases 1.2 to 1.4 were held to (listed in signoff/pending). Symbol
timing's unit holds 36,000 um2 of cells (``make area-by-unit``).
