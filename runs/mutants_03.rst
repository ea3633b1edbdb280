==========
mutants_03
==========

Release 1.1 gave the hop predictor four lock candidates, the position rule
while locked and one timer move a window, and gave the pruner its new energy
scale. The bench passes on it, but sign-off's mutant check on f9c8c1c left
new survivors in the hop predictor. In the default draw the control figure
stayed at release 1.0's 17 of 20 with one new survivor, and the seed-2 draw
(``signoff run signoff/uplink_chip.toml --only mutants --seed 2``) fell to
25 of 30 and 18 of 20, under release 1.0's 26 of 30 and 19 of 20 and under
the bar of 85% for all modules:

.. code-block:: text

   default  control  pass  85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   seed 2   all      fail  83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   seed 2   control  pass  90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

   survivor 109 (control): rtl/hop_predictor.v:349: u_core.u_hop_predictor.hit_counts stuck at 1 as
     the condition of 'end else if (hit_counts) begin', in the logic of u_core.u_hop_predictor.best_channel
   survivor 6 (all): rtl/hop_predictor.v:163: 'young_pick[pick] & (candidate_repeated[other] |
     (candidate_age[pick] < candidate_age[other]))' inverted in 'young_pick[pick] & (candidate_repeated[other] |
     (candidate_age[pick] <= candidate_age[other]))', in the logic of u_core.u_hop_predictor.young_pick
   survivor 98 (control): rtl/hop_predictor.v:255: u_core.u_capture.win_done stuck at 0 as the condition
     of 'if (win_done) begin', in the logic of u_core.u_hop_predictor.record_drifted
   survivor 110 (control): rtl/hop_predictor.v:320: u_core.u_hop_predictor.start_pick[1] inverted in
     'candidate_start & start_pick[index]', in the logic of u_core.u_hop_predictor.candidate_last

None of them is equivalent. The RTL stays as it is, and two existing cases
were changed so that each survivor fails a run.

Cause
=====

A mutant changes one cell of the mutated netlist, and the register named
after "in the logic of" is one that the cell feeds. Survivor 109's cell
feeds ``best_channel`` alone, so ``better`` alone writes it, also for a hit
that the position rule ignores and even between hits, when the hit bus
holds its last value. The word changes
only where an ignored hit on the other channel would beat the frame's best
hit. No ignored hit beats a hit at ``L+1``, and no old case had an ignored
hit that outscored a best hit taken elsewhere in its frame.

Survivor 110 inverts the pick of entry 1 in the term that starts a
candidate, which the netlist shares between the valid bit, the count and
the last hit of entry 1. Entry 1 then copies every start that goes to
another entry, and a hit for which entry 1 is the pick is dropped. A
candidate held elsewhere is not lost, so a panel misses its lock only where
entry 1 is the pick at its first hit. As the lowest free entry it is the
pick only when entry 0 has been advanced to count 2 after the copy in
entry 1 was made, and that copy has expired. No old case had that.

Survivor 98 never clears the one-move flag of a window record. In
drift_both the two steps fell in windows 85 and 96, records 1 and 0, and no
run met a stale flag.

Survivor 6 is not the swap of ``<`` and ``<=`` that the line suggests.
The mutated netlist inverts the partial pick of entry 1 after its comparison
with entry 0, ``~candidate_repeated[1] & (candidate_repeated[0] |
(age[1] < age[0]))``, where it enters the entry-2 term of line 163. Where
entries 2 and 3 are each at count 2 or no younger than entry 1, the
mutant's pick of entry 1 is the complement of the true one. A count-2
entry 1 is then replaced by a stray, a count-1 entry 1 that is older than a
count-1 entry 0 is replaced together with it, and a hit that should replace
entry 1 is dropped. An actual swap of the two operators would be
equivalent, because the pick is used only with four live candidates, no two
of which share a last window, so their ages (8 bits, at most FRAME_LEN)
never tie.

Cases
=====

.. list-table::
   :header-rows: 1

   * - Survivor
     - Case (run)
     - Stimulus
   * - rtl/hop_predictor.v:349
     - stray_hits (relock)
     - a 10-chip sync of a second protocol, on channel 0 at score 10, ends
       in window 65, position 13 of the lock's frame 3 and outside its own
       10 to 12. The frame's best hit is the search's stray of window 49
       (channel 1, carrier 28, score 8)
   * - rtl/hop_predictor.v:320 and :163
     - stray_hits (relock)
     - the panel's first hit moves from window 10 to 29. Before it a stray
       ends in windows 9 and 25, which puts a count-2 candidate in entry 0,
       and another in window 11, whose entry 1 has expired by window 29,
       so the panel starts in entry 1. At window 53 the four entries are
       live as (49, 1), the panel's (45, 2), (46, 2) and (40, 1)
   * - rtl/hop_predictor.v:255
     - drift_both (drift)
     - FRAME_LEN 13 instead of 12 and the first frame at window 1, so the
       steps fall in windows 89 and 101, both in record 1

With survivor 110 the panel's first hit is dropped, and so are the strays
up to window 40, and the panel locks at its fourth hit, in window 77. With
survivor 6 the stray of window 53 replaces entries 0 and 1, and the panel's
count-2 candidate with them, and the stray that ends in windows 30, 46 and
62 locks in window 62. The panel should lock in window 61. The hit of the
second protocol is ignored while locked, so the lock frame's word still
names the stray of window 49. Expected values come from the reference
model, whose case generator checks that the panel locks in window 61, that
the longer sync outscores the frame's best hit on the other channel, and
that the drift steps lie 12 windows apart.

