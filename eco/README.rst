===
ECO
===

Release 1.1 is made by a functional ECO on the routed layout of release 1.0,
so that the die, the pad ring, the pins, the macros and the clock trees stay
as released and the package, the board and the chip's abstract stay valid.
The new RTL is synthesized with the release's settings as usual, and the ECO
stages carry the difference into release 1.0's routed database. ``make
signoff`` builds 1.1 this way: the final stage and the views take the ECO's
database and scan chains.

Start
=====

The start is release 1.0's routed database, rebuilt from the sources of
its own commit (3b12fa7, tag ``v1.0``). ``make release`` unpacks that
commit with ``git archive`` into build/release_1.0/tree and runs the tree's
own ``make FLOW_THREADS=8 eco`` there, so its synthesis script, layout
scripts and Makefile are the ones that made the release. The tree keeps its
own build folder (build/release_1.0/tree/build). The routed netlist is then
written from the tree's database by today's ``flow/routed_netlist.tcl``
into build/release_1.0/routed. The router's result depends on the thread
count, so the count is pinned at the release's 8.

Both netlists are checked against the release, and a rebuild that differs
fails the make and names the stage (synthesis or routed):

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256
   * - synthesized (build/synth/uplink_chip.v in the tree)
     - 6e02eb94541a48a71fb80f9c7053ab97be83103e1dc74b8ef3f702b6e45829fa
   * - routed, physical cells left out
     - ad06beca3e79be350d49fdb4f9f3b36d6a3842f012b2216578ce95a4c93b371f

The ECO stages read the tree's database, synthesized netlist and scan
chains, and the routed netlist. ``make release-1.1`` rebuilds release 1.1
(commit dbb3563) in the same way in build/release_1.1, for sign-off's
frozen check, and ``make release-views-1.1`` runs that tree's own final
stage and views for the views comparison. From an empty build folder
release 1.0 takes about 5 minutes, release 1.1 about 7 and release 1.1's
views about 15 more. The commit must be in the clone's history, so a
shallow clone fails here until it is deepened (``git fetch --unshallow``).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``eco_patch``
     - compares the two synthesized netlists, copies the changed cones into
       the start database, adds and removes registers, sweeps dead logic
   * - ``eco_place``
     - places the new cells with the start's cells locked, stitches new
       registers into the chains, hangs them on clock leaves, and sizes the
       patch on estimated wires
   * - ``eco_route``
     - routes the touched nets incrementally and repairs antennas
   * - ``eco_timing``
     - repair rounds on extracted wires at both corners, each followed by
       routing of what it touched

A pin of a register, macro or pad has changed when its fan-in cone, traced
back to register outputs, macro outputs and pads, computes another function
in the new netlist. Synthesis restructures logic that the RTL did not change,
so cones that differ in structure are compared in a miter, and only those
that SAT sweeping does not prove equal are copied. On the trial change of the
pruner's energy scale, 4,762 of 4,863 restructured pins were proved equal.
Every gate of a changed cone is copied. Only the outputs of registers, macros
and pads of the start are reused, because a start gate that kept its name and
cell through the layout's repair was seen to compute something else.

A new register becomes a scan flop like the others. It joins the group of the
scan flops around it and a chain of that group between two inner flops, so
every chain still begins and ends in group 0. Its clock comes from the nearest
leaf of that group's tree with room under the fanout limit of 8 within 60 um,
else from a copy of the nearest leaf's buffer on that buffer's own parent net.
Reset and scan enable come from the nearest nets of the same kind with room.

The start's cells keep their masters and places in every stage: they are
locked around each legalization and dont_touch during repair, which sizes and
buffers only the patch. ``flow/frozen_except.py`` lists what the ECO adds and
removes, for the ``[frozen]`` table of the sign-off configuration.

Metal-only patch of release 1.2
===============================

``make tie_patch`` carries the first, one-register form of the hop word's
tie rule into release 1.2's final layout with spare cells and metal alone
(eco/tie_rule.tcl). ``make release-views-1.2`` rebuilds that layout from
524bec5 with its netlists' SHA-256 checked, runs its final stage and writes
its views. The script finds the best-hit compare's lowest stage, the parity
select, the best-hit banks' clock-gate enables and the registers by query,
takes 22 cells from the four clusters nearest the compare, cuts their ties,
wires them and routes only the 53 touched nets again. It adds, moves and
resizes no cell, and the final stage places no filler.

The window mark is a spare scan flip-flop on its region's group clock. Its
scan input stays on a tie-low cell and its scan enable on ``scan_en``, so it
is off the chains and loads 0 in every shift; scan can observe its state
only through a second capture, and the chains and the tester's files are
release 1.2's.

The patch is not release 1.3. The design review found that its form leaves
the word with a neighbour in two of the six list orders, and the full rule
needs more multiplexers and XORs than the clusters near the hop predictor
hold (runs/eco_02). ``FLOW_FINAL_FROM=tie_patch FLOW_SCAN_STAGE=tie_patch``
still builds it, with the RTL of commit 7ef72a7 as its reference.
