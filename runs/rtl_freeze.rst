==========
RTL freeze
==========

The RTL is frozen at commit 24eb9ee: rtl/ and design.json as they stand
there. Later changes need a reason from a report, a review or a failing test,
written in their commit.

The last changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f0e32d6
     - host register read decode in a registered cycle of its own
     - placed setup missed by 0.82 ns on the read mux (runs/place_01)
   * - f0e32d6
     - SPI shifter reset from ``rst_n`` alone, BIST run request qualified
       with ``test_mode``
     - the testbench failed every run but one in four-state simulation, and
       three random starts failed the registers run
   * - 8f93d79
     - the pruner's energy sum in one carry chain, list insert by slot
     - the pruner's own synthesis met 7.5 ns by 0.08 ns only
   * - 24eb9ee
     - assertions of the ADC capture phase and the bin-to-list hand-over
     - the ADC data path's multicycle needs a written proof, and the
       bin-to-list budget was not visible at the pins

The whole sign-off run on the routed layout (runs/signoff_01) found nothing
that calls for an RTL change: bench, gatesim on both netlists, equiv, rtl,
structure and the own four-state and scan-shift checks pass. Its misses lie
in the constraints, the pad ring and the fill.

Changes after the freeze
========================

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c62b67a
     - both assertions disabled until the core reset is known to be released,
       comparing with case equality
     - the own four-state start-up check failed: the core runs a few unknown
       cycles after power-up before the pad reset, and the assertions
       compared unknown values there. The logic is unchanged.
   * - bb0a8e7
     - FLOOR_INIT and SCALE_INIT on a reset of their own from ``rst_n``,
       kept through the CONTROL[31] core reset
     - listed defect: the two registers never took effect, since the only
       sweep after a write followed a reset that restored them. The
       ``floor_init`` case failed on the frozen RTL (FLOOR_INIT read back
       0x000400 for 0x000200 after the core reset)
   * - d2a2642
     - ``frame_sync`` raised at the frame's conclusion, 192 cycles after the
       ``win_done`` of the window at position 0, for 3,904 cycles
     - listed defect: at ``LANES`` = 4 a loss gave a 192-cycle pulse; the
       ``relock`` and ``stale_history`` cases showed it on the frozen RTL
   * - 4fe4bb9
     - the symbol history restarts at the first window after a lock loss
     - listed defect: stale bits of carriers masked while locked gave a
       false hit; ``stale_history`` reported one report too many on the
       frozen RTL
   * - e9b6641, ebc788c, 03e4866
     - lanes give their bin straight to the bank's output register; copies
       of bins and window flags that repeat others removed
     - room on the full die for symbol timing recovery (the die area goal
       and 56% utilization); bins, symbol writes and window flags are
       unchanged bit and cycle in the bench
   * - d77349a, 5225bea, 98ffb8a, fa81094, 76a64a7
     - symbol timing recovery (``u_timing``), the 64-sample window move in
       capture, the 192-sample phase step in the symbol former, the TIMING
       register, then the rules of its review
     - design review S1 and T1 to T8: beacons whose chips start 64 to 80
       samples into a window were missed. On the frozen behaviour the model
       reports 0 of 5 beacons in ``phase_offset`` and never locks, and
       ``make symbol-phase`` misses 67 of 1,536 beacons at offsets 63 to 73
   * - 75921c1
     - no floor is written while a mask is active
     - design review T2: a locked beacon's floor climbed over its own
       energy and lost the lock; ``drift_fast`` catches it
   * - 558b9eb
     - none in the logic: the bench's run list (the seven new cases played
       within the twelve sign-off runs)
     - the sign-off configuration runs twelve bench runs

Release 1.1
===========

Release 1.1 changes the RTL of release 1.0 (tag ``v1.0``) in three files,
for the two findings of the symbol timing review that release 1.0 left open
and for the method review of their fix (doc/design_review.rst, third and
fourth tables). The layout takes the change as a functional ECO.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason and failing cases
   * - 66753ee, 9a60246
     - pruner: rounded components, ``e = min(a*a + b*b, 2**24 - 1)``, a
       floor step of at least one unit towards a larger ``e``, floor clipped
       to at least 1
     - T6 and L1 to L3, L12: a beacon under a bin magnitude of about 11
       was never listed. ``weak_beacon`` and ``floor_step`` fail on release
       1.0 (run record lock_energy_01)
   * - ac2698a
     - hop predictor: four lock candidates that expire, the position rule
       for every hit taken while locked with ``L+1`` first, one timer move a
       window, predictions only from frames begun while locked
     - T3 and L4 to L9: two panels 17 windows apart never locked, and a
       stray hit restarted the search. ``two_panels``, ``stray_hits``,
       ``panel_change`` and ``drift_both`` fail on release 1.0
   * - 4f8f757
     - host registers: ``FLOOR_INIT`` resets to 0x020000
     - the new energy is 128 times the old, so the old reset value started
       every floor at a magnitude of 32 in place of 362 and listed many more
       bins after a reset