Our first change to stray_hits (24ba4e8) placed a single stray in window 9,
a window before the panel's first hit. It failed on survivor 110 as we had
first applied it by hand, to the last hit of entry 1 alone, but the seed-2
draw on 1168e25 still listed the survivor. There the panel started in entry
2 and its copy in entry 1, and locked on time. The hand-made mutant was
then changed to invert the whole start of entry 1, as the mutated netlist
does, and the case was rebuilt as above.

Each mutant was applied by hand to a copy of rtl/hop_predictor.v under
build/, and the bench was built against it. The changed case fails, and
its version from f9c8c1c passes:

.. code-block:: text

   :349, stray_hits
   script line 235 (period 17736): read of 0x0303 gave 0xc01c0008, expected 0xc09c0008

   :320, stray_hits (5 checks failed)
   script line 185 (period 16175): frame_lock is 0, expected 1
   script line 187 (period 16377): read of 0x000c gave 0x0003000f, expected 0x0003000b
   script line 235 (period 17736): read of 0x0303 gave 0x809c0008, expected 0xc09c0008
   script line 264 (period 21929): read of 0x0304 gave 0xc105000a, expected 0xc0ac0008

   :163, stray_hits
   script line 185 (period 16175): frame_lock is 0, expected 1
   script line 187 (period 16377): read of 0x000c gave 0x0003000f, expected 0x0003000b
   script line 235 (period 17736): read of 0x0303 gave 0x00000000, expected 0xc09c0008

   :255, drift_both (3 checks failed)
   script line 138 (period 26617): read of 0x000c gave 0x0007000a, expected 0x0007000b
   script line 153 (period 27177): read of 0x0307 gave 0x00000000, expected 0xc02c0008
   script line 154 (period 27439): read of 0x000c gave 0x00080000, expected 0x00080001

Figures
=======

Both draws were run on 1168e25 and again on 8b2ee14, each with ``-j 2``
beside the other, in 38 to 52 minutes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0
     - f9c8c1c
     - 1168e25
     - 8b2ee14
   * - default, all
     - 27 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - default, control
     - 17 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20
   * - seed 2, all
     - 26 of 30
     - 25 of 30
     - 26 of 30
     - 26 of 30
   * - seed 2, control
     - 19 of 20
     - 18 of 20
     - 19 of 20
     - 20 of 20

.. code-block:: text

   8b2ee14, default   PASS  mutants      2 of 2 items passed, 2412 s
   all      pass  96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  pass  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

   8b2ee14, seed 2    PASS  mutants      2 of 2 items passed, 3102 s
   all      pass  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  pass  100 % (at least 70), 20 of 20 caught (4 others proved equivalent)

   109,control,caught,test=relock (default)
   6,all,caught,test=relock
   98,control,caught,test=drift
   110,control,caught,test=relock

Survivors
=========

Every survivor that remains changes nothing that the pins can show, or has
no known stimulus:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run fails
   * - rtl/filter_bank.v:318 (default, all), bit 10 of ``{32{lane_valid[index]}}
       & lane_im[32*index +: 32]`` stuck at 1
     - the low half of a bin is stored in the bin macros, which have no
       host window, and no unit reads it (row bench_bin_low_bits of
       signoff/pending)
   * - rtl/symbol_timing.v:131 (default, control), ``move_window`` stuck at
       0 as the condition of ``half_settled <= 1'b0``
     - a window whose evidence is kept across a move only opens the next
       batch, and no stimulus is known in which it turns a decision (row
       bench_evidence_before_a_move)
   * - rtl/hop_predictor.v:537 (default, control), ``current_loaded`` held
       at 1 except in the cycle of a timer move
     - the current frame's cache entry is unloaded only until its hop word
       returns, a few cycles after a cache miss at ``win_done`` or a timer
       move, and it is looked up only at the next ``win_done`` (row
       bench_prediction_re_read_after_a_timer_move, which had line 448)
   * - rtl/filter_lane.v:165, rtl/filter_bank.v:148, rtl/sram_1p_256x64.v:20
       and rtl/filter_lane.v:149 (seed 2, all)
     - argued in mutants_02 on the same lines, in files that have not
       changed since 2f94965

The survivor at rtl/hop_predictor.v:297 of mutants_02 (``~write_pending``
in ``host_issue``, now line 386) is proved equivalent in this draw. The
default draw no longer draws the survivors at rtl/hop_predictor.v:120,
rtl/host_registers.v:173 and rtl/pruner.v:209 of release 1.0, and their
rows are gone from signoff/pending.

Bench
=====

``make bench`` passes on 8b2ee14 and ``make check-cases`` is clean. The
changed cases take 0.5 s more than before (stray_hits 2.17 s for 1.77 s,
since it runs 19 windows longer, and drift_both 3.32 s for 3.18 s), and the
twelve runs took 94 s of CPU, as they did on f9c8c1c, on a machine under a
load of about 25.

Only the changed cases were played on the hand-made mutants. None of the
arguments for the remaining survivors has a formal proof, and the hand-made
copies follow our reading of the mutated netlist, not the netlist itself.
