===============
fix_locked_take
===============

One fault of release 1.7's RTL (897a8f3; 1b3123a holds the same RTL) is
mended here in one RTL change (d83afdd, with 5d8a893): a locked panel whose
chips slipped to the middle of the windows kept its windows unmoved for
several frames, and its beacons were reported on a neighbour alone or lost.
The reference model has the rule, and its switch ``legacy_expected`` brings
back release 1.7's (``RELEASE_1_7`` in model/gen_cases.py). The model runs
below come from ``model/lock_rules_runs.py``, ``model/symbol_phase.py`` and
``model/drift_runs.py`` at 5d8a893, with the rule sets ``release_1_7`` and
``current``. The bench runs were played in Verilator at 7.5 ns, seed 1, at
LANES 4, and where said at LANES 6 (a scratch copy of rtl/uplink_chip.v
with ``LANES = 6``).

Cause
=====

While locked, a track changes at every hop: the old hop's carrier is
dropped at its third miss, and release 1.7 took a new first entry only
when the same clear peak had also headed the list of the window before.
Every track change clears the batch, so each hop's batch started afresh
in every frame and had to hold three windows of each kind before the next
hop. With the chip boundaries near the middle of the windows, a window with
a chip flip lists only the carrier's neighbours, so the carrier headed two
lists in a row only where two windows without a flip followed each other,
in a sync rich in flips often only at its end. The windows after such a
take were too few for a batch, so no batch completed, the windows stayed
unmoved, and the beacons were heard on a neighbour alone or not at all. A
batch that did complete on a neighbour's track (the mask centred on a
neighbour that an earlier frame had recorded) moved the windows frames
later.

Rule
====

While locked, a clear first entry on the carrier that its window's frame
expects is taken as the track at once: the frame's predicted carrier, or
its carried carrier, compared on the carrier number alone. It also takes
over a held track that the list does not count as listed (neither the
track's carrier nor a neighbour on its channel is listed), which at a hop
is the old hop's carrier until its third miss. A window at frame position 0
expects no carrier. Any other first entry still needs the repeat, and a
neighbour still never takes a locked track over.

The pruner forms ``list_expected`` from the window state that it latches
with the window's first bin (``window_mask_active``, ``window_carried``,
``window_carried_carrier``, ``window_frame_first``) and the list's first
entry; symbol timing adds ``head_expected`` to ``track_taken``. A new
assertion, ``window_state_held``, states that no window's first bin comes
between the last bin of the window before and its list. It held in every
bench run. In a scratch copy whose look-back is 130 cycles instead of 5,
longer than the 122 cycles from a window's last bin to the next window's
first bin at four lanes, the workload run stops on it at 62,516 ns. Its
first form also fired on the unknown state before the first reset of the
own four-state check (signoff_19); 0cf94f8 makes it fail only on a
definite violation.

What the rule keeps:

- A noise bin that heads one list next to a new hop's carrier is not the
  expected carrier, so it still needs a repeat; the cases
  ``noise_neighbour`` and ``noise_track`` pass.
- The expected carrier takes over only a track whose carrier and both
  neighbours are off the list, so the carrier and a neighbour never take
  the track from each other; ``neighbour_swap`` passes, and now moves at
  window 100 (frame 5's position 0) where it moved at 140.

Forms tried and dropped, in the model:

- A batch kept through a locked hop's track change. With the expected
  take, the window whose list settles a request, captured before the move,
  stayed in the next batch, and request_locked's panel moved five to eight
  times in seeds 6 to 11 (seed 6: windows 117, 147, 162, 191 and 220).
  With that window left out, the kept batch still moved the aligned panel
  of ``lock_missed_tones`` among its steady tones in seeds 1, 1001 and
  2001: one to three times without the expected take, six to eight times
  with it (seed 1: windows 192, 255, 319, 334, 382 and 429), and
  ``tone_misses`` lost beacons. A
  steady tone's term cancels in the signed sums only among the windows of
  one track, and a batch across hops mixes tracks. Each hop keeps its own
  batch, and beacons whose frames hold too few windows of each kind after
  the take still lose their moves (below, listed).
- The expected take without the takeover. The old hop's track then held
  until its third miss, at position 2, and in a scratch run of 40 seeds of
  slip_tail's panel on carriers 10, 30 and 50, at 64 samples, with syncs of
  8, 10 and 12 chips, the windows moved in 0, 10 and 17 runs, where the
  takeover moves them in 16, 35 and 36.
- The expectation at frame position 0. A weak panel (seed 168 of ``weak
  --no-tail --frames 40`` at LANES 4) whose frame carried a neighbour of
  its carrier had that neighbour taken at the straddling window, and the
  neighbour's batch moved the windows twice.

Cases
=====

Both cases are the fault report's panels, generated by
``model/gen_cases.py`` (``locked_slip``), and played in the startup run.

``locked_slip``: one panel on tip at 800 codes in 6 codes rms of noise,
carriers 3 and 18 in alternate frames, FRAME_LEN 18, HOP_PERIOD 2, protocol
1 with the 10-chip sync 0x16B at threshold 10 and two payload chips of 1,
its chips on the window edges until frame 6 and 67 samples into the
windows from there on, with its carrier on outside the beacons. The lock
comes at window 50. With release 1.7's rules the windows move at window
166 and the beacons of windows 123, 141 and 159 are heard beside their
carriers alone; with release 1.8's the windows move at position 0 of
frame 7 (window 129), at four, five and six lanes, and every later beacon
is reported on its own carrier with payload 3.

``locked_slip_late``: the same panel on carriers 37, 13 and 30,
HOP_PERIOD 3, the 12-chip sync 0xCF5 at threshold 12 and one payload chip
of 1, 68 samples into the windows from frame 7. The lock comes at window
52. With release 1.7's rules the windows move at window 202 (frame 11's
position 0) and the beacon of window 161 is heard beside its carrier
alone; with release 1.8's they move at window 148 (frame 8's position 0).
Built for four lanes.

