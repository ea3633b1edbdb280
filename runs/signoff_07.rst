==========
signoff_07
==========

The release run of release 1.0.1: ``make FLOW_THREADS=8 signoff`` from a
clean clone of commit 61da3f9 (tag ``v1.0.1``) with an empty build folder.
Against signoff_06 (23a494a) the commit adds the weak_track case, the record
of the second mutant draw and documents, and nothing that the layout reads.
The run took 109 minutes from 17:25: 22 to the GDS, 1 for the views, 65 for
sign-off and 21 for the own checks, beside other simulations and
layout runs that kept the load at twice the cores for its second hour.

The layout is release 1.0's. The routed netlist's SHA-256 is
ad06beca3e79be350d49fdb4f9f3b36d6a3842f012b2216578ce95a4c93b371f, as in
signoff_04 to signoff_06, and every one of sign-off's 120 figures equals
signoff_06's but the bench's own run time (77.8 s against 77.2 s). The
``record`` check holds the run to runs/signoff.csv in all 17 items, so the
run was not made with ``--record``.

Verdict
=======

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 1830 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  slack        75 of 75 items passed, 1833 s
   PASS  mutants      2 of 2 items passed, 3906 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The only open row is MISO's pad pin, 10.25 pF against 10 pF at every corner
of every mode (12 items; run record miso_pad), as listed in
signoff/pending. Frozen, rebuilt, levels and faults have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Figures
   * - lock, design, size, placement
     - 2, 14, 2, 3 of each
     - 55,186 cells (``synth_cells``), 61,750 placed, cell area
       889,274 um2, 55.38% utilization
   * - bench, coverage, mutants
     - 15, 3, 2
     - runs 77.8 s in all; lines 99.29%, branches 97.64%; mutants 27 of
       30 and 17 of 20
   * - gatesim, equiv, rtl, structure
     - 24, 6, 7, 6
     - equiv and rtl compared with ``scan_en`` and ``test_mode`` at 0; rtl
       rests 454 of 18,626 points on random runs
   * - crossings, exceptions, constrained, sdc, clocks, corners
     - 14, 3, 33, 38, 32, 18
     - every listed scheme found; clock arrival of ``clk_core`` at the
       slow corner 1.690 ns
   * - slack
     - 75
     - setup +0.119 ns (func and bist, slow), +0.138 ns (shift, slow),
       +3.814 ns (capture, slow); hold +0.019 ns (fast, every mode)
   * - electrical, parasitics
     - 25 of 37 (open), 3
     - MISO's pad pin 10.25 pF
   * - power, ir
     - 3, 2
     - 51.66 mW on the workload; VDD drop 7.17 mV (0.598%)
   * - grid, macros, antenna, routing, lvs, drc
     - 11, 27, 1, 6, 24, 3
     - 0 router and deck markers; the kit's extra rules not run (over
       10,000 cells)
   * - goals, record
     - 2, 17
     - die 2,325 um square (5,405,625 um2)

Own checks
==========

.. code-block:: text

   PASS cell_area: hold buffers 0.52%, utilization 55.38%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.930 ns (limit 2.75); groups 2.063 ns apart at fast, 0.063 ns over the 2.0 ns target; skew of groups 0 to 3 0.122, 0.050, 0.074, 0.057 ns (limit 0.6); dead period margin 9.750 ns (extracted)
   PASS scan_shift: 8 chains (lengths 730 730 730 730 730 730 722 723) shift, capture and shift again
   PASS ir_shift: VDD 6.90 mV, VSS 4.62 mV at 1.25 times the shift power, limit 24 mV (extracted)

Views
=====

``make views`` built, in build/views: the GDS, the netlist with and without
supply pins, the abstract (LEF), the parasitics (SPEF) and timing models
(Liberty) at the slow, typical and fast corners, the scan group and chain
file, the tester's scan definitions, each mode's constraints and timing
reports, and the workload and shift IR results. Every view but the GDS is
byte for byte signoff_06's. The GDS differs only in the time stamps of its
library and cell records: compared as layouts (473 cells each), the two
are identical.

Not run: the kit's extra DRC rules, as in every release run. The memory
BIST through the TAP was not run again; run record bist_02 ran it on the
same routed netlist.
