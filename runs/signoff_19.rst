==========
signoff_19
==========

The release run of release 1.8: ``make -k FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` in a clean clone of 5d8a893, whose RTL
takes the carrier that a locked frame expects as symbol timing's track at
its first clear head (run record fix_locked_take), with an empty build
folder and the locked limits beside it, from 00:23 on 2026-12-27. It built
every stage from synthesis to the GDS and the views inside release 1.2's
die, pad ring and pins (00:23 to 00:37), release 1.2's layout and views,
then ran the whole sign-off (00:52 to 03:19) and the own checks (to 03:28).
Synthesis gave 49,178 cells by its own count (49,246 by sign-off's), and
the routed repair ended at setup +0.023 ns and hold +0.109 ns at the slow
and fast corners. The model's random runs of fix_locked_take ran beside the
layout (to 00:39), and a landing check (``.ci/run`` on another clone of
5d8a893) from 00:38 to 01:05, beside the layout's end and the sign-off's
first 13 minutes; nothing else ran beside its gate-level runs. An earlier start of the same command on d83afdd was
stopped during synthesis, when the weak runs showed the neighbour taken at
frame position 0 that 5d8a893 mends.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  bench        15 of 15 items passed, 145 s
   PASS  antenna      1 of 1 items passed, 154 s
   PASS  placement    3 of 3 items passed, 290 s
   PASS  grid         11 of 11 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  frozen       3 of 3 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  crossings    14 of 14 items passed, 1237 s
   PASS  parasitics   3 of 3 items passed, 1488 s
   OPEN  electrical   25 of 37 items passed, 1489 s
   PASS  slack        75 of 75 items passed, 1494 s
   PASS  corners      18 of 18 items passed, 1495 s
   PASS  routing      6 of 6 items passed, 1554 s
   PASS  clocks       32 of 32 items passed, 3060 s
   PASS  constrained  33 of 33 items passed, 3060 s
   PASS  exceptions   3 of 3 items passed, 3060 s
   PASS  sdc          38 of 38 items passed, 3060 s
   PASS  drc          3 of 3 items passed, 3339 s
   PASS  lvs          24 of 24 items passed, 4394 s
   PASS  power        3 of 3 items passed, 4633 s
   PASS  macros       27 of 27 items passed, 5816 s
   PASS  ir           2 of 2 items passed, 5925 s
   PASS  rtl          7 of 7 items passed, 8010 s
   PASS  mutants      2 of 2 items passed, 8417 s
   PASS  gatesim      24 of 24 items passed, 8818 s
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical;
   not applicable: rebuilt, levels, faults, record

The one open item is MISO's pad pin, listed in signoff/pending: 10.25 pF
at the slow corner against the tables' 10 pF (run record miso_pad). The
rtl check passes with the hop predictor's ``best_channel*`` still under
``[[retimed]]`` (5,523 of 5,906 registers' next states proved, the rest on
its random runs); it was not run without the listing.

The gate-level check passed every run of both netlists from all four
starts. The final netlist's lanes run took 3,576 to 3,598 s a start; the
startup run, which now plays ``locked_slip`` and ``locked_slip_late``,
1,252 to 1,312 s. signoff_18's lanes starts that passed took 3,538 to
3,572 s, and its fourth gave no verdict.

Own checks
==========

.. code-block:: text

   PASS cell_area: hold buffers 0.85%, utilization 55.60%
   FAIL four_state: exit 1 with no verdict
   FAIL stagger: groups 1.967 ns apart at fast
   PASS scan_shift: 8 chains (lengths 769 770 769 769 769 769 761 762) shift, capture and shift again
   PASS ir_shift: VDD 8.42 mV, VSS 4.69 mV at 1.25 times the shift power, limit 24 mV (extracted)
   PASS check_spares: 36 clusters, 612 cells placed and tied, 0 in use, 72 flops on their group clocks, 612 cells in the netlist
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS compare_views: abstract, pad list and port arcs equal

The four-state start-up check printed its own ``PASS four_state: no
control output unknown after reset``, but the simulator exited 1 on three
errors of the pruner's new assertion ``window_state_held`` in the cycles
before the start-up bench's first reset, where every register is unknown
and the assertion's condition was unknown, not true. 0cf94f8 lets the
assertion fail only on a definite violation, as ``last_bin_to_list``
does; ``make four-state`` then passes on the same RTL. The assertion
changes no synthesized logic (the landing check's synthesis of 0cf94f8
gives a netlist equal to this run's, below), so the layout and every
sign-off figure stand for 0cf94f8.

The BIST self-test reported status 0x401 with the planted fault in
``u_hop``; the spare check's self-test caught the removed spare cell, the
spare flop's scan enable on a tie and the spare listed as taken but still
tied. No attempt was made on the stagger check's separation (listed).
The views comparison's largest port-table moves against release 1.2 are
1,383.0, 894.7 and 585.9 ps at the slow, typical and fast corners.

Figures against release 1.7
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (signoff_17)
     - Release 1.8
   * - Setup func and bist, slow / typ / fast
     - +0.124 / +3.004 / +4.513 ns
     - +0.067 / +3.041 / +4.490 ns
   * - Setup shift, capture, slow
     - +2.423, +3.496 ns
     - +2.452, +2.452 ns
   * - Hold, slow / typ / fast
     - +0.332 / +0.193 / +0.109 ns
     - +0.303 / +0.189 / +0.109 ns
   * - Utilization, hold buffers
     - 55.91%, 1.00%
     - 55.60%, 0.85%
   * - Cells (synth_cells), routed standard cells, cell area
     - 49,138, 58,226, 903,475 um2
     - 49,246, 57,789, 894,984 um2
   * - Workload power, IR drop VDD / VSS
     - 30.19 mW, 4.28 / 2.46 mV
     - 29.77 mW, 3.77 / 2.55 mV
   * - Shift IR drop at 1.25 times the shift power
     - 7.22 / 4.64 mV
     - 8.42 / 4.69 mV (50.80 mW)
   * - Coverage lines / branches
     - 99.35 / 97.95%
     - 99.35 / 97.95%
   * - Mutants (default draw)
     - 29 of 30 (96.7%), 18 of 20 (90%)
     - 29 of 30 (96.7%), 18 of 20 (90%)
   * - Groups' separation, fast
     - 1.974 ns
     - 1.967 ns
   * - Scan chains
     - 761 to 770 flops
     - 761 to 770 flops

The slow corner's worst setup path is the host's read multiplexer
(``read_sync_hi[4]`` to ``spi_rdata[8]``), the path of release 1.2's
listed setup target (``target_func_setup_release_1_1``). The
default mutant draw's survivors are the three listed before
(``rtl/filter_bank.v:318``, ``rtl/symbol_timing.v:175`` and
``rtl/hop_predictor.v:669``; the second is line 166 of release 1.7). The
second mutant draw was not run on release 1.8's RTL, nor were releases
1.0 and 1.1 rebuilt.

runs/signoff.csv holds this run's recorded figures. The layout picture is
doc/layout_final.png; runs/signoff_19_layouts.png sets it beside release
1.2's, rebuilt in the same run (both from ``make final``'s picture, scaled
by scripts/layouts_side_by_side.py).
