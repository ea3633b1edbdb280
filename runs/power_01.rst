===============================================
power_01: register clock gating and spare cells
===============================================

This record compares the area and power of release 1.1, as laid out and
signed off in signoff_10, with those of release 1.2, which adds register
clock gating and spare cells. Release 1.2's columns come from its release
run, signoff_11 (commit 524bec5): its final DEF through ``make
area-by-unit`` and its sign-off report.

Area by unit
============

``make area-by-unit`` ran with ``LAYOUT_BUILD`` set to signoff_10's
build folder. It reads the final DEF and the kit's LEF files and writes
build/reports/area_by_unit.rst and .csv, and the first two tables of that
report follow as scripts/area_by_unit.py wrote them, with the release 1.2
column added. A unit is the instance under ``u_core`` that a cell's name
starts with. Synthesis names most logic cells by number alone, so each of
those goes with the unit that most of the cells it drives belong to, and
otherwise with the unit of its drivers. Cells that the layout flow added
(clock tree buffers, scan head delays and output gates, the scan enable
tree, hold and setup repair) form a row of their own. The stagger delay
lines and group muxes are counted as the clock tree of ``u_core.u_clocks``.
The rows of the SRAM wrappers (``u_core.u_sb0`` and the like) hold only the
tie cells that the flow named after their macros.

.. code-block:: text

   area_by_unit: 61,385 standard cells in 16 rows; of 44,814 cells without a unit name, 43,756 take it from their loads (70 of them after a tie), 1,058 from their drivers, 0 from neither
   area_by_unit: standard-cell area 902,948.86 um2 over the components, 902,948.86 um2 as the sum of the table

.. list-table:: Standard-cell area by unit and kind (um2)
   :header-rows: 1

   * - Unit
     - Logic
     - Registers
     - Clock gates
     - Clock tree
     - Scan
     - Repair
     - Spare
     - Tie
     - Total
     - Share
     - Release 1.2 total
   * - ``u_core.u_correlator``
     - 160,290
     - 86,206
     -
     -
     -
     -
     -
     -
     - 246,495
     - 27.3%
     - 239,085
   * - ``u_core.u_filter``
     - 114,458
     - 88,686
     - 123
     -
     -
     -
     -
     -
     - 203,267
     - 22.5%
     - 207,263
   * - ``u_core.u_pruner``
     - 51,725
     - 53,919
     -
     -
     -
     -
     -
     -
     - 105,643
     - 11.7%
     - 101,180
   * - ``u_core.u_host``
     - 30,892
     - 72,487
     -
     -
     -
     -
     -
     -
     - 103,379
     - 11.4%
     - 95,938
   * - ``u_core.u_hop_predictor``
     - 30,578
     - 34,891
     -
     -
     -
     -
     -
     -
     - 65,469
     - 7.3%
     - 62,858
   * - ``u_core.u_test``
     - 12,761
     - 27,094
     -
     - 18
     -
     -
     -
     -
     - 39,873
     - 4.4%
     - 35,918
   * - ``u_core.u_timing``
     - 17,201
     - 11,625
     -
     -
     -
     -
     -
     -
     - 28,825
     - 3.2%
     - 29,237
   * - ``u_core.u_capture``
     - 9,932
     - 8,832
     -
     -
     -
     -
     -
     -
     - 18,765
     - 2.1%
     - 18,159
   * - ``u_core.u_clocks``
     - 316
     - 954
     - 31
     - 642
     -
     -
     -
     - 15
     - 1,958
     - 0.2%
     - 2,595
   * - ``u_core.u_sb1``
     -
     -
     -
     -
     -
     -
     -
     - 740
     - 740
     - 0.1%
     - 740
   * - ``u_core.u_sb0``
     -
     -
     -
     -
     -
     -
     -
     - 740
     - 740
     - 0.1%
     - 740
   * - ``u_core.u_bin0``
     -
     -
     -
     -
     -
     -
     -
     - 472
     - 472
     - 0.1%
     - 472
   * - ``u_core.u_sym0``
     -
     -
     -
     -
     -
     -
     -
     - 472
     - 472
     - 0.1%
     - 472
   * - ``u_core.u_energy``
     -
     -
     -
     -
     -
     -
     -
     - 240
     - 240
     - 0.0%
     - 240
   * - ``u_core.u_hop``
     -
     -
     -
     -
     -
     -
     -
     - 240
     - 240
     - 0.0%
     - 240
   * - added by the flow
     -
     -
     -
     - 15,774
     - 9,963
     - 60,634
     -
     -
     - 86,371
     - 9.6%
     - 78,016
   * - Total
     - 428,151
     - 384,695
     - 154
     - 16,435
     - 9,963
     - 60,634
     - 0
     - 2,918
     - 902,949
     - 100.0%
     - 873,151

