=======
fix_hop
=======

Three faults of the hop predictor in release 1.3's RTL (674823d) are mended
here: the tie rule could move a frame's hop word off the middle of three,
the mask could follow a neighbour for as long as the lock lasted, and a
drift step back across a frame bound left the next frame's first window
unmasked. Each has its own case, generated from the reference model, which
fails on the RTL before the mend and passes after it. This record covers
the RTL and the bench alone. Nothing was laid out again.

Middle of three
===============

The tie rule let a tying hit two carriers from the best, on the side where a
tying neighbour had been passed over, make the carrier between them the best.
It did so even when a tying neighbour had been passed on the other side too,
when the best was already the middle of three. A beacon on carrier 2, with
its chip edges 110 samples into the windows, lists 2, 3, 1 and 0 at score 13
in its sync-end window. Carrier 0 then handed the word to 1, which was
predicted three frames on, masked to, and reported in place of 2.

``tie_middle`` in ``rtl/hop_predictor.v`` now also asks that no neighbour was
passed on the other side (``~passed_down`` or ``~passed_up``), and the model
does the same (``legacy_middle`` brings the old rule back).
``model/tie_orders.py`` keeps all six orders of three and gives 2, 3, 1, 0
to 2 and 30, 31, 29, 32 to 30. With ``--legacy middle`` it fails on exactly
those two orders, and with ``--legacy`` on release 1.2's four.

The case ``tie_both_sides`` (payload_unlisted run) plays that panel, hopping
over carriers 24, 2 and 40 with FRAME_LEN 22 and HOP_PERIOD 3. Frame 4 is
the first frame of carrier 2 after the lock and has no prediction. On
674823d the hop words of frames 4 and 7 are wrong, and the reports of the
masked frames differ too (32 failures). The bench stops at 20 failures, so
the runs on 674823d quoted here were made with a copy of the testbench
whose limit was raised, kept outside the tree:

.. code-block:: text

   ERROR at 3452799.8 ns: script line 101 (period 28745): read of 0x0304 gave 0xc401000d, expected 0xc402000d under mask 0xffffffff
   ERROR at 5480319.8 ns: script line 161 (period 45641): read of 0x0307 gave 0x00000000, expected 0xc402000d under mask 0xffffffff

Mask of three carriers
======================

With the predicted carrier alone unmasked, a word that named a neighbour
was never corrected. The neighbour kept hitting on the beacon's leakage at
full score and recorded itself every HOP_PERIOD frames. A prediction now
unmasks the predicted carrier and both its neighbours (``carrier_mask`` is
bits 64 to 1 of ``7 << lookup_carrier``, so carriers 0 and 63 get one
neighbour). In a window with a prediction the tie rule is off
(``tie_open``) and a tie keeps the first hit found. The strongest carrier
of the sync-end window, which leads the list, therefore takes the word
back. A middle rule there would favour the prediction, since the mask is
centred on it. Masked to 0, 1 and 2 with 1 predicted, the list 2, 1, 0
would keep 1. The loss rule and the drift step still count hits on the
predicted carrier alone. The pruner and the lane gating take the 64-bit mask
bit by bit, and symbol timing sees a tracked carrier's bins whenever its
lane runs, so nothing else relied on a one-hot mask.

The case ``neighbour_return`` (payload_unlisted run) plays the same panel,
except that it hops to carrier 13 in frame 4 instead of 12 and goes back to
12 afterwards. Frame 4 has no prediction and records 13. Frame 7 is masked
to 12, 13 and 14, where 12 leads the list and takes the word, and frame 10
is predicted on 12. On 674823d frame 7 is masked to 13 alone and records
13 again:

.. code-block:: text

   ERROR at 5480319.8 ns: script line 150 (period 45641): read of 0x0307 gave 0xc40d000d, expected 0xc40c000d under mask 0xffffffff
   ERROR at 7507839.8 ns: script line 210 (period 62537): read of 0x030a gave 0xc40d000d, expected 0xc40c000d under mask 0xffffffff

