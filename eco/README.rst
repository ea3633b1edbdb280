===
ECO
===

Release 1.1 is made by a functional ECO on the routed layout of release 1.0, so
that the die, the pad ring, the pins, the macros and the clock trees stay as
released. The ECO starts from release 1.0's routed database, which ``make
release`` lays out again from the netlist kept here.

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
rebuild took 5 min 23 s on 8 threads.
