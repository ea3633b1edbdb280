==============
sensitivity_01
==============

The specification's Pruner section gives 5.25 codes as the weakest beacon
that the reference model decodes at every one of six seeds once the floors
have settled (run record lock_energy_01). Those six seeds say little about
other noise, so we counted the beacons that the model loses at fixed
amplitudes over 100 and 1,000 other seeds.

The conditions are those of the figure: noise of 6.0 codes rms, reset
floors and scale, 240 windows of noise alone, then one beacon with a sync of
12 chips at threshold 12 and a payload of 8 bits, on a random carrier (2 to
61) and channel, with its chips on the window edges, at ``LANES`` = 4 and
with the current energy ``min(E, 2**24 - 1)`` only. The seeds are ``10000 +
17k``, so the 100-seed run is the first tenth of the 1,000-seed run. A beacon
is lost when no report carries its carrier, channel, sync-end window and
payload. A loss counts as an early hit when a report of its carrier and
channel ends 1 to 8 windows before its own sync end, because that hit held
the pending entry until the beacon's own hit was dropped.

The runs used the model of commit 4944035. We took ``model/uplink_model.py``
and ``model/gen_cases.py`` from that commit with ``git show`` into a folder
outside the checkout, beside ``model/weak_beacon.py`` with its new
``--amplitudes`` and ``--seed-base`` options, and ran from there. The
1,000-seed run was repeated on the model of commit 61cb8bd, which has later
symbol timing rules, and gave the same counts line for line. Its command
and output on 4944035:

.. code-block:: text

   python3 weak_beacon.py --jobs 6 --quiet 240 --amplitudes 5.5 6 6.5 7 7.5 8 8.5 9 --seeds 1000 --seed-base 10000

   noise sigma 6.0 codes, 1000 seeds from 10000, beacon of 12 sync chips and 8 payload bits after 240 quiet windows, energy min(E, 2**24 - 1)
   amplitude  lost  early hit  wrong payload  lost without early hit
        5.50   105          0              1  105 of 1000
        6.00    29          0              1  29 of 1000
        6.50     8          0              1  8 of 1000
        7.00     3          0              1  3 of 1000
        7.50     1          0              1  1 of 1000
        8.00     1          0              1  1 of 1000
        8.50     0          0              0  0 of 1000
        9.00     0          0              0  0 of 1000
   runtime 168 s

Results
=======

.. list-table::
   :header-rows: 1

   * - Amplitude (codes)
     - Lost of 100
     - Lost of 1,000
     - Early hits among them
     - Lost of 1,000 without early hits
   * - 5.5
     - 9
     - 105
     - 0
     - 105
   * - 6.0
     - 2
     - 29
     - 0
     - 29
   * - 6.5
     - 0
     - 8
     - 0
     - 8
   * - 7.0
     - 0
     - 3
     - 0
     - 3
   * - 7.5
     - 0
     - 1
     - 0
     - 1
   * - 8.0
     - 0
     - 1
     - 0
     - 1
   * - 8.5
     - 0
     - 0
     - 0
     - 0
   * - 9.0
     - 0
     - 0
     - 0
     - 0

So a beacon is lost now and then up to about 8 codes, about 3 in 100 at 6
codes and 1 in 1,000 at 8. The specification now gives these figures in
place of its earlier "within about half a code".

Causes
======

No loss was an early hit. The model draws syncs that have no border (no
prefix equals a suffix), so at threshold 12 every shift of the sync by 1 to
8 windows misses at least one chip even with the chips before the sync
counted as matching. An early hit then needs noise to turn that chip in a
window where the carrier is listed.

Apart from the two seeds below, a lost beacon has no report of its sync
end. Only the row of the sync-end window can give the beacon's own hit, and
only if the carrier is listed in that window. While the beacon passes, its
floor climbs a unit a window, from 5 at its start to 18 at its sync end at
seed 18840, so there the bin needs ``e`` above 72 with the reset scale. The beacon's bin gives
117 to 340 in its other windows at 7 codes, and noise left it at exactly 72
in the sync-end window, which does not pass. Seed 20064 at 7 codes and seed
15304 at 6.5 codes (``e`` of 61) are lost the same way.

The single losses at 7.5 and 8 codes are of another kind. Their reports
carry the beacon's carrier, channel and sync end with a wrong payload,
because symbol timing moved the windows by 64 samples at the end of the
sync, although the chips lie on the window edges. At seed 14335 the batch
that completed in window 251 had ``sum_in`` 289 and ``sum_x`` 129 at 7
codes, and the move was made into window 254. That seed is lost in the same
way at every amplitude from 5.5 to 7.5 codes. At seed 25759 (8 codes) the
batch of window 250 had -42 and 37, and the move was made into window 253.
These are the only moves in the 2,000 runs at 7 and 8 codes.

Checks of the counting
======================

The counting was seen to fail on bad inputs, in copies kept out of the
repository and run at 20 seeds. With the channel compare inverted, every
beacon counted lost (20 of 20 at every amplitude). With the carrier compare
off by one, only 14 to 18 of 20 counted lost, since a neighbour's report
often carries the beacon's sync end and payload, so the channel form is the
one that shows the compare. With the sync forced to 101010101010, whose
shift by two windows scores 12, 9 to 12 of 20 were lost and every loss
counted as an early hit.

A run with ``--noise -1``, in which every job raises an error, printed the
failed jobs and ended with exit code 1:

.. code-block:: text

   job (6.0, 10000, -1.0, False, 240) failed: ValueError: scale < 0
   weak_beacon: 8 job(s) failed, 8 of 8 results missing

So did a copy that dropped two results (``0 job(s) failed, 2 of 8 results
missing``) and one whose worker exited in a job (``a worker died``).

Not run
=======

No RTL was run, and the figures rest on the model alone. Only this noise
level, sync length, threshold, payload and lane count were tried, with 240
quiet windows and the current energy. The 120 quiet windows of ``make
weak-beacon``, release 1.0's energy, locked operation, hopping panels and
chips away from the window edges were not run. No seed gave a real early
hit, so that count was seen to work only on the forced sync. With one loss
in 1,000 at 8 codes, the empty rows at 8.5 and 9 codes do not rule out
rarer losses there. Uncommitted changes to the model were not measured.

Runs
====

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``python3 weak_beacon.py --jobs 6 --quiet 240``
     - 7.00 and 5.25 codes, the same lines as before the new options
     - 11 s
   * - ``python3 weak_beacon.py --jobs 6``
     - 8.25 and 11.50 codes, the same lines as before the new options
     - 5 s
   * - ``python3 weak_beacon.py --jobs 6 --quiet 240 --amplitudes 5.5 6
       6.5 7 7.5 8 8.5 9 --seeds 100 --seed-base 10000``
     - table above, 100 seeds
     - 17 s
   * - the same with ``--seeds 1000``
     - table above, 1,000 seeds
     - 168 s
   * - the same on the model of 61cb8bd
     - the same counts
     - 146 s
