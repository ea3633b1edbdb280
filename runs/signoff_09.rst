==========
signoff_09
==========

The first release run of release 1.1's layout: ``make FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` from a clean clone of commit c0e5b41 with an
empty build folder, after ``make release`` (release 1.0's routed database,
the frozen check's start) and ``make FLOW_THREADS=8 views`` side by side.
The run took 111 minutes from 22:42: 36 to the views, with release 1.0's
rebuild in parallel (its routed netlist equal to release 1.0's, SHA-256
ad06beca...371f), 63 for sign-off, 11 for the own checks and 1 for the
comparison of the views with release 1.0's. It ends ``SIGNOFF FAIL`` on
sign-off's ``rtl`` check alone, and the comparison of the views failed on a
comment line; both are mended in commits b0da286 and f422d13, and the
release run of those commits is signoff_10.

Release 1.1's RTL is laid out again from synthesis inside release 1.0's
core, die, pad ring and pins, as in signoff_08, since the functional ECO on
release 1.0's layout did not fit (run record eco_01). Three changes of the
flow since signoff_08 (117d736) mend what that run missed:

- The clock tree's cells are named (flow/backend_settings.tcl,
  ``cts_cells``): sg13g2_buf_1 to _16 and sg13g2_inv_1 to _16. Left to
  choose, the tree builder kept release 1.1's netlist to buffers alone, so
  that every path from the clock would be alike (its messages CTS-0934 and
  CTS-0946), at 32% more latency: 20,661 um2 of tree cells against release
  1.0's 15,096, and the flop groups 0.64 ns later than the SRAM branch
  allowed, which was signoff_08's shift miss. Release 1.0's tree came out
  the same with the cells named (the same DEF after the tree, and the same
  routed netlist in this run's ``make release``).
- Synthesis runs at the highest effort (tools/synth.tcl). With the tree
  mended alone, a trial build of the same netlist as signoff_08 met timing
  after routing but came to 56.01% utilization (905,986 um2 of cells, 164
  um2 over the cap). At the highest effort synthesis gave 54,749 standard
  cells (the default: 56,726) and 3,171 um2 less cell area after the tree,
  with setup after the tree at +0.546 ns in place of +0.145 ns. A trial at
  the next lower effort gave a smaller netlist too, but its repair after the
  tree spent 0.29% of the area on shift setup into the SRAMs and ended
  larger (907,247 um2 after the tree); the ``area`` goal gave the default's
  netlist unchanged. Release 1.0's netlist stays as it was built
  (tools/release_1.0/synth.tcl).
- The repair after routing (flow/eco.tcl) also repairs hold under its
  0.02 ns margin, not only misses. This layout's routed hold was +0.001 ns
  at the fast corner by the flow's extraction, and sign-off read hold 3 ps
  lower than the flow in signoff_07 and signoff_08. The repair added 45
  cells and rerouted 77 nets, and hold went to +0.090 ns by the flow.
  Release 1.0's repair, at +0.022 ns, is not triggered, and its rebuild
  stays equal.

The trial builds were scratch builds of commit fba16cc with one change
each, not kept; their figures come from the flow's own reports and the
project's ``cell-area`` check.

Verdict
=======

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 748 s
   OPEN  electrical   25 of 37 items passed, 1795 s
   PASS  slack        75 of 75 items passed, 1806 s
   FAIL  rtl          5 of 6 items passed, 3489 s
           fail registers: 11 of 5729 registers' next states differ from the RTL: u_core.u_hop_predictor.any_hit[0], u_core.u_hop_predictor.any_hit[1], u_core.u_hop_predictor.candidate_valid[0], u_core.u_hop_predictor.candidate_valid[2], u_core.u_hop_predictor.candidate_valid[3] and 6 more
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uplink_chip (not signed off): 28 passed; failed: rtl; open: electrical; not applicable: rebuilt, levels
   PASS cell_area: hold buffers 0.52%, utilization 55.90%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.947 ns (limit 2.75); groups 2.104 ns apart at fast, 0.104 ns over the 2.0 ns target; skew of groups 0 to 3 0.074, 0.045, 0.038, 0.056 ns (limit 0.6); dead period margin 9.652 ns (extracted)
   PASS scan_shift: 8 chains (lengths 739 739 739 739 739 739 731 732) shift, capture and shift again
   PASS ir_shift: VDD 6.61 mV, VSS 4.64 mV at 1.25 times the shift power, limit 24 mV (extracted)
   FAIL compare_views: views differ

Every check but ``rtl`` passes, with MISO's listed pad load as the one open
row. The ``rtl`` check compares the netlist with the RTL register by
register. In this netlist ``u_core.u_hop_predictor.candidate_valid[1]`` has
no partner, and the next states of eleven hop predictor registers that read
the four valid bits (``any_hit``, ``candidate_valid``, ``frame_sync``,
``history_stale``, ``locked`` and ``misses``) differ one step at a time.
Synthesis at the highest effort keeps those valid bits in another form. The
netlist is equal to the RTL as a whole: the equivalence proof of the placed
netlist against the RTL, with registers free (``make equivalence``), passed
on the same netlist in a scratch build, and sign-off's own ``equiv`` check
passes. In signoff_08, with the default effort, ``rtl`` passed. The
configuration now lists those valid bits under ``[[retimed]]`` with this
reason (commit b0da286), which leaves what they feed to the check's random
runs.

The comparison with release 1.0's views found the abstract and the port
arcs equal and the pad list different in its first line only, the comment
that names the DEF it was written from (``build/release_1.0/eco`` against
``build/final``). The comparison now skips that comment (commit f422d13).
Both were seen to fail on a pin moved in the abstract, a line added to the
pad list, an arc's timing type changed, a timing model cut short and a
missing view.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_07 (release 1.0.1)
     - signoff_08
     - signoff_09
   * - cells (``synth_cells``), registers
     - 55,186, 6,022
     - 56,758, 6,094
     - 54,781, 6,094
   * - cell area, utilization
     - 889,274 um2, 55.38%
     - 913,111 um2, 56.27%
     - 903,085 um2, 55.90%
   * - setup, func and bist, slow
     - +0.119 ns
     - +0.063 ns
     - +0.342 ns
   * - setup, shift, slow
     - +0.138 ns
     - -0.131 ns
     - +0.065 ns
   * - setup, capture, slow
     - +3.814 ns
     - +3.196 ns
     - +4.319 ns
   * - hold, fast, every mode
     - +0.019 ns
     - +0.030 ns
     - +0.088 ns
   * - clock arrival of ``clk_core``, slow
     - 1.690 ns
     - 2.322 ns
     - 1.719 ns
   * - workload power, VDD and VSS drop
     - 51.66 mW, 7.17 and 3.15 mV
     - 57.11 mW, 6.03 mV
     - 54.11 mW, 5.22 and 3.45 mV
   * - lines, branches
     - 99.29%, 97.64%
     - 99.30%, 97.67%
     - 99.30%, 97.67%
   * - mutants, default draw
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - hold buffers
     - 0.52%
     - 0.39%
     - 0.52%
   * - scan chains
     - 722 to 730
     - 731 to 739
     - 731 to 739
   * - shift power, VDD and VSS drop at 1.25 times
     - 48.60 mW, 6.90 and 4.62 mV
     - 7.20 and 4.55 mV
     - 49.10 mW, 6.61 and 4.64 mV

The worst setup path at the slow corner is in shift mode, +0.065 ns, from
``u_core.u_correlator.sweep_active`` (a group-3 flop, whose clock comes
about 22.2 ns late in shift) into ``u_sym0``'s SRAM, which takes the next
25 ns edge on its own branch 0.3 ns ahead of the flops. It is the same kind
of path as release 1.0's worst shift path (+0.138 ns, ``slot_state[0]``
into ``u_sym0``'s address), 0.073 ns closer. In func mode the worst
setup path is +0.342 ns, ``slot_history[5]`` into a sync correlator's
``hit``. Release 1.0's worst func path, ``cfg_sync_len`` into a sync
correlator's ``low_count`` (+0.119 ns there), reads +0.548 ns here, and its
worst hold path, a pruner register into ``u_bin1``'s data inputs (+0.019 ns
there), reads +0.092 ns, both by the flow's extraction of the final layout.
The worst hold path is now ``u_core.u_filter.bin_re[14]`` into ``u_bin1``,
+0.088 ns.

The frozen check passes on pins, pin order and outline against release
1.0's database. Its figures count the new placement: 9,000 cells added,
9,337 removed, 39,854 resized, 52,381 moved and 69,526 nets routed again,
since nothing inside the core is kept.

.. image:: signoff_09_layouts.png
   :width: 700

Release 1.0's layout (left, signoff_07) and this one (right), each the
final stage's picture (flow/layout_image.tcl) scaled to 700 pixels: the
pads, the macros and the core outline are the same, and only the
placement inside the core differs.
