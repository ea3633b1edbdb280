eco_02
======

Release 1.3 was to carry the hop word's tie rule into release 1.2's routed
layout by metal alone, from the spare reserve (doc/plan.rst, Spare cells).
Three forms of the patch were worked out. The first was built and routed, the
other two were counted against the reserve near the hop predictor. None
carries the rule as the design review's sixth table requires it, so release
1.3 is laid out again from synthesis inside release 1.2's die, pad ring and
pins (``signoff/pending``, ``eco_metal_only_release_1_3``).

Start
-----

``make release-views-1.2`` rebuilds release 1.2 from 524bec5 in
build/release_1.2. Its netlists repeat byte for byte from one rebuild to the
next (synthesized 170ac56f...d2b1, routed 25cc16e2...3a0c), and its layout
repeats signoff_11's flow figures: setup +0.240 ns and hold +0.112 ns after
repair, 47,976 synthesized cells. The SHA-256 were first taken here, since
release 1.2's own run kept none, and ``make release-1.2`` now checks them.

Attempt 1: window mark, 22 spare cells (built)
----------------------------------------------

The first form of the rule (commit 7ef72a7) kept one register, the window
mark: a tying hit two carriers (mod 4) from the best marks the window, and a
later tying hit an odd number of carriers away then takes the best. The
synthesized best-hit compare is a ripple whose lowest stage is one
``a221oi`` computing ``h0 & ~b0``; eco/tie_rule.tcl replaces that node by
``h0 & ~b0 | take & (h0 | ~b0)``, which turns the compare into
``hit_score >= best_score`` wherever the rule takes a tie. The script finds
that cell, the parity select, the two clock-gate enables of the best-hit
banks and every register by query, and stops if any is missing.

``make tie_patch`` (then ``make final``) took 22 cells from four clusters
and routed 53 nets again, with no cell added, moved or resized and no filler
placed by the final stage (``Placed 0 filler instances``):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Distance from the compare
     - Cells taken
   * - spare_c22
     - 79 um
     - buf_8, mux2, xor2, sdfrbpq (the mark), 2 nand2, 2 nor2, a21oi,
       2 inv, o21ai
   * - spare_c23
     - 67 um
     - mux2, xor2, 2 nor2, nand2, inv, a21oi
   * - spare_c14
     - 154 um
     - mux2, xor2
   * - spare_c13
     - 125 um
     - mux2

The 22 new nets have 2,227 um of wire, the longest 404 um (the parity select
through the buf_8 to four multiplexers); 19 functional nets gained loads and
have 3,774 um after rerouting. The first version took hit_parity at the end
of its repair chain and read -0.477 ns at global route. Taken at its source
through the buf_8, and with ``better`` entering the mark's last cell, the
flow's extracted timing read:

.. code-block:: text

   slow    setup_wns 0.112  hold_wns 0.336    (release 1.2: 0.240, 0.336)
   fast    setup_wns 4.497  hold_wns 0.112
   worst:  u_capture.win_count[1] -> spare_c22_sdfrbpq_0 (the mark)  +0.1124

No antenna violation and no routing violation were left. This layout was
not signed off: the design review's sixth table (T1) then showed that the
form itself falls short. With the carrier listed between its two neighbours
(19, 20, 21 at one score) the first neighbour keeps the word, since the
carrier comes before the window is marked. Two of the six list orders fail,
and such windows occur near every window move (doc/design_review.rst, T1).
T3 found that the query told ``better`` from ``hit_counts`` only by which
input the two gates' ANDs share, which holds for release 1.2's netlist but
was not proved.

Attempt 2: full rule by carrier arithmetic (counted)
----------------------------------------------------

The full rule (commit 71b3dd7) keeps four marks, ties one and two carriers
off on each side, and when a hit two carriers off arrives on the side of a
passed neighbour it makes the carrier between them the best
(``hit_carrier -+ 1``). In spare cells beyond attempt 1 that needs the best
carrier's six bits at the hit's parity (4 more multiplexers), exact steps of
+1, -1, +2 and -2 on six bits (about 6 XORs and 20 other gates), a six-bit
increment or decrement (about 6 XORs and 10 gates), six multiplexers in
front of the best carrier's D pins (their ``hit_carrier`` wires cut, in
both parities) and 3 more registers. Against the reserve:

.. list-table::
   :header-rows: 1

   * - Cells
     - Needed
     - In the 8 clusters within 320 um
   * - mux2
     - 12
     - 8
   * - xor2
     - about 12
     - 8
   * - sdfrbpq
     - 4
     - 16
   * - other gates (inv, nand2, nor2, a21oi, o21ai, buf_8)
     - about 50
     - 72

A multiplexer or XOR built from NAND and NOR gates takes three or four
cells, so the missing ones would take about 16 more cells from clusters 400
um and more away, on the best-hit enable path that read +0.112 ns with 22
cells. The count was made from the RTL's equations, not laid out. Synthesis
of the hop predictor alone (``make synth-unit``) gives 3,327 cells for
release 1.2, 3,400 for the first form and 3,380 for the full rule; flat
synthesis restructures the unit, so the difference says little about a
hand patch.

Attempt 3: storing the passed neighbour (counted)
-------------------------------------------------

The other form keeps the passed neighbour's carrier and protocol (nine bits)
in spare registers and loads it into the best when the far neighbour
arrives. That replaces the arithmetic by nine registers and nine
multiplexers in front of the best's D pins, beside the compares of attempt
2: 13 multiplexers against 8, and the nine registers take five clusters'
flip-flops. It was not laid out either.

Outcome
-------

Release 1.3 lays the full rule out again from synthesis, with
``[frozen]`` holding release 1.2's pins, pin order and outline, as release
1.2 did for 1.1's. eco/tie_rule.tcl and ``make tie_patch`` stay in the
repository as attempt 1, which builds on the rebuilt release 1.2 with
``FLOW_FINAL_FROM=tie_patch FLOW_SCAN_STAGE=tie_patch``. Not run: sign-off
of attempt 1's layout, so neither its frozen check nor its equivalence with
the first form's RTL was judged.
