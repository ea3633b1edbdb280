==========
signoff_08
==========

Release 1.1's RTL laid out again from synthesis inside release 1.0's core,
die, pad ring and pins, from a clean clone of commit 117d736 with an empty
build folder: ``make release`` (release 1.0's routed database, the frozen
check's start) and ``make FLOW_THREADS=8 views`` side by side, then ``make
FLOW_THREADS=8 signoff``. The functional ECO on
release 1.0's layout had gone over the 56% utilization cap before any
repair and missed setup by 4.1 ns (run record eco_01), so this run takes
the fallback that the ECO left: a new placement of the whole core, with
the floorplan keeping release 1.0's core side (flow/settings.tcl,
``core_side_frozen``) rather than sizing the core from the larger netlist.
The run took 85 minutes from 19:59: 19 to the views (release 1.0's
rebuild in parallel, its routed netlist equal to release 1.0's by
SHA-256), 66 for sign-off. The own checks stopped at the first that
failed; the other four were then run alone on the same build
(``make -k four-state stagger scan-shift ir-shift``).

Verdict
=======

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 604 s
   OPEN  electrical   25 of 37 items passed, 1849 s
   FAIL  slack        74 of 75 items passed, 1854 s
           fail setup/shift/slow_1p08V_125C: -0.13104 ns (at least 0), u_core.u_correlator.slot_state[0]$_DFFE_PN0P_/Q to u_core.u_sym0.u_mem/A_ADDR[3]; 4 of 7329 endpoints miss, by 0.2999 ns in all
   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL uplink_chip (not signed off): 28 passed; failed: slack, record; open: electrical; not applicable: rebuilt, levels, faults
   FAIL cell_area: utilization is 56.27%

Release 1.1 is not signed off. Three things fail besides MISO's listed
pad load:

- Setup in shift mode at the slow corner misses by 0.131 ns on four SRAM
  address pins of ``u_sym0`` and ``u_sym1``, launched by
  ``slot_state[0]``, a correlator flop in scan group 3. That group's clock
  comes about 22.6 ns late in shift, and the SRAMs take the next 25 ns
  edge on their own branch. In release 1.0 the same path met at
  +0.138 ns. Here the clock tree is built from buffers alone (the tree
  builder reports that it keeps to one cell family so that every path from
  the clock is alike, which adds 32% to its latency), so the flop groups'
  latency grew from 1.67 to 2.31 ns at the slow corner while the SRAM
  branch, on its own gate, grew less and now comes 0.49 ns early in place
  of 0.25.
- Utilization is 56.27% against the 56% limit (own check ``cell_area``):
  913,111 um2 of cells against release 1.0's 889,274, for 56,758 cells
  by sign-off's count against 55,186.
- ``record`` holds the run to runs/signoff.csv, which has release 1.0's
  figures: cell area, power, setup slack, cell count and excepted
  endpoints moved beyond their tolerances. The run was not made with
  ``--record``, since the release is not cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_07 (release 1.0.1)
     - signoff_08
   * - cells (``synth_cells``), registers
     - 55,186, 6,022
     - 56,758, 6,094
   * - cell area, utilization
     - 889,274 um2, 55.38%
     - 913,111 um2, 56.27%
   * - setup, func and bist, slow
     - +0.119 ns
     - +0.063 ns
   * - setup, shift, slow
     - +0.138 ns
     - -0.131 ns
   * - setup, capture, slow
     - +3.814 ns
     - +3.196 ns
   * - hold, fast, every mode
     - +0.019 ns
     - +0.030 ns
   * - clock arrival of ``clk_core``, slow
     - 1.690 ns
     - 2.322 ns
   * - workload power, VDD drop
     - 51.66 mW, 7.17 mV
     - 57.11 mW, 6.03 mV
   * - lines, branches
     - 99.29%, 97.64%
     - 99.30%, 97.67%
   * - mutants, default draw
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - hold buffers
     - 0.52%
     - 0.39%

The frozen check passes on pins, pin order and outline against release
1.0's database, so the package, the board and the abstract's outline stay
valid. Its figures count the new placement (11,546 cells added, 9,844
removed, 51,877 moved, 70,929 nets routed again), since nothing inside
the core is kept. Every other check passes: bench, coverage, equiv, rtl,
gatesim, crossings, exceptions, clocks, sdc, constrained, corners,
parasitics, power, ir, placement, grid, antenna, routing, macros, lvs and
drc.

The other own checks pass on this layout:

.. code-block:: text

   FAIL cell_area: utilization is 56.27%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.910 ns (limit 2.75); groups 2.099 ns apart at fast, 0.099 ns over the 2.0 ns target; skew of groups 0 to 3 0.111, 0.070, 0.069, 0.044 ns (limit 0.6); dead period margin 9.181 ns (extracted)
   PASS scan_shift: 8 chains (lengths 739 739 739 739 739 739 731 732) shift, capture and shift again
   PASS ir_shift: VDD 7.20 mV, VSS 4.55 mV at 1.25 times the shift power, limit 24 mV (extracted)

Hold buffers take 0.39% of the cell area.

A fix for the shift path was tried by hand on a copy of the routed
database, outside the repository: five delay cells in front of the clock
pins of ``u_sym0``, ``u_sym1`` and ``u_hop`` and a hold repair of the ends
it left (8 buffers), after which the flow's extraction read +0.018 ns of
shift setup at the slow corner, func setup unchanged and hold +0.023 ns at
the fast corner. The sym0 read path in func dropped from +0.426 to
+0.102 ns. Sign-off's slack check alone on that database's DEF
(``--only slack``, in a scratch build whose final DEF was that one) passed 75 of
75 items: shift setup +0.092 ns and func setup +0.066 ns at the slow
corner, hold +0.024 ns at the fast one. That database has no fill and was
not checked further, and the stage is not in the flow. Building the tree from inverters again, as release
1.0's was, or holding the SRAM gate off in shift by case analysis, are the
other ways the diagnosis found; neither was tried. The area needs about
7,300 um2 less cell area in this core, from the hop predictor's new logic
or elsewhere.

Commits after 117d736 add bench cases for the new mutant survivors (run
record mutants_03) and documents; nothing that the layout reads.
