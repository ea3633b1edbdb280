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

``release_1.0/uplink_chip.v.gz`` is release 1.0's synthesized netlist, as
``make synth`` wrote it at tag ``v1.0`` (commit 3b12fa7) with the synthesis
script kept beside the other tool files (tools/release_1.0/synth.tcl). The
layout stages of that commit are the ones in flow/ today, and ``make release``
runs them on this netlist in build/release_1.0 on 8 threads, as the release
did. The router's result depends on the thread count, so the count is pinned.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - synthesized netlist (unpacked)
     - 6e02eb94541a48a71fb80f9c7053ab97be83103e1dc74b8ef3f702b6e45829fa
   * - routed netlist, physical cells left out
     - ad06beca3e79be350d49fdb4f9f3b36d6a3842f012b2216578ce95a4c93b371f

Both are checked in the flow, and a start that differs fails the make. The
rebuild takes about 5 minutes on 8 threads.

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
