==========
signoff_18
==========

A release run of the RTL of release 1.7 (897a8f3) with the bench of
658de35, which adds the case history_reset to the resets run and four
energy reads to the drift case (run record mutants_04): ``make -k
FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` in a clean clone of 658de35,
with an empty build folder and the locked limits beside it, from 19:48 on
2026-12-26. It built every stage from synthesis to the GDS and the views
inside release 1.2's die, pad ring and pins, release 1.2's layout and
views, then ran the whole sign-off (about 20:13 to 22:16) and the own
checks (to 22:24). Synthesis gave 49,070 cells by its own count, as in
signoff_17, and every figure that ``--record`` wrote to runs/signoff.csv
equals signoff_17's, so the layout is signoff_17's built again. A landing
check (``.ci/run`` on another clone of 658de35) and the Verilator bench
runs of mutants_04 ran beside the first 22 minutes, during the layout
stages; nothing else ran beside the sign-off.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  grid         11 of 11 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       3 of 3 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 915 s
   OPEN  electrical   25 of 37 items passed, 919 s
   PASS  slack        75 of 75 items passed, 923 s
   PASS  corners      18 of 18 items passed, 924 s
   PASS  crossings    14 of 14 items passed, 928 s
   PASS  power        3 of 3 items passed, 1718 s
   PASS  lvs          24 of 24 items passed, 2132 s
   PASS  drc          3 of 3 items passed, 3664 s
   PASS  exceptions   3 of 3 items passed, 4334 s
   PASS  clocks       32 of 32 items passed, 4334 s
   PASS  constrained  33 of 33 items passed, 4334 s
   PASS  sdc          38 of 38 items passed, 4334 s
   PASS  macros       27 of 27 items passed, 4355 s
   PASS  ir           2 of 2 items passed, 4430 s
   PASS  routing      6 of 6 items passed, 4650 s
   PASS  rtl          7 of 7 items passed, 6048 s
   PASS  mutants      2 of 2 items passed, 6292 s
   FAIL  gatesim      18 of 24 items passed, 7363 s
           fail final/test=lanes: fails from seed3: no verdict after 20 minutes
           fail final/test=drift: fails from seed3, ones: not run, since test=lanes.seed3 had timed out
           fail final/test=payload_unlisted: fails from seed1, seed2, seed3, ones: not run, since test=lanes.seed3 had timed out
           fail final/test=resets: fails from seed1, seed2, seed3, ones: not run, since test=lanes.seed3 had timed out
           fail final/test=bist: fails from seed1, seed2, seed3, ones: not run, since test=lanes.seed3 had timed out
           fail final/test=registers: fails from seed1, seed2, seed3, ones: not run, since test=lanes.seed3 had timed out
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uplink_chip (not signed off): 28 passed; failed: gatesim; open: electrical; not applicable: rebuilt, levels, faults, record

The gate-level runs of the synthesized netlist all passed, the resets run
with history_reset and the drift run with its energy reads among them. On
the final netlist, the workload, startup, frame_bound, phases, relock and
phase_offset runs passed in every start, and the drift run
passed in its seed1 and seed2 starts (2,706 and 2,712 s each), energy reads
included. The lanes run passed in three starts (3,538 to 3,572 s each) and
gave no verdict in the fourth, after which the check skipped the final
netlist's later starts. The lanes run is unchanged since signoff_17, where
it timed out in the same way beside other jobs.

As a stand-in for the starts that the check skipped, the final netlist's
resets run was started by hand with the check's own bench build and
command line (build/signoff/uplink_chip/gatesim/final), seeds 1 to 3 and
all ones: ``BENCH PASS`` in all four, history_reset included, 190 s each.
That is not a sign-off verdict. The final netlist's payload_unlisted, bist
and registers runs, and the drift run's seed3 and all-ones starts, were
not run on this layout.

Own checks
==========

.. code-block:: text

   PASS cell_area: hold buffers 1.00%, utilization 55.91%
   PASS four_state: no control output unknown after reset
   FAIL stagger: groups 1.974 ns apart at fast
   PASS scan_shift: 8 chains (lengths 769 770 769 769 769 769 761 762) shift, capture and shift again
   PASS ir_shift: VDD 7.22 mV, VSS 4.64 mV at 1.25 times the shift power, limit 24 mV (extracted)
   PASS check_spares: 36 clusters, 612 cells placed and tied, 0 in use, 72 flops on their group clocks, 612 cells in the netlist
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop
   PASS compare_views: abstract, pad list and port arcs equal

The spare check's self-test caught the removed spare cell, the spare flop's
scan enable on a tie and the spare listed as taken but still tied. The
views comparison's largest port-table moves are 1,376.6, 794.3 and
511.2 ps at the slow, typical and fast corners, as in signoff_17.

Figures
=======

Every figure equals signoff_17's: setup func and bist +0.124 / +3.004 /
+4.513 ns (slow / typ / fast), shift +2.423 ns and capture +3.496 ns
(slow), hold +0.332 / +0.193 / +0.109 ns; utilization 55.91%, cell area
903,475 um2, 49,138 cells by sign-off's count (``synth_cells``) and 58,226
placed; workload power 30.19 mW, IR drop 4.28 mV; coverage 99.35% of lines
and 97.95% of branches; the default mutant draw 29 of 30 and 18 of 20,
with the same three survivors (``rtl/filter_bank.v:318``,
``rtl/symbol_timing.v:166``, ``rtl/hop_predictor.v:669``). The stagger
check's separation is 1.974 ns against 2.0 ns (listed); no attempt was
made on it.
