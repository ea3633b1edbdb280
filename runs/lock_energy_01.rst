==============
lock_energy_01
==============

Release 1.1 changes two rules of the specification. Frame lock keeps four
candidates that expire FRAME_LEN + 3 windows after their last hit, and while
locked it counts only hits that end their sync at L, L+1 or L+2 by the
position their window had at its own win_done, prefers a hit at L+1, moves
the timer at most once a window and predicts only once HOP_PERIOD + 1 frames
have begun since the lock. The pruner's energy is ``min(a*a + b*b, 2**24 -
1)`` of rounded components, the floor moves at least one unit towards a
larger ``e``, and FLOOR_INIT resets to 0x020000, the start floor of release
1.0 in the new units.

The reference model follows the amended rules, and its ``legacy_lock`` and
``legacy_energy`` switches bring back release 1.0's. With both,
``model/gen_cases.py --legacy lock --legacy energy`` writes the 26 cases of
release 1.0 (61da3f9) byte for byte. This record gives the bench of 0d2af5e
on the release 1.0 RTL (61da3f9, built under build/ with the same testbench)
and on the release 1.1 RTL of this branch, and the weakest beacon that the
model decodes with each energy.

Cases
=====

FLOOR_INIT at 0x020000 lists the same bins after a reset as release 1.0
did, so the scaling by 1/sqrt(128) that the first 1.1 cases needed is gone.
phases, first_frame, full_list and the magnitudes segment of timing_rules
play release 1.0's samples again, and floor_init plays its beacon of 250
codes, which stays under the reset floors and passes the written floor of
0x000200 at a scale of 1.5. In relock the new hop sequence starts in a
frame that has no prediction yet, so its word predicts frame 10 right and
the lock would hold. The panel is now silent in frame 10 as well, which
gives the fourth miss, and in frame 11, the one after the loss. drift_fast
takes another seed, because at 15616 a neighbour's hit took an unpredicted
frame's hop word on a score tie and the mask then followed the neighbour.

The six cases of release 1.1:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Stimulus
     - Rule shown
   * - two_panels (relock)
     - two hopping panels on one protocol, frames offset by 1, 17 and 19
       windows (FRAME_LEN 20), one core reset each
     - the panel heard first locks at its third hit
   * - stray_hits (relock)
     - a panel (FRAME_LEN 16) with stray syncs after its first three hits,
       six more in windows of their own, one two windows ahead of its hit
       after the lock
     - strays neither delay the lock nor enter the hop history
   * - weak_beacon (frame_bound)
     - a beacon of 4 codes in noise of 6 codes after FLOOR_INIT 8 and a
       core reset
     - a bin of magnitude 8 has energy and is listed
   * - floor_step (startup)
     - FLOOR_INIT 0 and a core reset, then noise of 6 codes and a steady
       tone of 4 codes
     - the floors rise a unit a window from 0, and the tone leaves the list
   * - panel_change (lanes)
     - panel A locks and goes after frame 5 while strays end at L+3 to L+6,
       then panel B, 17 windows later, locks (HOP_PERIOD 12, 368 windows)
     - the loss comes four frames after A goes, and A's old words never
       predict B's frames
   * - drift_both (drift)
     - a panel on both channels whose frame 6 starts a window late and
       frame 7 on time
     - the timer moves once in each of those windows

Failures on release 1.0
=======================

All six fail on the release 1.0 RTL. Since release 1.0 lists neither the
tones' neighbours nor weak bins, two_panels, stray_hits, panel_change and
drift_both fail first on reports there, so the three lock cases were also
written with ``--legacy energy`` and played alone (``Vuplink_tb +test=RUN
+case=NAME``, from a folder holding those cases) to show the lock rule by
itself. drift_both fails on the timer as committed. Lines from the logs:

