==========
signoff_13
==========

The release run of release 1.4: ``make -k FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` in a clean clone of 7a00eac. Release 1.2's
rebuild (``make release-1.2 release-views-1.2``) was made first in the same
clone's empty build folder at 674823d, whose release targets are the same;
the clone then moved to 7a00eac, and the run took 9,015 s from 14:37: every
stage of release 1.4 from synthesis to the GDS and the views, sign-off and
the own checks. ``-k`` lets the own checks after a failing one run.

Verdict
=======

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 453 s
   PASS  equiv        6 of 6 items passed, 673 s
   PASS  slack        75 of 75 items passed, 1324 s
   PASS  lvs          24 of 24 items passed, 2477 s
   PASS  drc          3 of 3 items passed, 3476 s
   PASS  rtl          7 of 7 items passed, 5859 s
   PASS  mutants      2 of 2 items passed, 6124 s
   PASS  gatesim      24 of 24 items passed, 7028 s
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   PASS cell_area: hold buffers 0.98%, utilization 54.94%
   PASS four_state: no control output unknown after reset
   FAIL stagger: groups 1.967 ns apart at fast
   PASS scan_shift: 8 chains (lengths 749 750 749 749 749 749 741 742) shift, capture and shift again
   PASS ir_shift: VDD 10.34 mV, VSS 4.57 mV at 1.25 times the shift power, limit 24 mV (extracted)
   PASS check_spares: 36 clusters, 612 cells placed and tied, 0 in use, 72 flops on their group clocks, 612 cells in the netlist
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop
   PASS compare_views: abstract, pad list and port arcs equal

Sign-off ends open on MISO's pad load alone, the row that every release
has carried (signoff/pending). The rtl check now pairs every register:
release 1.4 keeps the hop predictor's best carrier and protocol in one
register per frame parity, and the check (version 1.6d) passes, so the
``tool:`` row of release 1.3 is closed. The own stagger check fails as in
release 1.3: groups 2 and 3 are 1.967 ns apart at the fast corner against
the plan's 2.0 ns, with steps of 2.894 to 3.007 ns and group skews of
0.139 to 0.241 ns (listed). No attempt was made on it in this release.

Figures against release 1.3
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff_12)
     - Release 1.4
   * - Setup func and bist, slow / typ / fast
     - +0.250 / +3.138 / +4.583 ns
     - +0.508 / +3.189 / +4.604 ns
   * - Setup shift, capture, slow
     - +2.398, +3.261 ns
     - +2.351, +3.579 ns
   * - Hold, slow / typ / fast
     - +0.324 / +0.188 / +0.109 ns
     - +0.306 / +0.201 / +0.115 ns
   * - Utilization, hold buffers
     - 54.92%, 0.89%
     - 54.94%, 0.98%
   * - Cells (synth_cells), cell area
     - 48,616, 876,773 um2
     - 48,040, 877,259 um2
   * - Workload power, IR drop
     - 29.17 mW, 3.60 mV
     - 29.55 mW, 3.16 mV; shift 10.34 mV
   * - Coverage lines / branches
     - 99.31 / 97.68%
     - 99.32 / 97.86%
   * - Mutants (default draw)
     - 29 of 30, 18 of 20
     - 29 of 30 (96.7%), 18 of 20 (90%)
   * - Groups' separation, fast
     - 1.963 ns
     - 1.967 ns
   * - Scan chains
     - 732 to 740
     - 741 to 750 flops

``views-compare`` against release 1.2: abstract (29,290 bytes), pad list
and the port arcs at every corner equal; the largest moves of table values
are 1.459 ns at slow, 0.790 ns at typ and 0.488 ns at fast. The layout
picture beside release 1.2's, both from this run, is
runs/signoff_13_layouts.png.

Not run: the second mutant draw and the rebuilds of releases 1.0 and 1.1
(``make release release-1.1``), for want of time in this run.
