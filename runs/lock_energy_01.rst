==============
lock_energy_01
==============

Release 1.1 changes two rules of the specification: frame lock keeps four
candidates and, while locked, counts only hits near the beacon's place, and
the pruner's energy is ``min(a*a + b*b, 2**24 - 1)`` with a rounding floor
update. The reference model follows both rules, and its ``legacy_lock`` and
``legacy_energy`` switches bring back release 1.0's. With both switches
``model/gen_cases.py --legacy lock --legacy energy`` writes release 1.0's
cases byte for byte. This record gives the bench of commit 599d7f5 (new
cases and expectations) on the release 1.0 RTL, where the three new cases
must fail, and the weakest beacon that the model decodes with each energy.

Cases
=====

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Stimulus
     - Result on the release 1.0 RTL
   * - two_panels (relock)
     - two hopping panels on one protocol, frames offset by 1, 17 and 19
       windows (``FRAME_LEN`` 20), one core reset each
     - no lock at the first panel's third hit (window 50), no ``frame_sync``
       pulse, hop words without bit 30, the other panel's later reports
   * - stray_hits (relock)
     - a panel (``FRAME_LEN`` 16) with a stray sync a window late three
       carriers up after each of its first three hits, six more in windows
       of their own, and one that ends two windows ahead of the panel's hit
       in the frame after the lock
     - no lock at the third hit (window 42), then the neighbour reports of
       the new floors
   * - weak_beacon (frame_bound)
     - a beacon of 4 codes in noise of 6 codes, after ``FLOOR_INIT`` 8 and a
       core reset
     - never listed, so no report, and floors in the old units

The relock run stops at its 20th failure inside two_panels, so the new cases
were also played alone (``Vuplink_tb +test=relock +case=NAME``). Since the
new floors list tones' neighbours, stray_hits first fails on reports. To show
the lock rule alone, two_panels and stray_hits were also written with
``--legacy energy`` and played the same way. Lines from the logs:

.. code-block:: text

   two_panels, lock alone
   script line 66 (period 13359): frame_lock is 0, expected 1
   script line 67 (period 13361): read of 0x0001 gave 0x00000004, expected 0x00000005
   script line 68 (period 13561): read of 0x000c gave 0x0002000c, expected 0x0002000b
   script line 97 (period 15913): read of 0x0302 gave 0x80890008, expected 0xc0890008
   script line 127 (period 21248): frame_sync never rose since the last check
   script line 218 (period 19503): read of 0x0009 gave 0x0000003c, expected 0x00000038

   stray_hits, lock alone (7 checks failed)
   script line 130 (period 11311): frame_lock is 0, expected 1
   script line 132 (period 11513): read of 0x000c gave 0x0002000c, expected 0x0002000b
   script line 161 (period 12841): read of 0x0302 gave 0x80b90008, expected 0xc0b90008
   script line 190 (period 17065): read of 0x0303 gave 0x80210008, expected 0xc0ac0008
   script line 192 (period 17408): frame_lock is 0, expected 1

   stray_hits, as committed
   script line 6 (period 3631): read of 0x0009 gave 0x00000004, expected 0x0000000c

   weak_beacon (11 checks failed)
   script line 10 (period 4393): read of 0x015a gave 0x40000000, expected 0x4000000a
   script line 12 (period 5417): read of 0x025a gave 0x00000000, expected 0x000004af
   script line 13 (period 5679): read of 0x0009 gave 0x00000000, expected 0x00000004
   script line 19 (period 5791): irq is 0, expected 1

The failures are kept as the acceptance lines for the release 1.1 RTL.
The cases were also played on a quick edit of ``pruner.v`` and
``hop_predictor.v`` to the new rules, kept out of the repository, where all
twelve runs passed. In that edit, counting every hit while locked fails
stray_hits at line 190 (0xc0210008 for 0xc0ac0008), and replacing the
first count-1 candidate in place of the youngest fails it at the lock. A
floor update that truncates instead of rounding fails weak_beacon at line 8
(0x40000007 for 0x40000009) and workload at its first floor read.
two_panels catches neither, since two panels never fill the four entries
and the second panel's hits after the lock either lie within a window of
the beacon's place or end too early after the history restarts to be scored.

Bench
=====

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Runs passed
     - Failing cases
   * - release 1.0
     - 297cfe1 (release 1.0's)
     - 12 of 12
     - none
   * - release 1.0
     - 599d7f5
     - 4 of 12 (drift, resets, bist, registers)
     - workload, crowded, lanes (energy words), first_frame (startup),
       weak_beacon, phases, relock, long_lock, two_panels, timing_rules
       (phase_offset), payload_unlisted

The existing cases fail on their new expectations: floor and energy words
in the new units, neighbour reports that the new floors list, and the
scaled stimuli of phases and first_frame, which release 1.0's energy no
longer lists. The three new cases add about 9 s to the bench (two_panels
6.4 s, stray_hits 1.6 s, weak_beacon 0.5 s).

Weakest beacon
==============

``make weak-beacon`` (45 s on 2 cores) runs a beacon of 12 sync chips and
8 payload bits after 120 windows of noise alone at sigma 6.0 codes, on
reset floors and scale, at six seeds:

.. list-table::
   :header-rows: 1

   * - Energy
     - Weakest beacon (codes)
     - Bin magnitude
   * - ``E >> 7`` (release 1.0)
     - 10.0
     - about 20
   * - ``min(E, 2**24 - 1)``
     - 6.5
     - about 13

With the new energy the floor settles at the noise's mean energy (about 9,
a magnitude of 3), and the reset scale of 4.0 puts the threshold at a
magnitude of about 6. A beacon near it fails the threshold in some windows,
and each such window moves its own floor a sixteenth of the way towards
it, so a magnitude of about 13 is needed to be listed at the sync end.

Not run
=======

The release 1.1 RTL is not written yet, so the bench has not been run on
it. The four-state bench and sign-off's bench were not run.