Release 1.2
===========

Release 1.2 changes no file of rtl/ and leaves design.json as release 1.1
has it (``git diff v1.1 -- rtl design.json`` is empty). Its savings come
from synthesis and the layout flow alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason and saving
   * - register clock gating: load enables of four to eight rising-edge
       ``clk_core`` registers become kit clock gates, 600 of them over
       4,489 registers
     - tools/synth.tcl, flow/scan.tcl, flow/scan_plan.tcl,
       constraints/shift.sdc
     - power and area: the registers' feedback multiplexers go and held
       banks stop their clocks (run record power_01)
   * - synthesis at the default effort, at one period of 6.9 ns, with the
       stagger delay lines as boxes filled in afterwards
     - tools/synth.tcl, scripts/expand_delay_lines.py
     - no gate was inferred otherwise (tools/README.rst); the default
       effort lets sign-off's rtl check pair every register with the RTL
   * - spare-cell reserve, 36 clusters of 17 cells
     - flow/spares.tcl, flow/backend_settings.tcl
     - room for a metal-only fix; no function

The bench, its cases and the reference model are those of release 1.1, so
coverage and the mutant draws of the RTL are unchanged.

Release 1.3
===========

Release 1.3 changes one file of rtl/, the hop predictor (``git diff
524bec5 -- rtl`` touches only rtl/hop_predictor.v), for the weakness that
release 1.2 listed as ``bench_neighbour_takes_hop_word``: in a frame without
a prediction a neighbour's hit that ties the carrier's on score took the
frame's hop word, and the mask then followed the neighbour.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - four registers keep the tying hits one and two carriers above and
       below the best until the next ``win_done`` or a new best; a tying
       hit one off on the side of a remembered two-off hit takes the best,
       and one two off on the side of a passed neighbour makes the carrier
       between them the best
     - ``tie_takes``, ``tie_middle``, ``best_carrier_next``, the marks'
       always block, and the two added terms of ``better``
     - the middle carrier of three records the word in every list order
       (doc/plan.rst, Hop predictor and frame lock)

The case ``tie_neighbour`` (drift_fast's stimulus at seed 15616, which the
generator rejected) and the case ``tie_middle`` (the carrier listed between
its neighbours) fail on release 1.2's RTL, played with this bench in a
worktree at 524bec5:

.. code-block:: text

   uplink_tb: case tie_neighbour
   ERROR ... script line 117 (period 42313): read of 0x0304 gave 0xc013000c, expected 0xc012000c
   ERROR ... script line 130 (period 57935): word 0 of the burst from 0x0444 gave 0x8263288f, expected 0x8243288f
   ERROR ... script line 138 (period 58697): read of 0x0306 gave 0x00000000, expected 0xc012000c
   uplink_tb: case tie_middle
   ERROR ... script line 8 (period 8521): read of 0x0300 gave 0x8004000c, expected 0x8005000c

On release 1.2 the frame after the lock records carrier 19, a neighbour of
the beacon's 18. The model with ``--legacy tie`` gives the other neighbour,
17, so the RTL found 19 first where the model finds 17 first; the reason was
not traced, and with the rule both give 18. The word then predicts frame 6, whose report
names carrier 19 and whose own word is empty. Both cases pass on the
changed RTL (``make bench-run RUN=drift``), and every other case keeps its
expected reads (``make check-cases`` is clean). The first form of the rule,
with one window mark (commit 7ef72a7), passed ``tie_neighbour`` too but left
the word with a neighbour when the carrier is listed second; the design
review's sixth table (T1) gives that case, and ``model/tie_orders.py`` now
checks all six orders (``tie_orders: PASS``). With ``--legacy`` it judges
release 1.2's rule and fails as it must (``tie_orders: FAIL, 4 orders``,
exit 1). Coverage and the mutant draws of release 1.3 are in
signoff_12.

Release 1.4
===========

