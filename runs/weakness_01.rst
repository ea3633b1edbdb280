===========
weakness_01
===========

Two behaviours were listed in signoff/pending without a case that reaches
them: symbol timing moving the windows of an aligned panel while the chip is
locked in a frame without a prediction, and the longest correlator slot. We
added a case for each on the release 1.3 RTL of this branch, which is
unchanged, with the reads expected from the reference model, also
unchanged. Both pass, and neither shows a fault, so both rows are removed
from signoff/pending.

Move while locked without a prediction
======================================

The locked_move case (drift run) plays a panel hopping between carrier 23
on tip and carrier 41 on ring, FRAME_LEN 24, HOP_PERIOD 4, a sync of 10
chips and a payload of 8, whose chips start 32 samples into the pen's
windows. That offset needs no move, and the model makes none for the same
panel alone. The chip locks in window 62. From window 64 on, a steady tone
of 1,200 codes sits on carrier 21 of tip, two carriers below the panel's
tip carrier, which adds the same negative part to both half sums of the
tracked carrier (specification, Symbol timing). A batch that completes in
window 114 then requests a move (``sum_in`` 1,075,204, ``sum_x``
-3,613,375). The chip is locked, so the move waits for frame position 0 and
is made into window 123, frame 5. HOP_PERIOD 4 leaves the lock's frame and
the four after it without a prediction, and frame 5 is the third of those. The run
goes on for four frames after the move, 220 windows in all.

The move takes the windows from 32 samples after the chip boundaries to 32
samples before them, which is just as clean, so the panel loses nothing:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the move (windows 0 to 122)
     - After the move (windows 123 to 219)
   * - Beacons reported on their own carrier
     - 5 of 5 (sync ends 14, 38, 62, 86, 110)
     - 4 of 4 (sync ends 134, 158, 182, 206)
   * - Lock
     - gained in window 62
     - kept, no loss and no drift step
   * - TIMING
     - 0x00010000 (track held, no move)
     - 0x00010001 (track held, one move) to the end of the run
   * - WINDOW, FRAME after ``win_done`` of the moved window
     - WINDOW 0x7B before it
     - WINDOW 0x7C, FRAME 0x00050000
   * - FRAME at the next three frame starts
     -
     - 0x00060000, 0x00070000, 0x00080000 (windows 148, 172, 196)

The case reads every report, ``frame_lock``, STATUS and ``frame_sync``
around the lock, and every concluded hop word, as lock_checks does for the
other lock cases. To see that its reads notice the move, we also wrote it
from the model with symbol timing switched off (``timing=False``, with its
own requirements skipped, in a copy kept under build/) and played that on
the RTL. The run failed on the registers first:

.. code-block:: text

   script line 91 (period 26369): read of 0x000d gave 0x00010000, expected 0x00000000 under mask 0xffffffff
   script line 107 (period 31785): read of 0x000d gave 0x00010001, expected 0x00000000 under mask 0xffffffff
   script line 108 (period 31817): read of 0x000b gave 0x0000007b, expected 0x0000007c under mask 0xffffffff
   script line 109 (period 31849): read of 0x000c gave 0x00040017, expected 0x00050000 under mask 0xffffffff
   20 check(s) failed
   BENCH FAIL

Only this stimulus was played on the RTL. In the model, with tones of 400
to 1,200 codes at carrier 21 or 25 and seeds 1 to 12, the tone moved panels
at 28 to 38 samples from the window start in some draws, and none at 0, 12,
20 or 24 samples in the draws tried (seeds 1 to 5). A move from an offset ``d``
leaves the boundaries ``64 - d`` samples from the window start, so a panel
moved from 28 samples would sit 36 samples off afterwards, still inside the
40 samples that give a clean symbol. No stimulus that moves a panel closer
to the window edge is known.

Longest correlator slot
=======================

The longest_slot case (phases run) holds eight steady tones of 250 codes,
four on each channel, whose threshold scale is written as 0, so that they
fill the list in every window. All eight protocols take one sync of 8
chips with a threshold of 0 and a payload of 12. Every listed row then hits
in every protocol once 8 windows of history are written. The first four
hits of a window fill the pending table and the other 60 are dropped, and
those four payloads fall due 12 windows later, in windows 20, 33 and 46.
Each of these slots has eight rows with 64 hits and four due payloads. The
case reads the twelve payload reports and WINDOW after each of those slots.

The slot probe (``tb/probes/slot_probe.sv``) is a top that holds the
testbench, as the cycle probe does, and times every slot from the cycle of
``list_valid`` to the first idle cycle of the slot sequencer. A slot that
ends more than 117 cycles after its list fails the run, because the next
window's first bin comes 117 cycles after the list (run record cycles_01).
``+slot_bound=N`` replaces the bound, and ``+slot_full`` fails a run that
never reaches a slot of 8 rows, 4 due rows and 64 hits. ``make slots``
builds the probe and plays the phases run with ``+slot_full``:

.. code-block:: text

   slot probe: 275 slots, 3 with 8 rows, 4 due and 64 hits, 0 over 117 cycles; longest 107 cycles (8 rows, 4 due, 64 hits)
   PASS phases FIGURE slot_cycles 107

.. list-table::
   :header-rows: 1

   * - Slot
     - Before this record
     - Measured here
   * - eight rows, one hit or none
     - 38 cycles (cycles_01)
     - 38 cycles
   * - eight rows, 64 hits, four due payloads
     - at least 99 cycles, by reading
     - 107 cycles, all three such slots
   * - margin to the next window's first bin
     - 18 cycles, unmeasured
     - 10 cycles

The estimate gave 8 cycles to each due payload. In the RTL a due row also
waits for an empty result pipeline before its read and for the report port
before its payload, which we take to be the other 8 cycles, though they
were not timed apart. Both checks of the probe were seen to fail once:

.. code-block:: text

   make slots SLOTS_ARGS=+slot_bound=100
   ERROR at 7705646.2 ns: correlator slot ended 107 cycles after its list (8 rows, 4 due, 64 hits), over the bound of 100
   BENCH FAIL
   FAIL phases (see build/slots/logs/phases.log)

   make slots SLOTS_RUNS=payload_unlisted SLOTS_RUNS_FULL=payload_unlisted
   slot probe: 124 slots, 0 with 8 rows, 4 due and 64 hits, 0 over 117 cycles; longest 38 cycles (8 rows, 0 due, 0 hits)
   ERROR at 3961084.8 ns: no slot with 8 rows, 4 due payloads and 64 hits, so the longest slot went unmeasured
   FAIL payload_unlisted (see build/slots/logs/payload_unlisted.log)

Not checked
===========

A hit of a protocol without a payload is reported at once, and the
correlator's drain waits for the report port before it takes such a hit.
A slot of rows that hit in several protocols without a payload is
therefore paced by report writes (four cycles each) rather than one hit a
cycle. Such a slot is not in this case, and its length was not measured.
The probe holds the bound in the phases run only. The other runs were not
played under it, and no slot was timed on a netlist. The four-state bench
and sign-off's bench were not run.

Runs
====

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``python3 model/gen_cases.py --out DIR locked_move``
     - written
     - 8 s
   * - ``python3 model/gen_cases.py --out DIR longest_slot``
     - written
     - 3 s
   * - ``make bench-run RUN=drift``
     - PASS
     - 26 s
   * - ``make slots``
     - PASS, ``FIGURE slot_cycles 107``
     - 100 s, 92 s of it the build
   * - ``make check-cases``
     - no difference
     - 160 s
   * - ``make bench``
     - PASS in all 12 runs, ``FIGURE window_cycles 4096``
     - 189 s, the build included
