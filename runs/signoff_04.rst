==========
signoff_04
==========

The release run of release 1.0 (tag ``v1.0``, commit 3b12fa7), with symbol
timing recovery, the three defect fixes, the pad ring derived from the kit's
rules, the flow's extraction brought to sign-off's and the scripted ECO
stage. ``make FLOW_THREADS=8 signoff`` started from a clean checkout of
commit cca9081 and built every stage from synthesis to the GDS and the views
in about 42 minutes. Its sign-off run was stopped a few minutes in, the
checkout was brought to 3b12fa7, which changed only the views script, the
Makefile's IR copy, records and signoff/pending, and ``make FLOW_THREADS=8
signoff`` was started again: every layout stage found its inputs unchanged,
the views stage ran again (now with the typical corner and the netlist with
supply pins), and then came the whole sign-off run in all four modes at the
slow, typical and fast corners (68 minutes on the shared machine) and the own
checks.

The verdict is not a pass, so the chip is not signed off:

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 2173 s
           fail reset/u_core.u_clocks.u_rst_sync.stage2: u_core.u_clocks.u_chip_rst_sync.stage2:
           matches no crossing that an earlier entry has not taken
   OPEN  electrical   25 of 37 items passed, 2229 s
   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL uplink_chip (not signed off): 27 passed; failed: crossings, record;
   open: electrical; not applicable: frozen, rebuilt, levels, faults

Crossings failed on the configuration, not on the design. The reset entry
named the new chip reset's synchronizer, whose output stays inside
``clk_core`` and so crosses nothing; its release from the ``rst_n`` pad is
taken by the pad reset's entry. Commit 6b7cfe7 removes the name, and
``signoff run --only crossings`` on the same layout at that commit passes
14 of 14. Record failed because runs/signoff.csv still holds the figures of
signoff_03, before the RTL changed: 55,186 cells against 53,877, setup slack
0.119 ns against 0.329 ns, and the endpoint and wire counts that follow.
A whole run with ``--record`` writes the new figures; it was not made.
Electrical is open on MISO's pad pin alone, as listed (run record
miso_pad).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass: bench 15 of 15, gatesim 24 of 24, lines 99.29%, branches
       97.64%, mutants 27 of 30 (90%) and control 16 of 20 (80%)
   * - equiv, rtl, structure, placement, grid, antenna, macros
     - pass
   * - power, ir
     - pass: 51.68 mW for the workload; VDD 0.598% (7.17 mV), VSS 0.262%
       (3.15 mV), limit 1.6%
   * - parasitics, corners, constrained, exceptions, clocks, sdc
     - pass
   * - slack
     - 75 of 75 pass; worst setup +0.119 ns (func and bist, slow), shift
       +0.138 ns; worst hold +0.019 ns (fast)
   * - electrical
     - open as listed: every miss is MISO's pad pin at 10.25 pF
   * - routing, lvs, drc
     - pass (the deck's main rules and density; the extra rules left out
       above 10,000 cells)
   * - goals
     - pass: window cycles 4,096, die 5,405,625 um2 against 5,462,000
   * - crossings, record
     - fail, as above

The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - cell-area
     - hold buffers 0.52% of cell area (151 repair cells and 180 chain-head
       delay cells), utilization 55.38%
   * - four-state
     - no control output unknown after reset
   * - stagger
     - step 2.930 ns at the fast corner (at least 2.75), groups 2.063 ns
       apart at fast (0.063 ns over the 2.0 ns target), group skews 0.122,
       0.050, 0.074 and 0.057 ns (at most 0.6), dead period margin 9.750 ns
   * - scan-shift
     - eight chains of 722 to 730 flops shift, capture and shift again
   * - ir-shift
     - VDD 6.90 mV, VSS 4.62 mV at 1.25 times the shift power (limit 24 mV)

The layout: die 2,325 um square (5,405,625 um2), core 2,685,991 um2, 55,154
standard cells after synthesis at ``LANES`` = 4, eight chains of 722 to 730
flops in four groups of 1,456 or 1,457. The flow's own final report reads
func slow setup +0.007 ns and fast hold +0.022 ns, about 0.1 ns below
sign-off's setup, as runs/extraction_01 found. The ECO stage found a setup
miss of 0.144 ns by the flow's extraction, resized or moved 12 cells and
routed 36 nets again, which left +0.007 ns.

The views in build/views: the GDS, the routed netlist with and without
supply pins, the LEF abstract, SPEF and a timing model at the slow, typical
and fast corners, each mode's SDC, the scan hand-off and the tester's scan
definitions, and the workload and shift IR results.