Release 1.4 changes seven files of rtl/ for ten faults of release 1.3's RTL
(674823d) found by driving it from its pins: six rules that lost beacons
or left the lock on a neighbour's carrier, and four smaller faults. Each
fault has a case or a directed test that fails on release 1.3's RTL and
passes on release 1.4's. The run records fix_hop, fix_timing, fix_floor
and fix_clocks give the cause, the failing reads and the passing runs.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason and test
   * - a tying hit two carriers from the best makes the carrier between
       them the best only when no tying neighbour was passed on the other
       side
     - rtl/hop_predictor.v, ``tie_middle``
     - with 2, 3, 1, 0 listed at one score, carrier 1 took the word from
       the middle carrier 2 (case ``tie_both_sides``)
   * - the mask unmasks the predicted carrier and both its neighbours, and
       in a frame with a prediction a tie keeps the first hit found
     - rtl/hop_predictor.v, ``carrier_mask``
     - a word that named a neighbour predicted that neighbour alone for as
       long as the lock lasted (case ``neighbour_return``)
   * - the frame after the current prediction entry is loaded as soon as
       that entry is taken at a ``win_done``
     - rtl/hop_predictor.v, prediction cache
     - after a drift step back onto position 0 the next frame's first
       window had no prediction and was processed unmasked (case
       ``step_back``)
   * - best carrier and protocol kept in one register per frame parity
     - rtl/hop_predictor.v
     - the rtl check paired the two-entry arrays wrongly in release 1.3's
       run; no change of function
   * - an unlocked track is dropped at its first list without it or a
       neighbour
     - rtl/symbol_timing.v
     - noise tracks lived to their first decision and moved windows in the
       search (case ``noise_track``)
   * - a window gives evidence only when it and the window before it list
       the track, never at frame position 0 while locked, and a request
       stands only if the next list still holds the track
     - rtl/symbol_timing.v, rtl/uplink_core.v (``frame_first``)
     - the position-0 window and the noise after a hop moved an aligned
       panel's windows (case ``aligned_hop``)
   * - a move is requested when ``2 * |sum_in| < 5 * |sum_x|``
     - rtl/symbol_timing.v
     - the move point of 50 samples lay beyond the 40 samples of a clean
       symbol, so a panel 50 ppm slow lost beacons before the move (case
       ``slow_flips``)
   * - while locked, a bin that passes leaves its floor alone
     - rtl/pruner.v, floor write enable
     - a long beacon's floor, raised in the last frame without a
       prediction, kept it from passing under every later mask (case
       ``long_beacon``)
   * - the symbol former takes CARRIER_BASE and CARRIER_STEP as sampled at
       the window's ``win_done``, held to its last bin
     - rtl/symbol_former.v, rtl/correlator.v, rtl/uplink_core.v
     - a CARRIER_STEP write while a window's bins arrived formed its
       symbols with the new quarter turn (case ``carrier_write``)
   * - a CONTROL[31] request starts the core reset only in the low half of
       ``adc_clk``; the capture assertion is stated on the divider count
     - rtl/clocks.v, ``hold_pending``, ``capture_phase``
     - the reset cut a high phase of ``adc_clk`` short, and a short
       ``rst_n`` pulse stopped the simulator at the assertion (resets run)

The eight cases, generated with every rule of release 1.4 together, were
played one at a time on release 1.3's RTL (a worktree of this commit with
rtl/ taken from 674823d, ``Vuplink_tb +case=NAME``). Each fails; the first
error of each:

.. code-block:: text

   tie_both_sides    read of 0x0304 gave 0xc401000d, expected 0xc402000d
   neighbour_return  read of 0x0009 gave 0x00000044, expected 0x0000004c
   step_back         word 0 of the burst from 0x0434 gave 0x8a83b180, expected 0x8a83b200
   noise_track       read of 0x000d gave 0x00010000, expected 0x00000000
   aligned_hop       read of 0x000d gave 0x00030000, expected 0x00010000
   slow_flips        read of 0x000d gave 0x00010000, expected 0x00010001
   long_beacon       read of 0x0009 gave 0x00000028, expected 0x0000002c
   carrier_write     read of 0x083c gave 0x00000000, expected 0x00000002

The resets run stops there at the capture assertion. On release 1.4's RTL
the twelve bench runs pass with every case regenerated (``make bench``).
With the rules together the first error is not always the fault's own
read (neighbour_return and step_back first meet release 1.3's one-carrier
mask); each fault's own read on release 1.3's RTL, with only the other
mends in place where needed, is in its run record.

Release 1.5
===========

