=========
cycles_01
=========

The cycle counts that the specification gives for the filter, the
correlator's slot, the host's memory accesses and ``frame_sync``, measured
on the RTL of commit 61da3f9 (the RTL of signoff_06). We built the top-level
testbench in the simulator with the bench's sources and flags, under a small
top module that instantiates ``uplink_tb`` and prints one line a cycle for
each event it watches: ``win_done``, every bin with its first or last flag,
``list_valid`` with the list count, the correlator's slot leaving and
entering idle with the list and due rows it read, the rise of each unit's
``hm_req`` and its ``hm_ack``, and both edges of ``frame_sync``. The
bench's runs workload, phases, payload_unlisted, frame_bound, startup,
relock, registers and bist were played with seed 1 at 7.5 ns, and every one
ended ``BENCH PASS``. The monitor was not kept in the repository.

.. code-block:: text

   workload  first bin after wd {137: 108}  last bin after wd {15: 107}  gap to next first {122: 107}
   phases    slot end after list (rows, due, cycles): (8, 0, 38) x142, (8, 0, 43) x1, (7, 0, 36) x15
   workload  slot end after list: (4, 0, 22) x31, (4, 3, 46) x2, (3, 3, 44) x2
   workload  fsync rise after wd {193: 4}  width {3904: 4}
   relock    HMH 3 to 5 cycles, 46 accesses

The figures, over all eight runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification before
     - Measured
   * - first bin after ``win_done``
     - 137 cycles
     - 137 cycles in every window
   * - last bin after the next ``win_done``
     - 15 cycles
     - 15 cycles
   * - last bin to the next window's first bin
     - 122 cycles (about 128 in the budget table)
     - 122 cycles
   * - slot end after the list arrives
     - 42 to 58 cycles
     - 3 or 4 cycles for an empty list, 11 to 13 for one row, 38 for eight
       rows (43 once), and 8 cycles more for each payload that falls due
       (46 for four rows and three payloads)
   * - slot end to the next window's first bin
     - not given
     - at least 71 cycles
   * - host memory access, ``hm_req`` to ``hm_ack``
     - at most 32 cycles
     - 3 to 5 cycles
   * - ``frame_sync`` high
     - 3,904 cycles, from 192 cycles after the ``win_done`` of frame
       position 0
     - 3,904 cycles, high from the 193rd cycle after the ``win_done``
       cycle, which is 192 cycles after the filter starts the window

The slot figure of the specification no longer held: every slot that the
bench gives ends earlier than its lower bound, a full list included. The
specification now gives the measured figures and the bound they imply for
the longest slot, eight rows and four due payloads, about 70 cycles, which
no case reaches. The others held and stay as they were.

Not checked: the longest slot itself, host accesses during the
initialization sweep (which wait for the sweep, as specified), and any of
these counts on the netlists, where sign-off's gate-level runs of the same
bench pass.
