=============
Design review
=============

The plan of the uplink acquisition chip was reviewed before design work by
working concrete cases through it: ordinary operation, limits and mode
changes, and budgets. Each finding below was shown with a failing case, and
the plan was changed as stated. The second table holds the cases of a second
reading of the plan against the requirements. Test names are runs of the
top-level testbench (``+test=NAME``); script names are the project's own
checks.

Findings R1 to R13
==================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Delay cells are 2.3 times slower at the slow corner, so staggered group
       clocks overlap every instant of a 25 ns shift cycle; a ``scan_en``
       change while a group is high adds or swallows a shift edge, and the
       last group-3 shift edge leaves about 7 ns before capture
     - serious
     - ``clk_core`` is held low for at least 35 ns around every ``scan_en``
       change and before the capture pulse; capture constraints hold the
       stagger muxes at the direct clock
     - scan shift simulation through shift, capture and shift; stagger
       script (both after scan insertion)
   * - R2
     - The core reset synchronizer is a scan flop; shifting a 0 through it
       clears every chain
     - serious
     - in test mode each domain's reset comes from the ``rst_n`` pad, muxed
       after its synchronizer
     - scan shift simulation with 0011 patterns
   * - R3
     - Locked on one carrier, the lane's gate closes on the dump cycle of the
       watched bin, and a shared gate boundary cuts up to six samples of the
       last lane
     - serious
     - each lane's gate follows its own pass count and stays open through
       the dump; the sample chain and bin registers are never gated
     - ``lanes``
   * - R4
     - Unwritten SRAM words (unknown in simulation, random in silicon) reach
       the list, the correlators, ``frame_lock`` and ``irq``
     - serious
     - initialization sweep of five macros after every core reset; the first
       window after reset is not filtered; a row is scored only after a sync
       length of written symbols
     - ``startup``; four-state simulation after reset
   * - R5
     - A beacon that fills the frame is reported after the hop, and a mask
       that follows the live frame timer drops its last window
     - serious
     - a frame holds the beacon plus three windows; mask, gating and history
       bank follow the processed window's frame
     - ``frame_bound``
   * - R6
     - A sync that spans both 64-bit history words is scored against a
       shifted copy of itself and never found
     - serious
     - both words are read and rotated by the window number mod 128 into
       time order
     - ``phases``
   * - R7
     - Scan port registers of delayed groups fall far outside the port skew
       window, and a hold delay equal to the offset fails once derates act
     - serious
     - every chain begins and ends with a group-0 flop; crossings to a later
       group take 1.1 times the offset plus 0.65 ns
     - sign-off clocks and slack in shift; stagger script
   * - R8
     - About 1,100 SRAM input pins need up to 1.05 ns of hold, over half of
       the hold-buffer cap if fixed with delay cells
     - minor
     - SRAM clock branches built early, planned at about 0.8 ns; the tree
       builder reaches 0.22 to 0.26 ns at the slow corner and 0.07 to 0.14
       ns at the fast one (the route stage's clock report of the layout of
       runs/signoff_03), and the hold repair then costs 0.56% of cell area
       with every SRAM input met
     - hold-buffer area script; sign-off slack (runs/signoff_03)
   * - R9
     - A 2.6 ns stagger step gives 1.87 ns between groups after derate and
       skew
     - minor
     - a step of at least 2.75 ns at the fast corner
     - stagger script
   * - R10
     - Once locked, only predicted carriers reach the pruner, so a pen moved
       to another panel never relocks
     - minor
     - lock is lost after four frames without a hit on the predicted
       carrier, which clears the mask
     - ``relock``
   * - R11
     - After a chip reset the ADC's tip and ring alternation need not
       restart with the divider
     - minor
     - the interface fixes the channel order after reset, and CONTROL[0]
       swaps it
     - ``resets``
   * - R12
     - A host write of a threshold scale between the pruner's read and write
       of the same floor word is overwritten
     - minor
     - each writer uses the macro's bit mask for its own field
     - ``floor_race``
   * - R13
     - The west side has one I/O supply pad for thirteen signals including
       the 10 pF ``adc_clk`` driver
     - minor
     - none on the west side, which the requirements fill; the north and
       south sides place an IOVDD pad next to their west corners
     - floorplan check of pad order

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - S1
     - Windows run freely from reset, so a panel whose symbols start half a
       window off integrates half a symbol at each phase; with a phase flip
       the halves cancel and sync is never found
     - serious
     - symbol timing recovery (plan.rst "Symbol timing"): one tracked
       carrier's half-window sums show whether chip boundaries fall near
       the window's middle, and the next window then starts 64 samples
       later. Its own review is the third table below
     - ``make symbol-phase`` (every offset 0 to 127, four seeds), bench runs
       ``phase_offset`` (with ``phase_random``, ``timing_rules`` and
       ``steady_carrier``) and
       ``drift`` (with ``drift_fast`` and ``drift_slow``)
   * - S2
     - The frame timer counts the pen's own windows; at 50 ppm of clock
       offset the boundary slips one window in about 0.6 s, and after three
       the last symbols of a full beacon fall into the next frame while lock
       stays asserted
     - serious
     - after lock, each hit on the predicted carrier one window early or
       late moves the timer by that window
     - ``drift``
   * - S3
     - A carrier whose sync hit is off the top-eight list when its payload
       completes has no history read, so its report is lost
     - serious
     - a pending table of four entries reserves the payload read in the due
       window whether or not the carrier is listed
     - ``payload_unlisted``
   * - S4
     - Shift hold delay on clock-gate enables that cross groups exceeds the
       7.5 ns functional period at the slow corner, and shifted enable values
       would stop lane clocks
     - serious
     - every functional clock gate is forced open by ``scan_en``; its
       functional enable is not timed in shift, and gets no stagger delay
     - shift-mode constraints; scan shift simulation
   * - S5
     - Output registers of ``adc_clk``, ``irq``, ``frame_sync`` and
       ``frame_lock`` in groups 2 and 3 miss the 12 ns shift-mode output
       limit by the stagger offset alone
     - serious
     - those registers are assigned to group 0 wherever they are placed
     - scan group hand-off file and sign-off port timing in shift (after
       scan insertion)