Release 1.5 changes two files of rtl/ for three faults of release 1.4's RTL
(7a00eac, unchanged at b4025c7), each a rule that lost beacons while
locked. Each has a case that fails on release 1.4's RTL and passes on
release 1.5's (673c9be). The run record fix_lock_rules gives the causes,
the model runs and the failing reads.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason and test
   * - a locked chip takes a clear first entry as its track only if it
       also headed the list of the window before
     - rtl/symbol_timing.v, ``head_repeated``
     - a noise bin next to a new hop's carrier at frame position 0 became
       the track, stayed listed on the beacon, and its decisions moved the
       windows (case ``noise_neighbour``)
   * - a predicted frame without a hit, predicted from a word with a hit,
       writes a carried word that predicts the next frame of its hop once
     - rtl/hop_predictor.v, ``carried_word``, ``data_predicts``
     - a missed beacon left its hop unpredicted for as long as the lock
       lasted, and tones that began while locked filled its lists (case
       ``locked_tones``)
   * - a move also needs ``2 * |sum_ki| < 5 * |sum_kx|``, on the sums of
       ``P_x`` and ``P_in`` signed by each window's kind
     - rtl/symbol_timing.v, steps 8, 9 and 13 to 16
     - a steady tone four carriers from the hop carriers moved the windows
       of a panel whose chips lie on the window edges (case
       ``tone_margin``)

The three cases, generated with every rule of release 1.5 together, were
played one at a time on release 1.4's RTL (a worktree of b4025c7 with this
commit's bench and cases, ``Vuplink_tb +test=phases +case=NAME``). Each
fails; the first error of each:

.. code-block:: text

   noise_neighbour  read of 0x000d gave 0x00030000, expected 0x00010000
   locked_tones     read of 0x030b gave 0x00000000, expected 0x60090000
   tone_margin      read of 0x000d gave 0x00010001, expected 0x00010000

On release 1.5's RTL the twelve bench runs pass with every case
regenerated. On release 1.4's RTL the runs that carry regenerated cases
fail as well (lanes, phases, relock, phase_offset and drift).

Release 1.6
===========

Release 1.6 changes five files of rtl/ for three faults of release 1.5's RTL
(0405f23, the same RTL as its release run's 8055386), each a rule that lost
beacons. Each has a case that fails on release 1.5's RTL and passes on
release 1.6's (6ea26d4); a fourth case keeps the lock of a panel whose
carriers change, which the first form of the third rule had cost. The run
record fix_noise_rules gives the causes, the model runs and the failing
reads.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason and test
   * - a clear first entry on a neighbour of the track takes the track
       over, in the search as while locked
     - rtl/symbol_timing.v, ``head_beside``
     - in the search a noise bin next to a new hop's carrier became the
       track before that carrier's chips began, stayed listed on the
       beacon, and its first decision moved the windows (case
       ``search_track``)
   * - a window gives evidence only when it and the window before hold a
       chip of the track: a half of at least 5/8 of the chip level
     - rtl/symbol_timing.v, ``chip_level``, ``chip_held``,
       ``chip_previous``
     - with a weak beacon, windows after the beacon entered the batches
       through noise beside the track and moved the windows (case
       ``weak_edges``)
   * - a predicted or carried frame without a hit writes the carried word
       for as long as the lock lasts; a carried word makes its frame list
       the carrier and its neighbours first, without a mask, and only
       those keep their floors there while passing; a word predicts only
       with bits 31 and 30
     - rtl/hop_predictor.v (``carried_active``, ``data_predicts``,
       ``data_carries``), rtl/pruner.v (``s1_ahead``,
       ``s3_floor_write``), rtl/hypothesis_list.v (``entry_ahead``),
       rtl/uplink_core.v
     - after two missed beacons of one hop, steady tones that began while
       locked filled that hop's lists for as long as the lock lasted (case
       ``tone_misses``), and a panel that changed both carriers while
       locked lost the lock (case ``hop_change``)

The four cases, generated with every rule of release 1.6 together, were
played one at a time on release 1.5's RTL (a worktree of 0405f23 with this
commit's bench and cases, ``Vuplink_tb +test=NAME``). Each fails; the first
error of each:

.. code-block:: text

   search_track  read of 0x000d gave 0x00030000, expected 0x00010000
   weak_edges    read of 0x000d gave 0x00030000, expected 0x00010000
   tone_misses   read of 0x030d gave 0x00000000, expected 0x601f0000
   hop_change    read of 0x0009 gave 0x00000054, expected 0x00000060

