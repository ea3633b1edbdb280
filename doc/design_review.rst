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
     - release 1.1: four candidates, of which a new hit replaces only the
       newest count-1 entry (plan.rst, Hop predictor and frame lock, and
       the fourth table below)
     - ``two_panels``, ``stray_hits``, ``panel_change``, ``drift_both``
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
     - release 1.1: ``e = min(a*a + b*b, 2**24 - 1)`` of rounded
       components, with a floor step of at least one unit (plan.rst,
       Pruner, and the fourth table below)
     - ``weak_beacon``, ``floor_step``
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

Review of lock tracking and energy scaling
==========================================

The changed sections of plan.rst ("Pruner", energy scale and floor update,
and "Hop predictor and frame lock", four lock candidates and the position
rule while locked) were reviewed before their RTL, from the requirements
and the plan alone, by working eight cases through them with a bit-level
sketch of the pruner's data path (two panels offset by 1, 17 and
``FRAME_LEN``-1 windows with ``FRAME_LEN`` = 32 and ``L`` = 8, a stray hit in
every window, a loss while a second panel plays, a hop history written from
the wrong panel, a beacon at the weakest listed level and 6 dB under it, a
strong tone beside a weak beacon, a bin at saturation, the floor near zero).
The plan was then changed as stated. A tone of ADC amplitude ``A`` gives a
bin magnitude of about 1.99 ``A`` there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - L1
     - The floor update's rounding to nearest had a dead band of 8 units,
       so a floor falling from ``FLOOR_INIT`` stopped at 8 over noise of
       1 LSB rms (mean ``e`` about 1), and the threshold at the reset
       scale was ``e >= 33`` (ADC amplitude 2.9), not the ``e >= 5`` stated
     - serious
     - the step is the plain shift, at least 1 when ``delta > 0``, so the
       floor follows noise to about its median energy
     - ``floor_step``, ``weak_beacon``
   * - L2
     - A floor of 1 or 2 (after a ``FLOOR_INIT`` of 0) could never rise at
       the reset scale, and noise of 4 LSB rms then passed 44 of the 128
       bins in every window
     - serious
     - the same step of at least 1 towards ``e``
     - ``floor_step`` (``FLOOR_INIT`` of 0)
   * - L3
     - The passing step's dead band of 128 units kept a steady tone with
       ``e`` of 33 to about 130, or a strong tone's leakage three carriers
       away, listed in every window, which can push a weaker beacon off the
       eight entries
     - serious
     - the same step of at least 1, so a steady tone's floor climbs until
       the tone stops passing
     - ``floor_step`` (a steady tone of 4 codes leaves the list)
   * - L4
     - Hop words written during an earlier lock keep bits 31 and 30, so
       after panel A is lost and panel B (offset 17) locks, B's next frames
       are predicted from A's old words, B is masked and the lock is lost
       again
     - serious
     - a prediction is used only once ``HOP_PERIOD + 1`` frames have begun
       since the frame of the lock
     - ``panel_change``
   * - L5
     - A panel offset by ``FRAME_LEN``-1 windows ends its sync at ``L`` and
       passed the position rule, and its earlier hit won ties on score, so
       it wrote the hop history
     - moderate
     - among hits taken while locked, one at ``L+1`` beats one at ``L`` or
       ``L+2`` whatever the scores
     - ``two_panels`` plays offsets of 1 and ``FRAME_LEN``-1; no run without the rule was made, so the case is not seen to need it
   * - L6
     - Tip and ring hits of one window on the predicted carrier could each
       move the timer, a drift step of two windows and a swing back
       (release 1.0 did the same)
     - moderate
     - the timer moves at most once a window, on the first qualifying hit
     - ``drift_both``
   * - L7
     - The 16-bit candidate age wraps after 65,536 windows (2 s), so a stale
       count-2 entry could lock on one stray hit 65,568 windows later
     - moderate
     - each entry has a valid bit, cleared at the ``win_done`` of any window
       more than ``FRAME_LEN + 3`` windows after its last hit
     - none: an entry can only outlive 65,536 windows in a run of about 268 million cycles (a listed miss)
   * - L8
     - The frame change at a lock that renumbers frames was not given, and
       hits of the search in the lock's frame were written with bit 30 set,
       so a stray could become a prediction
     - moderate
     - the plan gives release 1.0's behaviour (a renumbered frame is
       concluded again with the best hit of both passes), and the lock's
       own frame never predicts (finding L4's rule)
     - ``stray_hits`` (the lock frame's word names a stray and never predicts), ``panel_change``
   * - L9
     - The predicted-carrier arm of the loss rule ignored position, so
       stray hits on the predicted carrier held a lock whose panel had gone
       for 16.8 frames on average, not 4
     - moderate
     - the position rule applies to hits on the predicted carrier too
     - ``panel_change`` (the loss comes four frames after the panel goes, with strays still hitting)
   * - L10
     - A source with a hit in every window takes the lock 64 windows after
       its first hit, wherever a panel is
     - moderate
     - kept and stated in the plan: timing alone cannot tell such a source
       from a panel, and a steady tone cannot be one, because a sync has 30
       to 70% ones
     - none (a stated limit)
   * - L11
     - The note on two candidates sharing a last window described a case
       that the rules cannot produce
     - minor
     - note removed; the plan says that no two live candidates share a last
       window
     - none (documentation)
   * - L12
     - ``>>> 16`` rounds down, so noise of any tiny negative part had ``e`` of
       1 or 2, and at the threshold magnitude ``e`` varied from 20 to 50 with
       the phase
     - minor
     - the components are rounded to nearest before squaring
     - ``weak_beacon`` and the floor reads of ``workload``; no run without the rounding was made
   * - L13
     - Frame energy words of masked carriers keep the sum of an earlier
       frame, which a host read cannot tell from a current one
     - minor
     - stated in the interface specification (``u_energy``); unchanged from
       release 1.0
     - none (documentation)

Review of register clock gating and the spare cells
===================================================

The new sections of plan.rst ("Register clock gating" under Clocks, resets
and modes, and "Spare cells" under Floorplan) were reviewed before the
synthesis, scan and layout changes, from the requirements, the plan and the
interface specification alone. The cases worked through were a gated bank
across two scan groups, an enable launched from another group in shift and
in capture, the first cycle after each reset, a host write in the cycle that
its bank's gate closes, BIST at 133 MHz, four-state start-up, and fast-corner
hold between gated and ungated branches. The gated bank across groups, the
enable in capture, the resets, the host write, BIST, start-up and the enable
budget held as written. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - G1
     - The rule reached falling-edge registers and the ``spi_sclk`` domain:
       the kit's gate is transparent while its clock is low, so a bank on a
       falling edge, such as the SPI output shifter, would load one edge late
     - serious
     - only rising-edge ``clk_core`` registers are gated; synthesis leaves
       out the SPI target and the TAP, and the scan stage stops on a gate
       that is not on the core clock or behind a lane gate
     - scan stage (``scan: ... inferred clock gates``); ``bench`` on the
       netlists (``gatesim``); ``equiv``
   * - G2
     - Nothing took the gates' enables out of shift timing: an enable from
       group 0 into a gate of group 3 showed as a hold miss of about 8.8 ns
       at the fast corner, which no repair can mend within the functional
       budget
     - serious
     - constraints/shift.sdc extends the lane gates' false path to the
       ``GATE`` pin of every inferred gate, with the proof from the cell's
       function (``SCE`` is ``scan_en``, 1 in shift)
     - ``slack`` in shift at both corners; ``exceptions``
   * - G3
     - The requirements put clock gates behind wrappers, and the inferred
       gates are kit cells that synthesis places
     - moderate
     - kept and stated in the plan: the rule binds the gates that the RTL
       writes, which stay in ``clock_gate``; the inferred gates are no RTL,
       and the proofs take each as its bank's enable
     - ``equiv``, ``rtl``
   * - G4
     - The plan showed no area budget: 55.90% with 1% of reserve on top
       would pass the 56% ceiling
     - moderate
     - the area that gating returns and the reserve are measured on the
       placed and routed design (runs/power_01), against a 55.0% target
     - placement utilization in signoff_11
   * - G5
     - A spare flip-flop with its scan enable tied low samples its data pin
       in shift, so a fix that uses one across groups makes a shift hold
       path that no repair can mend
     - moderate
     - the spare flip-flops' scan enable is on ``scan_en`` and their scan
       input is tied low, so in shift they load 0 and their data pin is never
       sampled
     - own check ``check-spares``
   * - G6
     - The plan assumed that the tree builder balances gated against ungated
       registers, without a figure
     - moderate
     - measured: the skew within each group and the fast-corner hold are
       given for the routed design (runs/power_01)
     - ``clocks``, ``slack``
   * - G7
     - The reserve conflicts with the requirement that every cell serves
       the function
     - moderate
     - kept: the reserve serves metal-only fixes of the next release, and
       its cells are counted apart from the design's own in the README and
       the run record
     - none (documentation)
   * - G8
     - "One gate for each eight bits" can leave a gate with one register
     - minor
     - the plan says a wide bank is shared over gates of four to eight
       registers; the synthesized netlist has 4 to 8 behind every inferred
       gate
     - runs/power_01 (registers behind each gate)
   * - G9
     - The four-bit threshold was argued on area, where two bits already pay
       for a gate
     - minor
     - the plan gives the real reason: the gate's latch and clock pin switch
       every cycle, and each gate is one more clock sink and one more early
       enable
     - none (documentation)
   * - G10
     - One tie cell for a whole cluster would drive about 28 pins, over the
       fanout limit of 8
     - minor
     - each tie cell of a cluster drives at most eight inputs
     - ``electrical``; own check ``check-spares``
   * - G11
     - Lane clock gating said that the bin output registers are never gated,
       which the new rule contradicts
     - minor
     - reworded: they are never behind a lane gate
     - none (documentation)
   * - G12
     - The dead-period margin of 9.75 ns in the Scan section did not follow
       from the figures beside it
     - minor
     - recomputed from the last falling edge at the pad: the muxes switch
       14.5 ns after group 3's clock has fallen at the slow corner
     - own check ``stagger``

Review of the hop word's tie rule
=================================

The tie rule of release 1.3 was reviewed from the requirements, the
specification (Hop predictor and frame lock, Symbol timing), the interface
specification (Memory windows), the changed hop predictor, the reference
model's ``hop_hit`` and the case ``tie_neighbour``, and the metal-only patch
on release 1.2's layout. The cases worked through were the six list orders of
a carrier and its two neighbours at one score, a carrier with one neighbour,
two beacons two carriers apart, ties across protocols with different sync
lengths and across channels in interleaved lists, hits of two windows in one
frame, the window at the beacon's place while locked, a lock in the middle of
a window's hits, ``win_done`` in the same cycle as a hit, reset, scan shift
and capture for the mark's register, changes of ``hit_parity`` and the mark's
clearing. The RTL and the model compute the same function. The patch's gate
equations were compared with the RTL's ``better`` and the mark's next state
over every value of their inputs (scores cut to three bits, carrier bits 1:0,
channels, place, valid, fresh, ``hit_counts``, ``win_done``) and agree. This
holds when bit 0 of the scores reaches the compare only through the replaced
cell and when the clock gate's AND takes ``better`` on its shared input. The
carrier first, the neighbours first, protocols, channels, the lock, the two
windows, reset, scan and the clearing held as written. A hit cannot come in a
``win_done`` cycle, because a window's hits start after its last bin (15
cycles after the next ``win_done``) and end about 150 cycles later. The patch
itself was not run, so its timing, the equivalence of the patched netlist and
``tie_neighbour`` on that netlist are unchecked.

The energies in T1 come from the window of the specification's Window
section with one chip flip, for 24 carrier phases. With the flip 42 samples
from a window edge, the carrier lies between its two neighbours in 10 of
them. Drift carries the boundaries through this point before every window
move, at either sign of the clock offset.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The carrier listed between its neighbours keeps a neighbour's word.
       Locked, in a frame without a prediction, the window at the beacon's
       place lists (ch 0, carrier 19), (0, 20), (0, 21), each hitting
       protocol 0 at score 12. Carrier 19 becomes the best, 20 ties one
       carrier away with the window unmarked and is passed over, and 21
       marks the window after the last odd hit. The word and then the mask
       follow carrier 19. The specification and the interface specification
       say that the middle carrier wins in any order, but only four of the six
       orders give it.
     - serious
     - the rule now keeps the ties one and two carriers off by side (four
       registers), and a tying hit two carriers off on the side of a passed
       neighbour makes the carrier between them the best; both documents
       give the full rule. The spare reserve cannot carry it (runs/eco_02),
       so release 1.3 is laid out again from synthesis
     - ``model/tie_orders.py`` (all six orders); case ``tie_middle``
       (carriers 4, 5, 6 listed in that order), which fails on release
       1.2's RTL and passes on 1.3's; sign-off's bench and gate-level runs
       in signoff_12
   * - T2
     - Carriers are compared mod 4, and any hit two carriers away marks the
       window, whatever its score. So "every other tie keeps the first hit
       found" is false, and a second panel can hand the word to a neighbour.
       With two frame-aligned panels on carriers 20 and 22 of channel 0, both
       at full score in the window at the beacon's place, the list 20, 22,
       19 makes 20 the best, 22 marks, and 19 (panel A's neighbour) ties
       three carriers away mod 4 and takes the word. Release 1.2 kept 20.
       A hit on carrier 26 or 30 marks in the same way, and 23 or 25 can
       then take the word
     - moderate
     - only tying hits exactly one or two carriers off, by side and on the
       full carrier number, are kept, so no alias remains. A carrier that is
       a tying neighbour of both panels (20, 22, 21) still takes the word,
       which the specification states
     - ``model/tie_orders.py`` (20, 22, 19 keeps 20); no bench case
   * - T3
     - The patch picks ``better`` and the two ``hit_counts`` terms at the
       best registers' clock gates only by which AND input the two parities
       share. If synthesis formed the enable as ``(hit_counts & better) &
       parity``, the patch's ``hit_counts`` is 1 in every cycle. After a
       window whose last hit lies two carriers from the best, the stale hit
       registers then set the mark again in the cycle after ``win_done``, so
       the next window's first odd tie takes the word unmarked. If the
       enable is ``hit_counts & (better & parity)``, the mark is never set
       and ``tie_neighbour`` fails. A separate synthesis of the hop predictor
       gave a ``nor2b`` at these gates, so the queries fit release 1.2's
       locked netlist only. No equivalence proof of the patched netlist is
       recorded
     - moderate
     - no patch is released (T1). runs/eco_02 records the patch of the
       first form with this weakness of its queries, and its flow timing;
       its equivalence was not judged
     - ``equiv``, ``rtl`` and the gate-level bench on release 1.3's
       layout (signoff_12)
   * - T4
     - Carriers 0 and 63 have one neighbour. A beacon on carrier 0 lists
       carrier 1 first in every flip window, carrier 0 ties one carrier away
       unmarked, and the word goes to carrier 1 in each such frame without a
       prediction. The specification describes a single neighbour only as a
       chance event
     - minor
     - the specification states that carriers 0 and 63, and a carrier whose
       other neighbour is not listed, keep the first hit found
     - none; listed in ``signoff/pending`` (``bench_edge_carrier_tie``)
   * - T5
     - The rule assumes that carriers lie one bin apart (``CARRIER_STEP`` of
       0x020000). At half a bin, a flip at the window's middle lists c+2,
       c-2, c+3, c-3, c+1, c-1 and then c. Carrier c+2 becomes the best, c
       only marks, and the word goes to c+2
     - minor
     - the specification states the assumption beside the rule
     - none (documentation)
   * - T6
     - The ECO notes still describe only release 1.1's ECO stages on
       release 1.0, while the Makefile now builds release 1.3 by the
       metal-only patch on release 1.2's final layout. The mark's register is
       off the chains and loads 0 in every shift, so scan can observe it
       only through a second capture, and the notes do not say so
     - minor
     - eco/README.rst has a section on the metal-only patch of the first
       form: its start, the cells taken, the mark's register off the chains
       and its scan behaviour, and why it is not the release
     - none (documentation)

After the review the rule took its full form (T1, T2) in the RTL, the model
and both documents. The one-register patch was routed and timed in the flow
but is not released, since the full form does not fit the spare cells near
the hop predictor; release 1.3 is laid out again from synthesis, and its
equivalence, rtl and gate-level checks are those of signoff_12.