Masked frames now list and report the predicted carrier's neighbours too.
Every case was therefore generated again. Ten changed their scripts, and
``drift_fast`` also changed its stimulus. Its generator now rejects seed
15616 for a hit that its checks do not expect, and seeds up to 20616 for
hits, moves or a missed report, so it takes seed 21616. ``frame_bound`` reads ``irq`` and ``frame_lock`` up to 500
periods after a beacon instead of 250, since three reports a beacon leave
no free slot before that.

Prediction cache after a step back
==================================

A conclusion pointed the cache's next entry at ``timer_frame + 1``, and a
timer move pointed both entries at the moved frame and the one after it.
When a drift step back lands on the last position of a frame, the next
``win_done`` enters the following frame without a frame change. No
conclusion follows, so the frame after that is never loaded, and its first
window goes unmasked: every floor moves and the masked carriers' energy
words are overwritten.

We first pointed both entries at the frame that the next ``win_done``
enters and the one after it, at every timer move and conclusion (876d176).
That passed every run, but the sums sit behind the hit decode, and the
unit synthesized alone grew by 189 cells and missed its 6.9 ns estimate by
0.002 ns. Computing each move's sums apart, so that the decode only selects,
met it with 0.005 ns to spare at 367 cells more. The kept form leaves the
pointers as they were and instead reads the frame after the next entry as
soon as that entry becomes the current one at a ``win_done``. A normal
frame change reads that word again at its conclusion, as before, so a word
not yet written when the early read was made is replaced before the next
``win_done``. After the step back, the ``win_done`` that enters the next
frame without a frame change takes the next entry and reads the frame after
it, so that frame is loaded in time.

.. list-table::
   :header-rows: 1

   * - Hop predictor alone
     - Cells
     - Area (um2)
     - Slack at 6.9 ns (estimate)
   * - 674823d
     - 3,380
     - 56,798
     - +0.007 ns
   * - 05ad954 (tie rule and mask)
     - 3,463
     - 57,164
     - +0.05 ns
   * - 876d176 (entries at the frame entered)
     - 3,652
     - 60,168
     - -0.002 ns
   * - the same, sums per move
     - 3,830
     - 61,576
     - +0.005 ns
   * - kept form (read at promotion)
     - 3,447
     - 56,939
     - +0.04 ns

The model computes each prediction at ``win_done`` and already gave the right
mask. It now also shows a masked carrier's ``u_energy`` word as known, as the
interface promises, so that the bench can read it. No other case reads such
a word, and none changed.

The case ``step_back`` (frame_bound run) has FRAME_LEN 17, HOP_PERIOD 4, a
sync of 14 chips and four hop carriers. From the panel's frame 9 on, its
frames come one window late. The late hit of window 169 steps the timer back
after window 170 has entered frame 10, and window 188, the first of frame
11, is predicted on carrier 9. On 05ad954, which has the first two mends
and the old cache, the run fails on this read alone:

.. code-block:: text

   ERROR at 5845119.8 ns: script line 209 (period 48681): read of 0x02b4 gave 0x00000092, expected 0x0000153b under mask 0xffffffff
   1 check(s) failed
   BENCH FAIL

Word 0xB4 is parity 1, tip, carrier 52. Its kept sum 0x153B was overwritten
with the energy of window 188 alone. On 674823d the same read fails the same
way, among 54 other failures of the one-carrier mask.

Runs
====

.. list-table::
   :header-rows: 1

   * - Check
     - 674823d
     - This branch
   * - tie_both_sides
     - fail (hop word of frame 4)
     - pass
   * - neighbour_return
     - fail (hop word of frame 7)
     - pass
   * - step_back
     - fail (energy word 0xB4, also on 05ad954)
     - pass
   * - twelve bench runs, cases generated again
     - not run
     - 12 pass
   * - ``make check-cases`` (39 cases)
     -
     - every case generated again is identical
   * - ``model/tie_orders.py``
     - FAIL with ``--legacy middle`` (2 orders)
     - PASS

Not checked: the gate-level bench, four-state simulation, coverage,
mutants, synthesis of the whole chip and the layout. The synthesis figures
above are of the hop predictor alone, with the chip's settings.
