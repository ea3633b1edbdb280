==========
signoff_06
==========

The last whole run: ``make FLOW_THREADS=8 signoff`` from a clean clone of
commit 23a494a with an empty build folder, 99 minutes from 13:54 (27 to the
GDS, 59 for the views and sign-off, 13 for the own checks), beside a CI run
and other bench runs. Against signoff_05 the commit adds bench cases
only: full_list and moved_quarter, a longer protocols case, hop history
reads in long_lock timed to the core cycle after a frame's conclusion, and
the floor reads of long_lock's first predicted carrier (run record
mutants_02). The layout came out as in signoff_04 and signoff_05, with the
same routed netlist (SHA-256 ad06beca...371f) and the same ECO.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 90 s
           note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
   OPEN  electrical   25 of 37 items passed, 1830 s
   PASS  slack        75 of 75 items passed, 1834 s
   PASS  gatesim      24 of 24 items passed, 2341 s
   PASS  mutants      2 of 2 items passed, 3190 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The verdict is ``SIGNOFF OPEN``, open only on MISO's pad pin (10.25 pF
against 10 pF, in every mode at every corner; run record miso_pad).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_05 (8a37e4f)
     - signoff_06 (23a494a)
   * - setup slack, func and bist, slow
     - +0.119 ns
     - +0.119 ns
   * - setup slack, shift, slow
     - +0.138 ns
     - +0.138 ns
   * - hold slack, fast
     - +0.019 ns
     - +0.019 ns
   * - mutants, all and control (default draw)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - lines, branches
     - 99.29%, 97.64%
     - 99.29%, 97.64%
   * - bench runs, in all
     - 76 s
     - 77 s
   * - workload power, VDD drop
     - 51.66 mW, 7.17 mV
     - 51.66 mW, 7.17 mV
   * - gatesim
     - 24 of 24
     - 24 of 24

The own checks give the figures of signoff_05: hold buffers 0.52%,
utilization 55.38%, no control output unknown after reset, stagger step
2.930 ns with the groups 2.063 ns apart at the fast corner (0.063 ns of
margin) and skews of 0.122, 0.050, 0.074 and 0.057 ns, eight chains of 722
to 730 flops that shift, capture and shift again, and a shift drop of
6.90 mV on VDD and 4.62 mV on VSS.

Not run: the kit's extra DRC rules (left out by sign-off above 10,000
cells). The weak_track case came after this commit (2f94965); its bench,
coverage and mutant figures are in run record mutants_02, and it changes
nothing that the layout reads.
