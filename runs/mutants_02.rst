==========
mutants_02
==========

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the default draw has passed since signoff_03. A second
draw, ``signoff run signoff/uplink_chip.toml --only mutants --seed 2``,
caught only 22 of 30 (18 of 20 in control logic) on the bench of 8a37e4f,
under the bar of 26. This record gives the cases added for it and the draw
on commit 2f94965, run from a clean clone with ``-j 4`` in 19 min 33 s.
The default draw, the bench and coverage were run on the same clone with
``--only lock,design,bench,coverage,mutants -j 8`` (15 min 38 s), and all
pass.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1171 s
   all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)

Cases
=====

Each former survivor below now fails a run, and the whole bench passes on
the RTL as it stands. Expected values come from the reference model.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Case (run)
     - Failing read with the mutant
   * - rtl/history_rotator.v:21
     - ``by_8[53]`` stuck at 1, which sets row bit 26 in windows 79 to 94
       only
     - protocols (phases): the 64-chip sync now ends in window 79 with a
       0 at row bit 26
     - the reported score, 0xc46fe780 for 0xc4702780
   * - rtl/symbol_former.v:117
     - ``increment_low[14]`` stuck at 0, the quarter turn of a moved
       window's advance
     - moved_quarter (payload_unlisted): CARRIER_BASE 0x02E000, a tone
       0.146 bin above the NCO, window 17 moved
     - the moved window's symbol word, 0x00028062 for 0x00008062
   * - rtl/hypothesis_list.v:68
     - ``insert_keep`` stuck at 1 in slot 7
     - full_list (startup): a beacon as the eighth entry of a full list
       and an unlisted tone whose energy lies between the seventh and the
       eighth
     - 0x00000000 for 0x00000004 at 0x0009, then a wrong report word
   * - rtl/hop_predictor.v:87
     - a frame's first window left unmasked
     - long_lock (relock): the floors of the first predicted carrier in
       the first masked frame
     - 0x4000018f for 0x40000179 at 0x011b
   * - rtl/symbol_timing.v:256
     - ``operand[3]`` stuck at 0, 8 off an addition in the evidence sums
     - weak_track (frame_bound): a carrier 10 LSB strong, listed through a
       threshold scale of 0, whose first decision clears the move
       threshold by 3 x 351 - 4 x 254 = 37
     - TIMING from period 2857 on and WINDOW (0xf for 0xe), since no move
       is made

Script commands can now start at a given core cycle of their ADC period
(bits 51 to 48 of a script line), so that long_lock reads hop words whose
fetch lands in the first or second cycle after a frame's conclusion.
moved_quarter and weak_track are built for four lanes alone, since five and
six lanes decide their window moves at other windows.

Survivors
=========

The five survivors of this draw change no output that the pins can show:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run can fail
   * - rtl/sram_1p_256x64.v:20, ``sym1_addr[1]`` inverted at the macro's
       functional address
     - the reset sweep, the symbol writes, the host reads and the row reads
       all pass through that pin, so the macro holds the same words at
       permuted addresses and every read returns the right word. BIST uses
       its own address pins and is followed by a reset and its sweep.
   * - rtl/filter_lane.v:165, ``increment`` without reset
     - it is loaded at every open pass start, which is also the first edge
       of the lane's gated clock after a reset, and the phase uses it only
       after that load
   * - rtl/filter_bank.v:148, ``head_sample`` without reset
     - it is loaded on every clock and reaches the lanes only with
       ``chain_valid``, which the reset clears and which stays low for
       thousands of cycles
   * - rtl/filter_lane.v:149, ``active_4`` inverted in lane 3's gate enable
     - it drops only the accumulation of a pass's last sample when the next
       pass is masked, and that sample is taken at window index 127, whose
       coefficient is 0. The extra clocks of an idle lane are overwritten
       at the next pass start.
   * - rtl/hop_predictor.v:297 (control), ``~write_pending`` stuck at 1 in
       ``host_issue``
     - ``write_pending`` is set only at a conclusion, which sets
       ``read_next_pending`` in the same cycle, and ``read_next_pending``
       clears only in a cycle without ``write_pending``, so
       ``read_next_pending`` alone holds the host read off. long_lock's
       reads timed to that cycle pass with the mutant.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 8a37e4f
     - 2f94965
   * - seed-2 draw, all and control
     - 22 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - default draw, all and control
     - 27 of 30, 17 of 20 (signoff_05)
     - 27 of 30, 17 of 20
   * - lines, branches
     - 99.29%, 97.64%
     - 99.29%, 97.64%
   * - bench runs, in all
     - 76 s (signoff_05)
     - 69 s

The added cases take about 2.3 s of simulation. Bench times vary by ten
seconds with the machine's load, and the bench's runs stay far over
sign-off's advice of 40 s. The argument for each equivalent
survivor was made by reading the RTL. Only rtl/hop_predictor.v:297 was also
driven to its cycle in simulation; none has a formal proof.
