==========
signoff_12
==========

The release run of release 1.3: ``make FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` from a clean clone with an empty build
folder. The clone was made at 50ebcda and moved to 2d226de, a rewrite of the
same history whose tree is identical (``git rev-parse`` of both trees gives
2932a80), so no file changed under the run. It took 9,935 s from 20:25 on a
machine shared with a second sign-off run for its first hour: every stage
of release 1.3 to the GDS and the views, release 1.2's rebuild, final stage
and views, sign-off and the own checks. ``make FLOW_THREADS=8 release
release-1.1`` then ran in the same clone.

Verdict
=======

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 413 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  frozen       3 of 3 items passed, 836 s
   OPEN  electrical   25 of 37 items passed, 3226 s   (MISO's pad pin, listed)
   PASS  slack        75 of 75 items passed, 3238 s
   PASS  lvs          24 of 24 items passed, 5171 s
   PASS  drc          3 of 3 items passed, 5608 s
   FAIL  rtl          5 of 6 items passed, 5694 s
           fail registers: 16 of 5714 registers' next states differ from the RTL: u_core.u_hop_predictor.best_channel[0],
           u_core.u_hop_predictor.best_channel[1], u_core.u_hop_predictor.write_word[23], u_core.u_hop_predictor.passed_down, ...
           note: 22 registers of the RTL have no partner: u_core.u_hop_predictor.best_protocol[4], ..., u_core.u_hop_predictor.best_carrier[6], ...
           note: 18 registers of the final netlist have no partner: u_core.u_hop_predictor.best_carrier[0][0], ...
   PASS  mutants      2 of 2 items passed, 6330 s
   PASS  gatesim      24 of 24 items passed, 6776 s
   SIGNOFF FAIL uplink_chip (not signed off): 27 passed; failed: rtl; open: electrical
   PASS cell_area: hold buffers 0.89%, utilization 54.92%
   PASS four_state: no control output unknown after reset
   FAIL stagger: groups 1.963 ns apart at fast
   PASS check_spares: 36 clusters, 612 cells placed and tied, 0 in use, 72 flops on their group clocks, 612 cells in the netlist
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.3 does not end as its target asks. Two items fail:

- ``rtl``. The check reads the hop predictor's two-entry arrays
  ``best_carrier`` and ``best_protocol`` as flat vectors, where the netlist
  keeps one register per entry and bit, so 22 RTL and 18 netlist registers
  have no partner, and the registers whose next state reads them are then
  called different. Release 1.2's RTL read those arrays at one index only
  and was paired in full; release 1.3 also reads ``best_carrier[hit_parity]``
  in the tie rule's carrier step. We take this for a fault of the check and
  list it as a ``tool:`` row in signoff/pending. What stands in: ``equiv``
  (the final netlist against the changed RTL's synthesis) passes, the
  gate-level bench on the routed netlist passes with both tie cases, and
  ``make equivalence`` on the placed netlist of the same build (the
  working tree's, whose stages repeat this run's figures) ends
  ``EQUIVALENT`` against the RTL in 24 s. Writing the arrays as vectors
  would avoid the pairing, but it is an RTL change that needs a new layout
  and was not made.
- The own ``stagger`` check: scan groups 2 and 3 lie 1.963 ns apart at the
  fast corner, under the plan's 2.0 ns (step 2.923 ns, limit 2.75, passes;
  skews 0.276, 0.155, 0.144 and 0.174 ns at the slow corner). It stopped
  ``make checks``, so ``scan-shift`` and ``ir-shift`` ran after it in the
  same clone (below).

``frozen`` (pins, pin order and outline against release 1.2's rebuilt
final layout), ``lock``, ``equiv``, coverage, both mutant checks and
``gatesim`` pass. Release 1.2's netlists matched their SHA-256 in the
clone, and so did release 1.0's and release 1.1's.

Against release 1.2
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_11)
     - Release 1.3 (signoff_12)
     - Reason
   * - Setup, func and bist: slow, typ, fast
     - +0.304 ns (slow)
     - +0.250, +3.138, +4.583 ns
     - new layout; the worst path is still the host's read multiplexer
       (read_sync_hi[7] to spi_rdata[28])
   * - Setup, shift: slow, typ, fast
     - +2.200 ns (slow)
     - +2.398, +6.531, +8.208 ns
     - new layout
   * - Setup, capture: slow, typ, fast
     - +2.935 ns (slow)
     - +3.261, +6.531, +8.208 ns
     - new layout
   * - Hold, every mode: slow, typ, fast
     - +0.112 ns (fast)
     - +0.324, +0.188, +0.109 ns
     - the same synchronizer pair in u_test is the worst at each corner
   * - Groups' separation, fast
     - 2.039 ns
     - 1.963 ns (plan 2.0: missed)
     - the new clock tree's group 0 skew (0.276 ns at slow)
   * - Standard-cell area, utilization
     - 873,282 um2, 54.79%
     - 876,773 um2, 54.92%
     - laid out again from synthesis; not a metal-only change
   * - Cells (``synth_cells``), registers
     - 48,044, 6,094
     - 48,616, 6,098
     - the four tie-rule registers; synthesis restructures the rest
   * - Workload power
     - 29.10 mW
     - 29.17 mW
     - new layout; clock 9.97, sequential 10.29, combinational 6.71 mW
   * - Static IR drop, workload
     - 4.05 mV
     - 3.60 mV (0.30%)
     - new layout
   * - Frozen check's figures
     - against release 1.1
     - cells added 8,159, removed 7,695, resized 35,330, moved 48,982,
       nets rerouted 62,808
     - a new layout inside the same die; only pins, pin order and outline
       are held
   * - Coverage, mutants (default draw)
     - 99.30%, 97.67%; 29 of 30, 18 of 20
     - 99.31%, 97.68%; 29 of 30, 18 of 20
     - the new cases cover the tie rule's lines
   * - Mutants, seed 2
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20, the same four survivors as mutants_03
       (``signoff run signoff/uplink_chip.toml --only mutants --seed 2``
       in the working tree, 1,237 s)
     - no new survivor
   * - Views against release 1.2
     - 
     - abstract and pad list equal, port arcs equal; values moved up to
       1.64 ns at slow (MISO after ``rst_n``), every port budget met
     - ``make views-compare``

Not run in the release run itself: the own ``scan-shift`` and ``ir-shift``
checks inside ``make checks``, which stopped at ``stagger``. They ran after
it in the same clone (``make scan-shift ir-shift``, 462 s), beside the
rebuilds of releases 1.0 and 1.1 (699 s):

.. code-block:: text

   PASS scan_shift: 8 chains (lengths 739 740 739 740 739 740 732 732) shift, capture and shift again
   PASS ir_shift: VDD 8.25 mV, VSS 4.53 mV at 1.25 times the shift power, limit 24 mV (extracted)
   release 1.0: synthesis netlist SHA-256 6e02eb94...29fa, as released
   release 1.0: routed netlist SHA-256 ad06beca...371f, as released
   release 1.1: synthesis netlist SHA-256 280a3689...5932, as released
   release 1.1: routed netlist SHA-256 dea528cd...dfec, as released

The chains differ by 8 flops (1.1%), within 5%, and the groups hold 25%
each. The shift case's IR drop is 8.25 mV (7.94 in release 1.2).