Sign-off's ``cell_area_um2`` of 903,084.94 um2 also counts the 25 antenna
diodes (136.08 um2), which the report lists apart with 57,727 decap and
21,230 fill cells, so the two agree to the hundredth. The 61,385 standard
cells and 25 diodes make up sign-off's ``placed_cells`` of 61,410, and the
6,094 registers are its ``registers``.

.. list-table:: Clock gates and registers by unit
   :header-rows: 1

   * - Unit
     - Clock gates
     - Registers behind a gate
     - Other registers
     - Release 1.2
   * - ``u_core.u_correlator``
     - 0
     - 0
     - 1,353
     - 167 gates, 1,287 behind them, 66 others
   * - ``u_core.u_filter``
     - 4
     - 800
     - 596
     - 53, 1,076, 320
   * - ``u_core.u_pruner``
     - 0
     - 0
     - 848
     - 107, 771, 77
   * - ``u_core.u_host``
     - 0
     - 0
     - 1,173
     - 121, 924, 249
   * - ``u_core.u_hop_predictor``
     - 0
     - 0
     - 549
     - 71, 493, 56
   * - ``u_core.u_test``
     - 0
     - 0
     - 438
     - 45, 360, 78
   * - ``u_core.u_timing``
     - 0
     - 0
     - 183
     - 23, 165, 18
   * - ``u_core.u_capture``
     - 0
     - 0
     - 139
     - 16, 113, 26
   * - ``u_core.u_clocks``
     - 1
     - 0
     - 15
     - 2, 4, 11
   * - Total
     - 5
     - 800
     - 5,294
     - 605, 5,193, 901

Only the four filter lanes have gated registers in release 1.1. The fifth
gate, in ``u_core.u_clocks``, switches the SRAM clock and has no register
behind it.

The three largest units
-----------------------

The correlator bank (``u_core.u_correlator``, 27.3%) pays for eight sync
correlators, each scoring a row of the last 64 symbols against its
protocol's chips in one cycle, and for the symbol former's products of two
windows' bins and the rotation of the 128-window history into that row.

The filter bank (``u_core.u_filter``, 22.5%) pays for four lanes, each with
a 24-bit NCO, a quarter-wave sine table and two multiply-accumulates into
35-bit accumulators, so that 64 carriers on both channels are worked in
one window of 4,096 cycles.

The pruner (``u_core.u_pruner``, 11.7%) pays for the energy of every bin,
the threshold test against the carrier's floor and the floor update, and
the hypothesis list, whose one-cycle insert compares a new entry with all
eight entries at once.

The order rests on how the unnamed logic is attributed. The host
(``u_core.u_host``, 11.4%, mostly the SYNC and PROTO registers of the
eight protocols) is only 2,264 um2 behind the pruner. The logic that
compares the host's sync chips with the symbol rows lies between the two
units, and it goes to the correlator because that is where the RTL has it.
A scratch change of the script that took the drivers' unit first moved
about 57,000 um2 from the correlator to the host, which put the filter
bank first, the correlator second and the host third.