.. code-block:: text

   two_panels, lock alone
   script line 66 (period 13359): frame_lock is 0, expected 1
   script line 68 (period 13561): read of 0x000c gave 0x0002000c, expected 0x0002000b
   script line 97 (period 15913): read of 0x0302 gave 0x80890008, expected 0xc0890008
   script line 127 (period 21248): frame_sync never rose since the last check

   stray_hits, lock alone (7 checks failed)
   script line 130 (period 11311): frame_lock is 0, expected 1
   script line 161 (period 12841): read of 0x0302 gave 0x80b90008, expected 0xc0b90008
   script line 190 (period 17065): read of 0x0303 gave 0x80210008, expected 0xc0ac0008

   panel_change, lock alone
   script line 150 (period 36393): read of 0x0306 gave 0xc01e0008, expected 0x00000000
   script line 211 (period 51784): frame_lock is 1, expected 0
   script line 212 (period 51786): read of 0x0001 gave 0x00000005, expected 0x00000004

   drift_both
   script line 122 (period 22521): read of 0x000c gave 0x0007000a, expected 0x0007000b
   script line 135 (period 22825): read of 0x0307 gave 0x00000000, expected 0xc0920008

   weak_beacon (11 checks failed)
   script line 8 (period 1065): read of 0x015a gave 0x40000005, expected 0x40000007
   script line 12 (period 5417): read of 0x025a gave 0x00000000, expected 0x000004b5
   script line 13 (period 5679): read of 0x0009 gave 0x00000000, expected 0x00000004

   floor_step
   script line 7 (period 553): read of 0x0121 gave 0x40000000, expected 0x40000001
   script line 8 (period 602): read of 0x0154 gave 0x40000000, expected 0x40000002

Where release 1.0 fails for a reason of its own (its energy units), we
also played the new cases on a copy of the 1.1 RTL under build/, kept out of
the repository, in which a plusarg drops one rule: the unit floor step
(``s3_raise_slow`` and ``s3_raise_fast`` held at 0), the count of frames
since the lock (``prediction_due`` held at 1), or one timer move a window
(``record_drifted`` ignored). Each case fails on its own rule:

.. code-block:: text

   floor_step, no unit step
   script line 7 (period 553): read of 0x0121 gave 0x40000000, expected 0x40000001

   weak_beacon, no unit step (3 checks failed)
   script line 10 (period 4393): read of 0x015a gave 0x40000006, expected 0x40000015

   panel_change, every word predicts
   script line 278 (period 75055): read of 0x0009 gave 0x0000009c, expected 0x000000a8
   script line 297 (period 76585): read of 0x030e gave 0x00000000, expected 0xc0160008

   drift_both, a move for every hit
   script line 122 (period 22521): read of 0x000c gave 0x0007000a, expected 0x0007000b

Bench
=====

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Runs passed
     - Failing cases
   * - release 1.0
     - 0d2af5e
     - 3 of 12 (phases, payload_unlisted, bist)
     - workload, lanes, startup and floor_race, frame_bound, weak_track and
       weak_beacon, relock, phase_random and timing_rules, drift and
       drift_slow, resets and registers (FLOOR_INIT's reset value)
   * - release 1.1
     - 0d2af5e
     - 12 of 12
     - none

A run stops at its 20th failure, so on release 1.0 the cases after that
point were not reached, and the new ones were played alone as above. The
failures of the older cases come from the new units of floor and energy
words and from the neighbour reports that the new floors list, or their
order in a slot.
``make bench`` took 81 s on this branch (80 s of CPU) with the machine
shared with layout runs, and 116 s in a run under heavier load. The three
cases added here take about 14 s of it (panel_change 9.9 s, drift_both
3.3 s, floor_step 1.1 s). ``make check-cases`` is clean.

Weakest beacon
==============

``make weak-beacon`` runs a beacon of 12 sync chips and 8 payload bits
after windows of noise alone at sigma 6.0 codes, on reset floors and
scale, at six seeds, and gives the lowest amplitude from which every seed
decodes. It took 45 s on 2 cores with the default 120 quiet windows, and
``python3 model/weak_beacon.py --quiet 240`` took 97 s.

.. list-table::
   :header-rows: 1

   * - Energy
     - 120 quiet windows
     - 240 quiet windows
   * - ``E >> 7`` (release 1.0)
     - 10.0 codes (bin magnitude about 20)
     - 7.0 codes (about 14)
   * - ``min(E, 2**24 - 1)`` (release 1.1)
     - 11.5 codes (about 23)
     - 5.25 codes (about 10)

The floors start at 0x020000 and fall a sixteenth of the way to the noise
each window, so they need about 150 windows to reach its energy of about 9.
After 120 windows they still stand near 57, and the reset scale of 4.0 then
asks for a magnitude of about 15. Release 1.0's floor truncates to 0 within
that time, which is why it does better there. Once the floors have settled,
the new energy decodes a beacon about 2.5 dB weaker.

Not run
=======

The expiry of a lock candidate matters only once the window number wraps
round, 65,536 windows (about 268 million core cycles) after its last hit,
which is far beyond a bench run, so no case shows it. drift_both was not
written with ``--legacy energy``, because with release 1.0's energy its
reports differ between lane counts. The four-state bench and sign-off's
bench were not run.