Each case reads TIMING every four windows from the lock and every hop
word. On release 1.7's RTL each fails (runs/rtl_freeze.rst, Release 1.8):
TIMING shows no track where the mend holds one from frame 6, the move
count stays 0, three report reads differ (two reports missing, and ``word
0 of the burst from 0x0454 gave 0x92228682, expected 0x92628602`` in
locked_slip: carrier 17 for 19), and hop words name a neighbour
(``read of 0x0307 gave 0xc113000a, expected 0xc112000a``).

At gate level both cases pass in the startup run, on the synthesized and
the final netlist from all four starts (signoff_19).

At LANES 6, ``locked_slip`` passes and ``locked_slip_late`` fails with one
check (``read of 0x000c gave 0x0002000e, expected 0x00020011``), as the
other timing cases built for four lanes do.

Every case was generated again. Besides the new ones, seven changed, each
in its expected reads alone unless said:

- ``request_locked``, ``request_search``, ``weak_edges``: TIMING reads show
  a track (bit 16) where release 1.7's held none yet;
- ``drift_slow``: the batch that asks for the move completes at window 176
  instead of 162, the move unchanged;
- ``drift_fast``: took seed 21616 (adc.hex changed), since with 28616 five
  and six lanes now move at window 196 and four lanes at 292;
- ``five_windows``: the locked frames complete their batches in the hop's
  last window too, and each request is withdrawn as the case expects (11
  withdrawn, release 1.7: 3);
- ``neighbour_swap``: the windows move at window 100 instead of 140.

All twelve bench runs pass on release 1.8's RTL at LANES 4. At LANES 6 the
lanes and resets runs pass; the startup run fails in ``locked_slip_late``
alone and the phase_offset run in ``request_search``, both built for four
lanes (the bench stops a run at its 20th failed check, so phase_offset's
``neighbour_swap`` was played alone there, and passed).

Random runs
===========

100 seeds each unless said, LANES 4 unless said (``lock_rules_runs.py KIND
--rules release_1_7,current``). Beacons lost are those after the first
lock for request_locked and slip_tail.

.. list-table::
   :header-rows: 1

   * - Kind
     - Runs with moves, release 1.7 / 1.8
     - Runs losing beacons, beacons lost, release 1.7 / 1.8
   * - request_locked
     - 17 / 97
     - 24, 52 / 11, 13
   * - request_locked, LANES 6
     - 26 / 100
     - 24, 51 / 10, 10
   * - slip_tail ``--length 8``
     - 0 / 41
     - 26, 70 / 19, 44
   * - slip_tail ``--length 10``
     - 2 / 77
     - 24, 61 / 9, 14
   * - slip_tail ``--length 12``
     - 12 / 92
     - 25, 63 / 12, 16
   * - swap
     - 51 / 100
     - 0, 0 / 0, 0
   * - request_search
     - 97 / 99
     - 79, 96 / 79, 96
   * - lock_tones
     - 0 / 0
     - 0, 0 / 0, 0

slip_tail (added here) is request_locked's panel with its carrier on after
the beacons and a random sync of ``--length`` chips. In request_locked
every beacon that release 1.8 loses comes before the first move, ten of
the 13 at LANES 4 and all ten at LANES 6 in the slip frame itself. In
slip_tail, 38 of the 44 beacons lost with 8-chip syncs, 9 of 14 with 10
chips and 6 of 16 with 12 chips are lost in runs without a move, the rest
before the first move: there the windows from the take to the end of the
sync hold fewer than three with a flip.
That is listed (``locked_batch_few_flips``).

The other runs are unchanged from release 1.7: ``tones`` and ``change
--seeds 0:16`` lose none and 32 (frames 12 and 13 of the changing panel),
``margin --seeds 0:16`` one; ``weak --seeds 0:1000`` moves in no run and
loses two beacons before the lock (seeds 234 and 722) under both rules.
``make symbol-phase`` reports every beacon at every offset, four seeds,
with a log equal to release 1.7's rules' (``--legacy expected``), so the
move points are unchanged. ``model/drift_runs.py`` loses 0 of 376 beacons
at 50 ppm slow and fast, at LANES 4 and at LANES 6.

Weak panels of 7 codes in 6 codes rms of noise without a carrier after
their beacons (``weak --no-tail --frames 40 --seeds 0:300``): at LANES 4
no run moves under either rule; at LANES 6 release 1.7's rules move in
none and release 1.8's in one, seed 3, where the predicted carrier 50 was
taken at frame position 1 of a locked frame, a batch of windows 371 to 376
that noise decided (``sum_in`` 326, ``sum_x`` 153) moved the windows onto
the middle of the chips at window 384, and the next batch moved them back
at 416; the beacons of windows 395 and 411 were lost, and the later ones
are reported a window earlier, with a drift step of the frame timer at
window 458. With the repeat, release 1.7 took the track a window later
and decided on other windows. The expected take gives a locked hop's batch
more windows, and at this level noise decides some batches; that is listed
with the weak beacon's move in the search (``weak_beacon_move_locked``).
This run's count of lost beacons was first 31, because the runner looked
for each beacon in the window of its chip before any move; it now maps the
chip through the moved windows (5d8a893), which changes no figure of a run
without a move.
