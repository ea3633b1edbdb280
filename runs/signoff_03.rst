==========
signoff_03
==========

The third whole sign-off run, and the first to finish: every check ran in
all four modes at the slow, typical and fast corners and wrote report.json.
The layout is the one that ``make final`` built at commit 790b041. Its routed
database equals that of signoff_02 (the same flow scripts, constraints and
netlist; the stages after synthesis were rebuilt because comments in the
constraints changed their input hashes, and gave the same wires, timing and
own-check figures). What is new is the fill: ``flow/fill.py`` adds 1 to 4 um
metal tiles on Metal2 to Metal5 between the wires and the kit's tiles.

The run left out the kit's extra rules (``decks.extra_rules = false``), as
a release does above 10,000 cells; it took 44 minutes on the shared machine,
against well over an hour with them in signoff_02, which never finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass (bench 15 of 15; gatesim 24 of 24; lines 98.9%, branches
       97.2%; mutants 90% and 90%, every survivor listed in signoff/pending)
   * - equiv, rtl, structure, placement, grid, antenna, macros
     - pass (rtl: 460 of 19,172 compare points rest on 20,000 random cycles)
   * - power, ir
     - pass: 52.5 mW for the workload; VDD 0.483% (5.80 mV), VSS 0.285%
       (3.42 mV), limit 1.6%
   * - crossings, parasitics, corners, constrained, exceptions, clocks, sdc
     - pass
   * - slack
     - 75 of 75 pass
   * - electrical
     - open as listed: 25 of 37, every miss is MISO's pad pin at 10.25 pF
   * - routing, lvs
     - pass
   * - drc
     - the deck passes (591 rules and density, no marker); the check failed
       only because the density row in signoff/pending had nothing left
       under it, and the row was removed
   * - goals
     - pass (window cycles 4,096)
   * - record
     - error: runs/signoff.csv did not exist yet; the run was repeated with
       ``--record`` (below)

The repeat, on the same layout after the density row was removed from
signoff/pending, ran with ``--record`` and wrote runs/signoff.csv. Every figure in
report.json but the RTL simulation's wall time equalled the first run's, and
every check's result too, but drc, which passes now that the row is gone,
and record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2257 s
   OPEN  electrical   25 of 37 items passed, 1282 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN uplink_chip (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts from the console log:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1564 s
   OPEN  electrical   25 of 37 items passed, 1735 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
   PASS  slack        75 of 75 items passed, 1738 s
   PASS  lvs          25 of 25 items passed, 2428 s
   PASS  routing      6 of 6 items passed, 2478 s
   FAIL  drc          3 of 4 items passed, 2639 s
           fail pending/*: nothing fails under the pending row uplink_chip:drc:*: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 951 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   figures: ... die_area_um2=5.4616e+06 core_area_um2=2.6751e+06 cell_area_um2=8.8867e+05 power_mw=52.542
            period_ns=7.5 setup_slack_ns=0.32949 hold_slack_ns=0.051825 ...
   SIGNOFF FAIL uplink_chip (not signed off): 27 passed; failed: drc, record; open: electrical

Worst slack by mode and corner (report.json's figures
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``, in ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - +0.462
     - +0.115
     - +3.074
     - +0.077
     - +4.521
     - +0.052
   * - shift
     - +0.329
     - +0.206
     - +7.033
     - +0.107
     - +8.544
     - +0.052
   * - capture
     - +4.052
     - +0.115
     - +7.033
     - +0.077
     - +8.544
     - +0.052
   * - bist
     - +0.462
     - +0.115
     - +3.074
     - +0.077
     - +4.521
     - +0.052

Metal density: with the kit's metal fill alone, the deck of signoff_02
marked 27 windows of 800 um under the 25% local minimum (9 on Metal2, 7 on
Metal3, 5 on Metal4, 6 on Metal5; the lowest, Metal2 at (400, 1200) um, at
20.23%). With the finer fill the deck marks none.

The own checks on the same database (``make checks``) gave the figures of
signoff_02 unchanged: hold buffers 0.56% and utilization 55.59%; stagger step
2.923 ns, separation 2.033 ns, dead-period margin 6.817 ns; eight chains of
745 to 753 flops shift, capture and shift again; shift IR drop VDD 6.65 mV
and VSS 4.63 mV against 24 mV; no control output unknown after reset.

Die outline at 56% utilization, from the run's figures: core 1,634.4 by
1,636.7 um (2,675,088 um2), die 2,337 um square (5,461,569 um2).
