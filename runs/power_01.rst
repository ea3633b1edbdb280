===============================================
power_01: register clock gating and spare cells
===============================================

This record compares the area and power of release 1.1, as laid out and
signed off in signoff_10, with those of release 1.2, which adds register
clock gating and spare cells. Release 1.2 has not been laid out yet, so
every release 1.2 column below reads "to come" and will be filled in from
its release run.

Area by unit
============

We ran ``make area-by-unit`` with ``LAYOUT_BUILD`` set to signoff_10's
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come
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
     - to come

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
     - to come
   * - ``u_core.u_filter``
     - 4
     - 800
     - 596
     - to come
   * - ``u_core.u_pruner``
     - 0
     - 0
     - 848
     - to come
   * - ``u_core.u_host``
     - 0
     - 0
     - 1,173
     - to come
   * - ``u_core.u_hop_predictor``
     - 0
     - 0
     - 549
     - to come
   * - ``u_core.u_test``
     - 0
     - 0
     - 438
     - to come
   * - ``u_core.u_timing``
     - 0
     - 0
     - 183
     - to come
   * - ``u_core.u_capture``
     - 0
     - 0
     - 139
     - to come
   * - ``u_core.u_clocks``
     - 1
     - 0
     - 15
     - to come
   * - Total
     - 5
     - 800
     - 5,294
     - to come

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
     - to come
   * - Registers
     - ``sequential_power_mw``
     - 33.29
     - to come
   * - Clock tree and gates
     - ``clock_power_mw``
     - 11.90
     - to come
   * - Combinational logic
     - ``combinational_power_mw``
     - 6.71
     - to come
   * - SRAM macros
     - ``macro_power_mw``
     - 1.12
     - to come
   * - Pads
     - ``pad_power_mw``
     - 1.08
     - to come
   * - Internal
     - ``internal_power_mw``
     - 38.89
     - to come
   * - Switching
     - ``switching_power_mw``
     - 15.16
     - to come
   * - Leakage
     - ``leakage_power_mw``
     - 0.055
     - to come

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
     - to come
   * - SRAM macros (um2)
     - ``macro_area_um2``
     - 598,333
     - to come
   * - Core (um2)
     - ``core_area_um2``
     - 2,685,991
     - to come
   * - Utilization
     - ``utilisation_pct``
     - 55.90%
     - to come

Release 1.1 leaves 2,737 um2 of cell area under the specification's 56%
utilization in this core, and release 1.2's clock gates and spare cells
must fit in it.

Open
====

Release 1.2's layout, its sign-off run and every figure in its columns are
still to come. Power by unit was not computed, since the report's figures
are for the whole chip. The shift power, which the IR-drop check uses, is
not in these tables.
