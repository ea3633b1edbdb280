==========
signoff_15
==========

The release run of release 1.6: ``make -k FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` in a clean clone of 6ea26d4 with an empty
build folder and the locked limits beside it, from 06:24 on 2026-12-24. It
built every stage of release 1.6 from synthesis to the GDS and the views,
release 1.2's layout and views (the frozen check's start and the views
compared last), then ran the whole sign-off (from 06:44 to 08:32) and the
own checks. ``-k`` lets the own checks after a failing one run. Release
1.6's own layout stages took 5 minutes; synthesis gave 49,130 cells by its
own count, and the routed repair ended at setup +0.599 ns and hold +0.108
ns at the slow and fast corners.

Release 1.6 is laid out again from synthesis inside release 1.2's die, pad
ring and pins, as releases 1.3 to 1.5 were: its RTL adds the chip level and
its compare to symbol timing, an order bit to each list entry and the
carried carrier's compare to the pruner, which a metal-only patch of the
spare reserve could not place beside those units (run record
fix_noise_rules). The sign-off configuration, with the hop predictor's
best-hit channel bits under ``[[retimed]]`` from release 1.5, is that of
6ea26d4.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  frozen       3 of 3 items passed, 414 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  crossings    14 of 14 items passed, 1042 s
   OPEN  electrical   25 of 37 items passed, 1128 s
   PASS  slack        75 of 75 items passed, 1132 s
   PASS  lvs          24 of 24 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  ir           2 of 2 items passed, 2701 s
   PASS  macros       27 of 27 items passed, 3704 s
   PASS  rtl          7 of 7 items passed, 5139 s
           note: not a full proof: 382 of 19504 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 5232 s
   PASS  gatesim      24 of 24 items passed, 6490 s
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical;
   not applicable: rebuilt, levels, faults, record
   PASS cell_area: hold buffers 0.94%, utilization 55.67%
   PASS four_state: no control output unknown after reset
   FAIL stagger: groups 1.962 ns apart at fast
   PASS scan_shift: 8 chains (lengths 764 765 764 765 764 764 756 757) shift, capture and shift again
   PASS ir_shift: VDD 8.32 mV, VSS 4.58 mV at 1.25 times the shift power, limit 24 mV (extracted)
   PASS check_spares: 36 clusters, 612 cells placed and tied, 0 in use, 72 flops on their group clocks, 612 cells in the netlist
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop
   PASS compare_views: abstract, pad list and port arcs equal

(The checks not shown passed as well: size, structure, placement, antenna,
grid, parasitics, corners, power, routing, clocks, constrained, exceptions,
sdc, goals.) Sign-off ends open on MISO's pad load alone, the row that every
release has carried (signoff/pending): its twelve items are the pad pin's
10.25 pF in each mode at each corner. The rtl check passed with the
listing of ``best_channel*`` that release 1.5 needed; without it the check
was not run on this layout. runs/signoff.csv holds the run's figures
(``--record``). The own stagger check fails, as in releases 1.3 to 1.5, and
so ``make`` ended with status 2 after the remaining own checks had run.

The default mutant draw's survivors are the three listed before:
``rtl/filter_bank.v:318`` (``bench_bin_low_bits``),
``rtl/symbol_timing.v:163`` (``bench_evidence_before_a_move``, line 131 in
release 1.5) and ``rtl/hop_predictor.v:627``
(``bench_prediction_re_read_after_a_timer_move``, line 582 in release 1.3).

Figures against release 1.5
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (signoff_14)
     - Release 1.6
   * - Setup func and bist, slow / typ / fast
     - +0.494 / +3.039 / +4.533 ns
     - +0.676 / +3.196 / +4.594 ns
   * - Setup shift, capture, slow
     - +2.284, +2.592 ns
     - +2.566, +3.546 ns
   * - Hold, slow / typ / fast
     - +0.330 / +0.191 / +0.109 ns
     - +0.324 / +0.188 / +0.107 ns
   * - Utilization, hold buffers
     - 55.36%, 0.87%
     - 55.67%, 0.94%
   * - Cells (synth_cells), routed standard cells, cell area
     - 48,308, 56,666, 888,729 um2
     - 49,198, 57,956, 896,847 um2
   * - Workload power, IR drop VDD / VSS
     - 29.84 mW, 3.35 / 2.41 mV
     - 29.81 mW, 4.82 / 2.51 mV
   * - Shift IR drop at 1.25 times the shift power
     - 9.48 / 4.54 mV (49.90 mW)
     - 8.32 / 4.58 mV (51.00 mW)
   * - Coverage lines / branches
     - 99.33 / 97.89%
     - 99.34 / 97.93%
   * - Mutants (default draw)
     - 29 of 30 (96.7%), 18 of 20 (90%)
     - 29 of 30 (96.7%), 18 of 20 (90%)
   * - Groups' separation, fast
     - 1.969 ns
     - 1.962 ns
   * - Scan chains
     - 752 to 760 flops
     - 756 to 765 flops

The own checks: stagger measures steps of 2.905, 3.027 and 2.896 ns at the
fast corner, groups 2 and 3 1.962 ns apart against the plan's 2.0 ns, group
skews 0.149 to 0.163 ns (slow) and a dead-period margin of 9.367 ns. No
attempt was made on the separation in this release (listed).

``views-compare`` against release 1.2: abstract (29,290 bytes), pad list
and the port arcs at every corner equal; the largest moves of table values
are 1.379 ns at slow, 0.871 ns at typ and 0.554 ns at fast, all on ``irq``
and ``rst_n``. The layout picture beside release 1.2's, both from this run,
is runs/signoff_15_layouts.png; doc/layout_final.png is release 1.6's alone.

After sign-off, in the same clone
=================================

- ``make FLOW_THREADS=4 release release-1.1`` rebuilt releases 1.0 and 1.1
  from their own commits: both routed netlists' SHA-256 are as released
  (ad06beca... for 1.0, dea528cd... for 1.1), and release 1.1's synthesis
  netlist too (280a3689...).
- The second mutant draw, ``signoff run signoff/uplink_chip.toml --only
  mutants --seed 2``, ended ``SIGNOFF FAIL`` on its all-modules figure:
  25 of 30 caught (83.3%, against at least 85%; 2 proved equivalent), and
  19 of 20 control mutants (3 equivalent). Release 1.1's RTL gave 26 of 30
  and 20 of 20 in that draw (mutants_03); releases 1.2 to 1.5 did not run
  it. The survivors, none proved equivalent:

  .. code-block:: text

     survivor 5 (all): rtl/filter_lane.v:165: u_core.u_filter.g_lane[2].u_lane.increment is never reset
     survivor 7 (all): rtl/symbol_timing.v:359: u_core.u_timing.operand[3] stuck at 0 in 'operand ^ {32{negate}}'
     survivor 12 (all): rtl/filter_bank.v:148: u_core.u_filter.head_sample is never reset
     survivor 25 (all): rtl/sram_1p_256x64.v:20: u_core.u_correlator.sym1_addr[1] inverted at pin A_ADDR of u_core.u_sym1.u_mem
     survivor 30 (all): rtl/filter_lane.v:149: u_core.u_filter.g_lane[3].u_lane.active_4 inverted in 'active_in | ... | active_4'
     survivor 94 (control): rtl/hop_predictor.v:464: '~write_pending' stuck at 1 in 'host_request & ~write_pending'

  No better test was written for them in this release; they are listed
  (``mutants_second_draw_release_1_6`` in signoff/pending).