On release 1.6's RTL the twelve bench runs pass with every case
regenerated. On release 1.5's RTL the runs that carry the new cases fail
(lanes, phases and frame_bound); phase_offset, whose phase_random took a
new seed for one segment, passes there.

Release 1.7
===========

Release 1.7 changes four files of rtl/ for three faults of release 1.6's RTL
(6ea26d4, the same RTL as its release run's 4944035), each a rule that lost
beacons or reported them on a neighbour. Each has a case that fails on
release 1.6's RTL and passes on release 1.7's (3785138); the third rule has
two, one for each of its two parts. The run record fix_track_rules gives
the causes, the model runs and the failing reads.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason and test
   * - a clear first entry on a neighbour of the track takes the track over
       only in the search
     - rtl/symbol_timing.v, ``head_beside``
     - while locked, with the chip boundaries near the middle of the
       windows, the carrier and a neighbour took the track from each other,
       every handover cleared the batch, and the windows never moved (case
       ``neighbour_swap``)
   * - a move request whose next list misses the track stands when the
       batch's first five windows ask for the move too; the decision is
       formed in its own register, so the five-window sums stay
     - rtl/symbol_timing.v, ``decision``, ``five_ask``, ``batch_five``
     - a batch that ended in the last window listing the track ended there
       in every frame, and each of its requests was withdrawn (cases
       ``request_search`` and ``request_locked``)
   * - a locked frame without a hit writes bit 30 of its hop word even
       without a prediction or a carried carrier; a later frame of its hop
       that reads such a word lets passing bins follow their floors; in the
       lock's first ``HOP_PERIOD + 1`` frames a word with a hit carries its
       carrier, first in the list, while the floors stay
     - rtl/hop_predictor.v (``missed_word``, ``data_follows``,
       ``follow_active``, ``current_hit``, ``next_hit``), rtl/pruner.v
       (``window_follows``, ``s3_floor_write``), rtl/uplink_core.v
     - steady tones that began in the lock's first ``HOP_PERIOD + 1``
       frames filled a hop's lists for as long as the lock lasted (cases
       ``lock_start_tones`` and ``lock_missed_tones``)

The five cases were played one at a time on release 1.6's RTL (a bench
binary of 4944035's rtl/ with this commit's bench and cases, ``Vuplink_tb
+test=NAME +case=NAME``). Each fails; the first error of each:

.. code-block:: text

   neighbour_swap     read of 0x000d gave 0x00010000, expected 0x00030000
   request_search     read of 0x000d gave 0x00000000, expected 0x00000001
   request_locked     read of 0x000d gave 0x00010000, expected 0x00030000
   lock_start_tones   read of 0x0009 gave 0x00000018, expected 0x00000024
   lock_missed_tones  read of 0x0305 gave 0x00000000, expected 0x40000000

On release 1.7's RTL the twelve bench runs pass with every case
regenerated.

Release 1.8
===========

Release 1.8 changes three files of rtl/ for one fault of release 1.7's RTL
(897a8f3; 1b3123a holds the same RTL): a locked panel whose chips slipped
to the middle of the windows kept its windows unmoved for several frames,
and its beacons were reported on a neighbour alone or lost. Two cases fail
on release 1.7's RTL and pass on release 1.8's (5d8a893). The run record
fix_locked_take gives the cause, the model runs and the failing reads.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason and test
   * - while locked, a clear first entry on the carrier that its window's
       frame expects (the prediction or the carried carrier, not at frame
       position 0) is taken as the track without a repeat, and it takes
       over a held track that the list misses
     - rtl/pruner.v (``list_expected``, ``window_state_held``),
       rtl/symbol_timing.v (``head_expected``, ``track_taken``),
       rtl/uplink_core.v
     - the locked take needed the same clear head in two lists, which the
       carrier gives with the boundaries near the middle only where two
       windows without a flip follow each other, so each hop's batch
       started too late to complete before the next hop (cases
       ``locked_slip`` and ``locked_slip_late``)

The two cases were played one at a time on release 1.7's RTL (a bench
binary of 1b3123a's rtl/ with this commit's bench and cases, ``Vuplink_tb
+test=startup +case=NAME``). Each fails, reaching the bench's limit of 20
failed checks; the first error of each:

.. code-block:: text

   locked_slip       read of 0x000d gave 0x00000000, expected 0x00010000
   locked_slip_late  read of 0x000d gave 0x00000000, expected 0x00010000

On release 1.8's RTL the twelve bench runs pass with every case
regenerated.
