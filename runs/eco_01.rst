======
eco_01
======

The runs of the functional ECO on release 1.0's layout. The first were made
before the 1.1 RTL was merged, on a trial change written for the purpose and
never committed: the pruner's energy without its ``>> 7``, saturated at
2**24 - 1, with the floor update rounded to nearest and clipped at 1, and in
the hop predictor three more lock candidates beside the one it has (56 new
registers). The runs were made with ``make FLOW_THREADS=4 eco_timing`` and
scratch calls of the same scripts, on the database that ``make release``
rebuilt (its routed netlist equals release 1.0's, SHA-256 ad06beca...371f, in
5 min 23 s on 8 threads).

Patch
=====

The new synthesis restructured logic far from the change, so 4,938 pins of
registers, macros and pads had cones of another structure. SAT sweeping of a
miter proved 4,780 of them equal, and the patch copied the cones of the rest:

.. code-block:: text

   patch: 60 registers added, 3 removed, 135 boundaries with a changed cone
     (4780 of 4938 restructured pins proved equal), 278 pins rewired, 2987 cells copied
   eco patch: 2987 cells and 60 registers added, 3 registers removed,
     1625 cells and 1628 nets swept, 144001 cells before, 145420 after

A first version of the patch reused start gates that kept their name and cell
through the layout. The patched netlist then differed from the new synthesis
on ``u_floor``'s data pins and the ``s3_delta`` registers (110 points). Copying
every gate of a changed cone fixed it: the repaired layout's netlist, with the
scan enables held at 0, is equal to the new synthesis register by register
(equivalence checker, strict mode).

Placement, scan and routing
===========================

The new cells moved 13.3 um from their first places in the median and 279 um
at most, since the rows around the pruner are full. All 56 new hop predictor
registers fell in group 2, whose two chains then reach the 5% bound exactly:

.. code-block:: text

   eco place: group 2 has 1512 flops (25.71%)
   eco place: chain lengths 730 731 758 758 730 730 722 723
   eco place: 60 registers stitched, 10 clock leaf buffers copied

Routing of the 5,223 touched nets ended with no violation and no antenna
fault. On the layout of the pruner change alone, sign-off's placement and
routing checks passed (routing 6 of 6, 37 min), and its frozen check listed
only the expected changes: 946 cells removed (the swept cones and 3
registers) and 7 changes of the clock tree's sinks.

Timing and area
===============

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (eco stage)
     - Trial, routed
     - Trial, after two rounds
   * - setup, func slow (ns)
     - +0.007
     - -4.003
     - -4.000
   * - setup, shift slow (ns)
     - +0.014
     - -0.169
     - -0.039
   * - hold, fast (ns)
     - +0.022
     - +0.014
     - +0.091
   * - cell area (um2)
     - 889,156
     - 922,229
     - 922,983
   * - utilization
     - 55.38%
     - 56.61%
     - 56.64%
   * - hold buffers
     - 0.52%
     -
     - 0.54%

Setup is far from the release's figure, on paths of the trial itself (a
16-bit add and compare of each candidate in front of a priority chain, 50
levels from ``cfg_frame_len`` to ``cand_count_1``). Two things keep the repair
from closing it. The patch's nets route two to three times their half
perimeter around the full rows of the centre column (``net20778``: 184 um of
half perimeter, 398 um routed), and the repair's own timing of the nets it
changes reads far better than the extracted wires, so each round is taken
back (-0.166 ns in its own steps, -4.004 ns timed in full).

Utilization is over the 56% cap already after the patch (56.02%, 906,237 um2)
and rises by 16,000 um2 in the sizing ahead of routing. Release 1.0 leaves
16,650 um2 under the cap, which the trial's copied cones and 60 scan flops
take on their own.

Release 1.1 RTL
===============

The same flow on the merged 1.1 RTL (pruner, hop predictor and
``FLOOR_INIT``), with every ECO stage on 8 threads. Synthesis gave 56,726
standard cells here (release 1.0: 55,154). The first patch copied every
changed cone from its boundaries:

.. code-block:: text

   patch: 92 registers added, 20 removed, 566 boundaries with a changed cone
     (4614 of 5203 restructured pins proved equal), 773 pins rewired, 7202 cells copied
   eco place: no chain of group 2 takes u_core.u_hop_predictor.candidate_last[2][0] within 5%

The removed registers are ``track_window``, ``track_count`` and the top bit
of ``s3_energy`` and ``s4_energy``. Much of the copy redid logic that the
start still holds, such as the hypothesis list's compares, which read
``s4_energy[24]``. The patch now simulates both netlists on random values of
the boundaries, takes a start net wherever SAT sweeping proves it equal to
a new gate (or its complement, through an inverter), and ties the outputs of
removed registers to 0 for the start logic that still reads them. Gates that
the patch leaves dead are not taken. Taking them as well copied only 3,793
cells but swept 2,274 instead of 4,607, and left about 2,700 um2 more, because the
start's gates were sized for its own paths.

The chains now take new registers up to six flops over the mean length, in
the nearest group with room, so that 43 new registers went to group 0, 17
to group 1, 28 to group 2 and 4 to group 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Copy of whole cones
     - Proved start gates reused
   * - cells copied
     - 7,202
     - 5,758 (1,356 start nets reused, 45 through an inverter)
   * - cells swept
     - 4,588
     - 4,607
   * - cell area after the patch (um2)
     - about 917,000
     - 905,756
   * - utilization after the patch
     - about 56.4%
     - 56.00% (66 um2 under the cap)
   * - utilization after sizing on estimated wires
     - not reached
     - 56.86% (928,811 um2)
   * - setup, func slow, estimated wires (ns)
     - not reached
     - -8.898 before sizing, -4.105 after
   * - chain lengths
     - 758 at the bound
     - 731 744 744 744 716 730 744 744 (3.9%)
   * - hold buffers
     -
     - 0.49%

The patch alone fits the cap, with nothing to spare for timing. The
worst path after sizing is new hop predictor logic, from
``candidate_last[2][1]`` to ``candidate_valid[2]``: about 80 stages and
10.3 ns of data path against the 7.5 ns clock, launched 1.0 ns late (clock
at 2.695 ns, capture at 1.674 ns). That register went to group 0 on
``clknet_leaf_69``, with its reset net 193 um away. The repair sizes every
failing cell of the patch, so the 23,000 um2 of sizing follow from the
size of the miss. Closing this path needs the hop predictor's new flops
kept on their own group's leaves and its compare chain placed together, and
likely more area than the 66 um2 that is left, so the 1.1 RTL probably
cannot be laid out within 56% through this ECO unless the hop predictor's
logic becomes shallower.

Outcome
=======

The 1.1 patch fits the cap only before any repair, and the repair that its
setup miss calls for takes it to 56.86%. The layout of release 1.1 was
therefore built again from synthesis inside release 1.0's frozen core, die,
pad ring and pins (run record signoff_08), and the ECO stages stay in the
flow (``make eco_timing``) for a smaller change. That layout did not fit
the cap either (56.27%), so the 1.1 RTL as it stands needed about 7,300 um2
less cell area in this die, whichever way it is laid out. The layout from
synthesis then fitted at 55.90%, with the clock tree built from inverters
and buffers as release 1.0's and synthesis at its highest effort (run
records signoff_09 and signoff_10). The ECO was not tried again with that
synthesis.

Not run
=======

Routing, the repair rounds and the final stage on the 1.1 patch, the
whole sign-off on an ECO layout, the ``[frozen]`` table, the views, the
scan shift simulation of the new chains and the stagger check. The frozen,
equivalence and own checks ran on the trial builds only.