Power
=====

The figures come from signoff_10's sign-off report
(build/signoff/uplink_chip/report.json), computed on the bench's workload
run in func mode at the typical corner (``typ_1p20V_25C``), with 100% of
221,399 pins annotated from that run. The groups add up to the total, and
so do internal, switching and leakage power.

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - Figure
     - Report key
     - Release 1.1 (signoff_10)
     - Release 1.2
   * - Total
     - ``power_mw``
     - 54.11
     - 29.10
   * - Registers
     - ``sequential_power_mw``
     - 33.29
     - 10.28
   * - Clock tree and gates
     - ``clock_power_mw``
     - 11.90
     - 9.76
   * - Combinational logic
     - ``combinational_power_mw``
     - 6.71
     - 6.87
   * - SRAM macros
     - ``macro_power_mw``
     - 1.12
     - 1.12
   * - Pads
     - ``pad_power_mw``
     - 1.08
     - 1.08
   * - Internal
     - ``internal_power_mw``
     - 38.89
     - 18.17
   * - Switching
     - ``switching_power_mw``
     - 15.16
     - 10.88
   * - Leakage
     - ``leakage_power_mw``
     - 0.055
     - 0.057

The workload ran for 3,321,680 ns (``workload_ns``) and used 179,728 nJ
(``workload_energy_nj``). Registers take 62% of the power and the clock
tree 22%, while only 800 of 6,094 registers sit behind a gate. This is
what register clock gating in release 1.2 is meant to reduce.

.. list-table:: Area and utilization
   :header-rows: 1

   * - Figure
     - Report key
     - Release 1.1 (signoff_10)
     - Release 1.2
   * - Standard cells and antenna diodes (um2)
     - ``cell_area_um2``
     - 903,085
     - 873,282
   * - SRAM macros (um2)
     - ``macro_area_um2``
     - 598,333
     - 598,333
   * - Core (um2)
     - ``core_area_um2``
     - 2,685,991
     - 2,685,991
   * - Utilization
     - ``utilisation_pct``
     - 55.90%
     - 54.79%

Release 1.1 leaves 2,737 um2 of cell area under the specification's 56%
utilization in this core. Release 1.2 takes 29,803 um2 less with its 605
clock gates (18,661 um2) and 612 spare cells (10,582 um2) in it, and
stands at 54.79%, under the release's 55.0% target.

Release 1.2
===========

Workload power falls from 54.11 to 29.10 mW (46.2% less; the target is
20%). Registers draw 10.28 mW in place of 33.29: 5,193 of the 6,094
registers now sit behind 605 gates (4 to 8 registers each, 600 inferred by
synthesis and the five of the RTL), so a held bank's clock stops and its
feedback multiplexer is gone. The clock tree and gates fall from 11.90 to
9.76 mW: the gates add cells to the tree, but the branches behind closed
gates stop. Combinational power rises from 6.71 to 6.87 mW. The workload
used 96,675 nJ in place of 179,728.

The standard-cell area by kind moves as follows (release 1.1, then 1.2,
from the two area tables): logic 428,151 to 363,969 um2, since the
registers' feedback multiplexers go; registers 384,695 to 384,600; clock
gates 0 to 18,661; clock tree 16,435 to 24,988, since the gated branches
take their own buffers; scan 9,963 to 10,912; repair 60,634 to 56,522;
spares 0 to 10,582; tie 2,918 to 2,918. The three largest units stay the
correlator bank (239,085 um2, 27.4%), the filter bank (207,263, 23.7%) and
the pruner (101,180, 11.6%); each pays for what the section above says.

Open
====

Power by unit was not computed, since the report's figures are for the
whole chip. The shift power, which the IR-drop check uses, is not in these
tables; its IR result is in signoff_11. No further area was recovered at a
unit's cause: the gating met the utilization target, and no unit's
structure was changed.