Review of symbol timing recovery
================================

The method of plan.rst "Symbol timing" was reviewed before its RTL by
working cases through it with a bit-level sketch of the plan (beacons with a
64-chip sync, offsets of 40 to 98 samples, payload moves, hops, lock losses,
50 ppm either way over 40,000 windows, weak beacons, steady tones and
noise-only tracks). The plan was then changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - T1
     - The window's leakage lists the neighbouring carriers at -6 dB, and a
       track one carrier off sees a half-turn between the halves, which
       flips the sign of both sums. With chips at 64 samples, a batch on
       the true carrier moved the window to 0, the track then fell to the
       neighbour, whose batch moved it back to 64
     - serious
     - the decision compares the sums' sizes, ``4 |sum_in| < 3 |sum_x|``.
       Bringing the model to the sweep then added three rules: a track
       counts as listed while it or a neighbour on its channel is listed, a
       new track is taken only where the list's first entry is a clear peak
       (no entry within two carriers has half its energy), and a batch
       holds three windows of each sign kind
     - ``timing_rules``, ``make symbol-phase``
   * - T2
     - While locked, the predicted carrier's floor is updated only in its own
       frames, where its beacon passes, so it climbs to about 0.56 of the
       beacon's energy and the lock is lost every 1,100 windows or so
     - serious
     - no floor is updated while a mask is active
     - ``drift_fast``, ``drift_slow``
   * - T3
     - Lock tracking keeps one candidate that any other hit restarts: two
       panels 17 windows apart never lock, and one-window-late hits a few
       carriers away delayed a lock by eight frames
     - serious
     - open: not changed in this release (the lock rule predates symbol
       timing); listed in signoff/pending
     - none
   * - T4
     - At a hop the track is two lists old and can name a carrier that the
       new frame masks; its lane is gated, so its sums are stale
     - moderate
     - evidence only where the tracked carrier is unmasked in both windows
     - ``drift_fast``, ``drift_slow``
   * - T5
     - An unlocked move during a payload, on the side that skips a chip,
       gave 4 to 6 wrong payload bits of 16 without a flag
     - moderate
     - while unlocked, a move waits until the pending table is empty, and
       only the first decision after a track is taken can ask for one
     - ``timing_rules``, ``drift_fast``, ``steady_carrier``
   * - T6
     - The pruner's energy ``(a*a + b*b) >> 7`` is 0 for a bin under about
       11 LSB, so weak beacons near the noise are never listed
     - moderate
     - open: the energy scaling predates symbol timing and is kept; the
       bench's beacons are well above it
     - none
   * - T7
     - The 3/4 margin moves at 46 to 48 samples, not at about 40
     - minor
     - the plan gives the move point and the range of -16 to +48 samples
     - ``make symbol-phase``
   * - T8
     - Windows captured before a move still gave evidence to the next batch
       (their lists arrive after the move), and could move the window back
     - minor
     - evidence only from windows captured after the last moved window
     - none: no case found makes the rule decide (a listed miss)
   * - T9
     - Window numbering ``k = 256w ..`` no longer holds after a move
     - minor
     - the plan counts the moves in ``k``
     - none (documentation)
   * - T10
     - A move lets 128 samples pass, against "no gap"
     - minor
     - stated as the one deliberate break; the filter's throughput is
       unchanged
     - ``workload`` (``FIGURE window_cycles``)
