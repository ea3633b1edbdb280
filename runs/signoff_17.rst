==========
signoff_17
==========

The second release run of release 1.7: ``make -k FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` in a clean clone of 897a8f3, where the hop
predictor holds its per-parity tallies and best-hit fields in even and odd
registers (run record signoff_16), with an empty build folder and the
locked limits beside it, from 03:06 on 2026-12-26. It built every stage
from synthesis to the GDS and the views inside release 1.2's die, pad ring
and pins, release 1.2's layout and views, then ran the whole sign-off
(from 03:22 to 05:14) and the own checks. Synthesis gave 49,070 cells by
its own count (49,138 by sign-off's), and the routed repair ended at setup
+0.087 ns and hold +0.110 ns at the slow and fast corners. Other jobs ran
on the machine beside the sign-off: a second mutant draw, two landing
checks and the search for the case five_windows.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  frozen       3 of 3 items passed, 285 s
   OPEN  electrical   25 of 37 items passed, 1414 s
   PASS  slack        75 of 75 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 2354 s
   PASS  ir           2 of 2 items passed, 4080 s
   PASS  lvs          24 of 24 items passed, 4597 s
   PASS  rtl          7 of 7 items passed, 5666 s
           note: not a full proof: 382 of 19569 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 5858 s
   FAIL  gatesim      17 of 24 items passed, 6698 s
           fail final/test=lanes: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=phase_offset: ... not run, since test=lanes.seed1 had timed out
           (and the same for drift, payload_unlisted, resets, bist and registers)
   SIGNOFF FAIL uplink_chip (not signed off): 28 passed; failed: gatesim; open: electrical;
   not applicable: rebuilt, levels, faults, record
   PASS cell_area: hold buffers 1.00%, utilization 55.91%
   PASS four_state: no control output unknown after reset
   FAIL stagger: groups 1.974 ns apart at fast
   PASS scan_shift: 8 chains (lengths 769 770 769 769 769 769 761 762) shift, capture and shift again
   PASS ir_shift: VDD 7.22 mV, VSS 4.64 mV at 1.25 times the shift power, limit 24 mV (extracted)
   FAIL check_spares: spare_c4_sdfrbpq_0/SCE is on net6368, which reaches no scan enable of the design's flops

(The checks not shown passed as well: size, structure, placement, antenna,
grid, parasitics, corners, power, routing, clocks, constrained, exceptions,
sdc, macros, goals.) The rtl check now pairs every register of the hop
predictor; the configuration still lists ``best_channel*`` under
``[[retimed]]``, and the check was not run without it.

The gate-level runs of the synthesized netlist passed, and so did those of
the final netlist up to the lanes run, whose first start gave no verdict
within the check's 20 minutes; the check then skipped the final netlist's
later runs. In signoff_16, on the same cases and a layout of the same RTL
but for the hop predictor's register names, the lanes run passed at gate
level in every start, with fewer jobs beside it; its first start took
3,139 s there, since the lanes run has grown to six cases, the longest of
28 frames (``lock_missed_tones``). The gate-level check was
started again alone on this layout (``signoff run ... --only gatesim``) at
05:20; it had not ended when this record was written, with the final
netlist's lanes runs still going after 24 minutes.

The spare check of 897a8f3 failed as in signoff_16; with the refined check
of cbd7fda (``scripts/check_spares.py``), which follows scan_en through
buffers, delay cells and inverter pairs, this layout passes (``PASS
check_spares: 36 clusters, 612 cells placed and tied, 0 in use, 72 flops
on their group clocks, 612 cells in the netlist``), and its self-test
catches a spare flop's scan enable moved onto a tie.

Figures against release 1.6
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (signoff_15)
     - Release 1.7
   * - Setup func and bist, slow / typ / fast
     - +0.676 / +3.196 / +4.594 ns
     - +0.124 / +3.004 / +4.513 ns
   * - Setup shift, capture, slow
     - +2.566, +3.546 ns
     - +2.423, +3.496 ns
   * - Hold, slow / typ / fast
     - +0.324 / +0.188 / +0.107 ns
     - +0.332 / +0.193 / +0.109 ns
   * - Utilization, hold buffers
     - 55.67%, 0.94%
     - 55.91%, 1.00%
   * - Cells (synth_cells), routed standard cells, cell area
     - 49,198, 57,956, 896,847 um2
     - 49,138, 58,226, 903,475 um2
   * - Workload power, IR drop VDD / VSS
     - 29.81 mW, 4.82 / 2.51 mV
     - 30.19 mW, 4.28 / 2.46 mV
   * - Shift IR drop at 1.25 times the shift power
     - 8.32 / 4.58 mV (51.00 mW)
     - 7.22 / 4.64 mV
   * - Coverage lines / branches
     - 99.34 / 97.93%
     - 99.35 / 97.95%
   * - Mutants (default draw)
     - 29 of 30 (96.7%), 18 of 20 (90%)
     - 29 of 30 (96.7%), 18 of 20 (90%)
   * - Groups' separation, fast
     - 1.962 ns
     - 1.974 ns
   * - Scan chains
     - 756 to 765 flops
     - 761 to 770 flops

The slow corner's setup slack fell to +0.124 ns; the flow's estimate after
the routed repair was +0.087 ns, against +0.545 ns in signoff_16, whose
synthesis gave 531 cells more. The default mutant draw's survivors are the
three listed before (``rtl/filter_bank.v:318``, ``rtl/symbol_timing.v:166``
and ``rtl/hop_predictor.v:669``, lines 163 and 627 in release 1.6). No
attempt was made on the stagger check's separation in this release
(listed); in signoff_16's layout it passed at 2.040 ns.

Second mutant draw
==================

``signoff run signoff/uplink_chip.toml --only mutants --seed 2`` on a clean
clone of cbd7fda (the RTL of 897a8f3), beside this run: 24 of 30 caught
(80%, against at least 85%; 2 proved equivalent) and 19 of 20 control
mutants. Five survivors are release 1.6's; the sixth is new:

.. code-block:: text

   survivor 4 (all): rtl/symbol_timing.v:279: u_core.u_timing.batch_five inverted

The case ``five_windows`` (1c8e10c, phases run) answers it: a panel whose
chips start 40 samples into the windows asks for a move with four and six
windows in its batch but not with five, so its requests are withdrawn. It
passes on the RTL and fails on a copy with ``batch_five`` inverted (``read
of 0x000d gave 0x00000001, expected 0x00000000``). The draw was not run
again with it. The other six survivors are listed
(``mutants_second_draw_release_1_7``).
