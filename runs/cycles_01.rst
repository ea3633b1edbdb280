=========
cycles_01
=========

We measured the cycle counts that the specification gives for the filter,
the correlator's slot, the host's memory accesses and ``frame_sync`` on the
RTL of signoff_06, which has not changed since commit 61da3f9. The probe in
``tb/probes/cycle_probe.sv`` instantiates ``uplink_tb`` and prints a line
for each event it watches: core reset, ``win_done``, the first and last bin,
``list_valid`` with the list count, every hit, the slot leaving and entering
idle with the list and due rows it read, each unit's ``hm_req`` to
``hm_ack``, and both edges of ``frame_sync``. ``scripts/cycle_summary.py``
turns the logs into the figures below, and stops on a log without probe
lines, a probe line it cannot read or a run that did not end ``BENCH PASS``.

``make cycles`` builds the probe in the simulator with the bench's sources
and flags and plays workload, phases, payload_unlisted, frame_bound,
startup, relock, registers and bist at seed 1 and 7.5 ns. The figures are
from commit d25bf92. Every run ended ``BENCH PASS``, and the whole target
took 109 s from an empty ``build/cycles`` (82 s of it the build). Lines of
the summary over all eight runs:

.. code-block:: text

   all               first bin after win_done: 137 x1228
   all               last bin after win_done: 15 x1206
   all               last bin to next first bin: 122 x1206
   all               slot end to next first bin: 71 to 114 over 1206
   all               last bin after win_done, late win_done: 4111 x2
   all               last bin to next first bin, late win_done: 2170 x2
   all               frame_sync rise after win_done: 193 x42
   all               frame_sync width: 3904 x41
   all               slot end after list (rows, due): (0, 0) 3 to 4 x243; (0, 1) 12 x1; (1, 0) 11 to 13 x268; (1, 1) 20 x5; ... (4, 3) 46 x2; ... (7, 0) 35 to 36 x22; (8, 0) 38 to 43 x237
   all               slots with hits (rows, due, hits): ... (8, 0, 1) 38 x188; (8, 0, 4) 43 x1
   all               core resets: 22, frame_sync pulses cut by one: 1
   all               hm_req to hm_ack, pruner: 3 x208, 7 x4
   all               hm_req to hm_ack, correlator: 3 x55, 4 x1
   all               hm_req to hm_ack, hop: 3 x57, 4 x2, 5 x2

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification before
     - First version of this record
     - ``make cycles``
   * - first bin after ``win_done``
     - 137 cycles
     - 137 cycles
     - 137 cycles in all 1,228 windows
   * - last bin after the next ``win_done``
     - 15 cycles
     - 15 cycles
     - 15 cycles
   * - last bin to the next window's first bin
     - 122 cycles (about 128 in the budget table)
     - 122 cycles
     - 122 cycles
   * - slot end after the list arrives
     - 42 to 58 cycles
     - 3 to 38 cycles (43 once), 8 more for each due payload
     - 3 or 4 for an empty list, 11 to 13 for one row, 38 for eight rows
       with no hit or one, 43 for eight rows with four hits, and 8 more
       for each due payload (46 for four rows and three payloads)
   * - slot end to the next window's first bin
     - not given
     - at least 71 cycles
     - at least 71 cycles
   * - host memory access, ``hm_req`` to ``hm_ack``
     - at most 32 cycles
     - 3 to 5 cycles
     - 3 to 7 cycles
   * - ``frame_sync`` high
     - 3,904 cycles, from 192 cycles after the ``win_done`` of frame
       position 0
     - 3,904 cycles from the 193rd cycle after ``win_done``
     - 3,904 cycles from the 193rd cycle after ``win_done`` (41 pulses)

The slot figure of the specification did not hold, since every slot that
the bench gives ends earlier than its old lower bound. The other figures
held and stay as they were.

Two figures of the first version were wrong. Its host access figure came
from the hop predictor's accesses in relock alone. Over all runs the pruner
answers four accesses after 7 cycles, in the floor_race case of startup,
where host accesses of the floor meet the bins and wait for a cycle with
no bin read and no write in flight. That is well within the specification's
32 cycles. Its bound of about 70 cycles for the longest slot added 8 cycles
a payload to the 38 of a full list. This holds only for rows that hit at
most once. A row's result stays in the correlator's two-entry queue until
its hits have gone to the hop predictor one a cycle, so a row with several
hits holds back the rows behind it. The one 43-cycle slot is the only full
list that gave more than one hit (four, in the protocols case of phases).
The plan now gives the measured slot lengths and this cause, and no longer
gives a bound.

Two kinds of window are counted apart by the summary. After a window move
(moved_quarter in payload_unlisted, weak_track in frame_bound) the next
``win_done`` comes 2,048 cycles late, as specified, so the last bin comes
4,111 cycles after its own window's ``win_done`` and 2,170 cycles before the
next first bin. A core reset ends a ``frame_sync`` pulse, which happened
once, at the reset that starts weak_track in frame_bound (1,444 cycles
high).

Not checked
===========

The longest slot was not reached. With eight rows that each hit in all
eight protocols and four due payloads, the slot starts 3 cycles after the
list, the 64 hits take 64 cycles and the payloads 32 more, so that slot
ends at least 99 cycles after the list. The next window's first bin comes
117 cycles after the list. Host accesses during
the initialization sweep wait for the sweep, as specified, and were not
timed. None of these counts were taken on the netlists, where sign-off's
gate-level runs of the same bench pass.
