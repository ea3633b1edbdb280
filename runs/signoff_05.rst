==========
signoff_05
==========

The whole run that release 1.0 lacked: ``make FLOW_THREADS=8 signoff`` from
a clean clone of commit 8a37e4f with an empty build folder. Against the
release (3b12fa7) that commit holds the crossings entry fixed after the
release (6b7cfe7), runs/signoff.csv with the release layout's figures, and
three bench cases: steady_carrier, which fails a chip that lets every
unlocked decision move a window (doc/design_review.rst, T5), long_lock,
which keeps a lock past frame 19 and reads the hop history of its last four
frames, and symbol history reads in the workload case that meet the
correlator's row reads. Nothing that the layout reads changed, and the
layout came out as in signoff_04: the routed netlist has the same SHA-256
(ad06beca...371f) and the ECO the same figures (a setup miss of 0.144 ns by
the flow's extraction, 12 cells resized or moved, 36 nets routed again).
The run took 100 minutes from 11:50: 28 to the GDS (beside a CI run), 2 for
the views, 58 for sign-off and 12 for the own checks.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 68 s
           note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    14 of 14 items passed, 1608 s
   OPEN  electrical   25 of 37 items passed, 1623 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  slack        75 of 75 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 3111 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The verdict is ``SIGNOFF OPEN`` with one open row, MISO's pad pin, in each
of the four modes at the three corners (10.25 pF at slow, 10.24 pF at
typical and fast, against 10 pF; run record miso_pad). Every other check
passes, so the layout is signed off except for that row. Crossings and
record, the two failures of signoff_04, pass.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff_04 (3b12fa7)
     - signoff_05 (8a37e4f)
   * - crossings
     - 13 of 14 (configuration entry)
     - 14 of 14
   * - record
     - 12 of 17 (signoff_03's figures)
     - 17 of 17
   * - electrical
     - open, MISO only
     - open, MISO only
   * - setup slack, func and bist, slow
     - +0.119 ns
     - +0.119 ns
   * - setup slack, shift, slow
     - +0.138 ns
     - +0.138 ns
   * - hold slack, fast (func, shift, capture, bist)
     - +0.019 ns
     - +0.019 ns
   * - bench runs, in all
     - 15 of 15, 64 s
     - 15 of 15, 76 s (the new cases add about 6 s)
   * - lines, branches
     - 99.29%, 97.64%
     - 99.29%, 97.64%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - workload power, drop on VDD and VSS
     - 51.68 mW, 7.17 and 3.15 mV
     - 51.66 mW, 7.17 and 3.15 mV
   * - drc, lvs, routing, antenna, equiv, rtl
     - pass
     - pass

The own checks give the release's figures: hold buffers 0.52% and
utilization 55.38% (cell-area), no control output unknown after reset
(four-state), a stagger step of 2.930 ns with the groups 2.063 ns apart at
the fast corner (0.063 ns of margin) and group skews of 0.122, 0.050, 0.074
and 0.057 ns (stagger), eight chains of 722 to 730 flops that shift,
capture and shift again (scan-shift), and a shift drop of 6.90 mV on VDD
and 4.62 mV on VSS at 1.25 times the shift power (ir-shift).

Not run: the kit's extra DRC rules, which sign-off leaves out above 10,000
cells. The second mutant draw (seed 2), which caught 22 of 30 on these
cases, is not part of sign-off; signoff/pending lists its survivors.
