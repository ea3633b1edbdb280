==========
signoff_11
==========

The release run of release 1.2: ``make FLOW_THREADS=8 release`` and then
``make FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` from a clean clone of
commit 524bec5 with an empty build folder. The run took 126 minutes from
11:59: release 1.0's rebuild, then every stage to the GDS and the views,
release 1.1's rebuild and views, sign-off (4,280 s) and the own checks.
Release 1.0's synthesized and routed netlists and release 1.1's matched
their SHA-256 (``make release``, ``make release-1.1``). A landing check
(``.ci/run``, empty HOME) on the same commit passed beside it in 981 s.

Verdict
=======

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 597 s
   OPEN  electrical   25 of 37 items passed, 1385 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  slack        75 of 75 items passed, 1395 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 3743 s
   PASS  rtl          7 of 7 items passed, 4014 s
           note: not a full proof: 439 of 18896 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 4280 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   PASS cell_area: hold buffers 0.98%, utilization 54.79%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.945 ns (limit 2.75); groups 2.039 ns apart at fast, 0.039 ns over the 2.0 ns target; skew of groups 0 to 3 0.219, 0.162, 0.161, 0.147 ns (limit 0.6); dead period margin 8.861 ns (extracted)
   PASS scan_shift: 8 chains (lengths 739 739 739 739 739 739 731 732) shift, capture and shift again
   PASS ir_shift: VDD 7.94 mV, VSS 4.63 mV at 1.25 times the shift power, limit 24 mV (extracted)
   PASS check_spares: 36 clusters, 612 cells placed and tied, 72 flops on their group clocks, 612 cells in the netlist
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.2 ends ``SIGNOFF OPEN`` on MISO's listed pad load alone, with
``frozen`` (pins, pin order and outline against release 1.1's rebuilt
layout) and ``lock`` passing and every own check passing. The rtl check
passes without a ``[[retimed]]`` entry, and the structure check takes the
spare cells without an ``[[allow]]`` entry. BIST and its planted fault ran
on release 1.2's routed netlist. The self-test of the spare check printed
its expected ``FAIL`` on a layout with ``spare_c3_nand2_1`` taken out.

Against release 1.1
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff_10)
     - Release 1.2 (signoff_11)
     - Reason
   * - Workload power (``power_mw``)
     - 54.11 mW
     - 29.10 mW (-46.2%)
     - register clock gating: registers 33.29 to 10.28 mW, clock tree
       11.90 to 9.76 mW (run record power_01)
   * - Standard-cell area (``cell_area_um2``)
     - 903,085 um2
     - 873,282 um2
     - the registers' feedback multiplexers go (logic -64,182 um2); gates
       (+18,661), spares (+10,582) and the gated branches' tree
       (+8,553) come in
   * - Utilization
     - 55.90%
     - 54.79%, with the 612 spare cells placed
     - as the area
   * - Cells (``synth_cells``)
     - 54,781
     - 48,044
     - synthesis at the default effort with gating: fewer multiplexers
   * - Setup, func and bist, slow
     - +0.342 ns
     - +0.304 ns (0.038 ns worse: missed, below)
     - the host's register read path
   * - Setup, shift, slow
     - +0.065 ns
     - +2.200 ns
     - registers that feed SRAM inputs go to group 0 (doc/plan.rst, Scan)
   * - Setup, capture, slow
     - (not the worst)
     - +2.935 ns
     -
   * - Hold, every mode, fast
     - +0.088 ns
     - +0.112 ns
     - the repair after routing keeps 0.1 ns of margin
   * - Groups' separation, fast
     - 2.104 ns
     - 2.039 ns (0.065 ns less: missed, below)
     - groups 2 and 3; group skews rose with the gated branches
   * - Group skew, fast
     - 0.074, 0.045, 0.038, 0.056 ns
     - 0.219, 0.162, 0.161, 0.147 ns
     - gated and free branches are balanced coarsely by the tree builder
   * - Hold buffers
     - 0.52%
     - 0.98%
     - more hold repair at the 0.1 ns margin, beside the gates' skew
   * - IR drop, workload (sign-off)
     - 0.435% (5.22 mV)
     - 0.34% (4.05 mV)
     - lower power
   * - IR drop, shift (own check)
     - VDD 6.61, VSS 4.64 mV
     - VDD 7.94, VSS 4.63 mV
     - gates pass shift clocks in test mode; all registers shift
   * - Wire length
     - 3,647,190 um
     - 3,640,261 um
     -
   * - Chains
     - 731 to 739
     - 731 to 739 (1.1%), groups 25.0% each
     - same registers
   * - Coverage, mutants (default draw)
     - 99.30% lines, 97.67% branches, 29 of 30, 18 of 20
     - the same
     - RTL and bench unchanged
   * - Mutants, seed 2
     - 26 of 30, 20 of 20 (mutants_03)
     - 26 of 30, 20 of 20 (``signoff run signoff/uplink_chip.toml --only
       mutants --seed 2`` on 524bec5, 689 s)
     - RTL and bench unchanged; the four survivors are mutants_03's

Two targets missed
==================

Setup in func and bist mode at the slow corner is +0.304 ns, 0.038 ns
under release 1.1's +0.342 ns. The path runs from
``u_core.u_host.u_registers.read_hop_period`` (group 2) to
``u_core.u_host.u_registers.spi_rdata[7]``: the host's read multiplexer,
whose size-1 cells (``sg13g2_nand4_1``, ``sg13g2_nor3_1``,
``sg13g2_nand3_1``, each about 1 ns) and two ``rebuffer`` cells of size 1
drive long wires across the host's spread registers. The host now has 121
gates among its registers, which the placer groups by gate, and the read
path crosses the groups. One attempt only was made at this figure in the
release configuration: an earlier build at synthesis's highest effort and
without spares read +0.548 ns by sign-off, but that effort moves the hop
predictor's candidate valid bits, which the rtl check no longer takes.
Release 1.2 keeps the default effort; the figure is listed in
signoff/pending.

The groups' separation at the fast corner is 2.039 ns, 0.065 ns under
release 1.1's 2.104 ns and 0.039 ns over the plan's 2.0 ns. It is set by
groups 2 and 3 (steps 2.975 ns, latest flop of group 2 at 6.986 ns against
the earliest of group 3 at 9.902 ns less the step). The groups' own skews
grew from 0.04 to 0.07 ns to 0.15 to 0.22 ns, because the tree builder
balances the branches behind the 605 gates against the free ones
coarsely, and the spread eats into the separation. It is listed in
signoff/pending with the setup figure.

The views
=========

``make views-compare`` (build/views/compare_release_1.1.rpt, the first
two moves of each corner):

.. code-block:: text

   before build/release_1.1/tree/build/views
   after  build/views
   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 1743.6 ps at the tables' first or last point
               irq              clk_core   rising_edge            cell_rise            4.5522..  7.3034 ->   6.2839..  9.0470 ns
               spi_miso         spi_cs_n   combinational          cell_fall            4.5206..  4.5432 ->   5.7762..  5.8069 ns
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at typ: 151 tables, largest move 1102.2 ps at the tables' first or last point
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at fast: 151 tables, largest move 700.4 ps at the tables' first or last point
   PASS compare_views: abstract, pad list and port arcs equal

Every port budget is met in every mode at every corner (sign-off's slack
and clocks checks). ``irq`` and ``frame_lock`` leave the clock up to
1.74 ns later at the slow corner than in release 1.1, still inside their
12 ns budget.

The layout
==========

.. image:: signoff_11_layouts.png
   :width: 700

Release 1.1 (left, signoff_10) and release 1.2 (right, this run's
build/final/layout.png), each scaled to 700 pixels by
scripts/layouts_side_by_side.py. The core, macros and pads are the same.

``--record`` wrote these 15 figures to runs/signoff.csv:

.. code-block:: text

   bench_window_cycles 4096      cell_area_um2 873282       core_area_um2 2.68599e+06
   die_area_um2 5.40562e+06      excepted_endpoints 60955   exceptions 24
   hold_slack_ns 0.111783        max_delays_ns 32.5         multicycles 15
   period_ns 7.5                 power_mw 29.1044           setup_slack_ns 0.304325
   synth_cells 48044             timed_endpoints 61350      wire_length_um 3.64026e+06
