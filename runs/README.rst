====
Runs
====

Every layout run that decided something, newest last. runs/signoff.csv holds
the main figures of the last recorded sign-off run; ``signoff run
signoff/uplink_chip.toml --record`` writes it, and every later run's
``record`` check holds its figures to it. Its figures now come from the
layout of signoff_19 (release 1.8), written there with ``--record``.
Before it they came from signoff_17 (release 1.7; signoff_18 wrote the
same figures), signoff_15 (release 1.6), signoff_14 (release 1.5), signoff_13 (release 1.4), signoff_12 (release
1.3), signoff_11 (release 1.2), from signoff_10 (release 1.1), and before
that from signoff_04 (release 1.0), and signoff_05,
signoff_06 and signoff_07 (release 1.0.1), which rebuilt that layout, held
to them in all 17 items. Slacks are the func
mode at the slow corner (1.08 V, 125 C) with 5% derates and 225 ps of setup
uncertainty, from wires estimated at placement unless the stage says
otherwise; hold is before the clock tree where the stage is ``place``. Area is
the standard-cell area without pads and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`place_01 <place_01>`
     - f8a1c5b
     - place
     - -6.760
     - -10.533
     - -0.355
     - not routed
     - not routed
     - 861,784
     - 54.55%
   * - :doc:`place_02 <place_02>`
     - e2c389e
     - place
     - +0.093
     - 0.000
     - -0.368
     - not routed
     - not routed
     - 865,572
     - 54.50%
   * - :doc:`route_01 <route_01>`
     - 627add8
     - GDS (not clean)
     - +0.375 (func), -0.940 (bist)
     - -537.3 (bist)
     - +0.076 (fast)
     - none
     - 459 router, 163 antenna nets
     - 894,142 (before fill)
     - 55.6%
   * - :doc:`signoff_01 <signoff_01>`
     - b2387aa
     - GDS, whole sign-off
     - slack 72 of 75 items (hold in shift -14.04)
     - not listed
     - +0.076 (fast, func)
     - none (641 edges over reduced capacity, free tracks)
     - 0 router, 0 antenna; deck density misses
     - 885,440
     - 55.5%
   * - :doc:`signoff_02 <signoff_02>`
     - 5e39412
     - GDS, whole sign-off
     - +0.462 (func, slow, sign-off)
     - 0.000
     - +0.052 (fast)
     - none
     - 0 router, 0 antenna; deck not finished
     - 888,675
     - 55.6%
   * - :doc:`signoff_03 <signoff_03>`
     - 790b041
     - GDS with the finer metal fill, whole sign-off
     - +0.462 (func, slow, sign-off)
     - 0.000
     - +0.052 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 888,675
     - 55.6%
   * - :doc:`extraction_01 <extraction_01>`
     - ad948d5
     - final timing and the ECO stage on the layout of signoff_03
     - +0.362 (func, slow; sign-off +0.462)
     - 0.000
     - +0.048 (fast; sign-off +0.052)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 888,675
     - 55.6%
   * - :doc:`signoff_04 <signoff_04>`
     - 3b12fa7 (``v1.0``)
     - release 1.0: clean checkout to the GDS and views, whole sign-off,
       own checks
     - +0.119 (func, slow, sign-off)
     - 0.000
     - +0.019 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 889,274
     - 55.4%
   * - :doc:`signoff_05 <signoff_05>`
     - 8a37e4f
     - clean checkout to the GDS and views, whole sign-off, own checks
       (``SIGNOFF OPEN``, MISO only), with the bench's new cases
     - +0.119 (func, slow, sign-off)
     - 0.000
     - +0.019 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 889,274
     - 55.4%
   * - :doc:`signoff_06 <signoff_06>`
     - 23a494a
     - clean checkout to the GDS and views, whole sign-off, own checks
       (``SIGNOFF OPEN``, MISO only), with the cases of mutants_02
     - +0.119 (func, slow, sign-off)
     - 0.000
     - +0.019 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 889,274
     - 55.4%
   * - :doc:`signoff_07 <signoff_07>`
     - 61da3f9 (``v1.0.1``)
     - release 1.0.1: clean checkout to the GDS and views, whole sign-off,
       own checks (``SIGNOFF OPEN``, MISO only)
     - +0.119 (func, slow, sign-off)
     - 0.000
     - +0.019 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 889,274
     - 55.4%
   * - :doc:`eco_01 <eco_01>`
     - d2aa0a7
     - ECO stages to the repaired routed database, on an uncommitted trial
       change of the pruner and the hop predictor (draft)
     - -4.000 (func, slow, flow's extraction)
     - -364.3
     - +0.091 (fast)
     - none
     - 0 router, 0 antenna
     - 922,983
     - 56.6%
   * - :doc:`eco_01 <eco_01>`
     - c819e8b
     - ECO stages to placement on release 1.1's RTL, sized on estimated
       wires (stopped there: over the utilization cap)
     - -4.105 (func, slow, estimated wires)
     - not read
     - not read
     - none
     - not routed
     - 928,811
     - 56.9%
   * - :doc:`signoff_08 <signoff_08>`
     - 117d736
     - release 1.1's RTL laid out from synthesis in release 1.0's frozen
       die: clean checkout, whole sign-off (``SIGNOFF FAIL``: shift setup,
       record), own checks (utilization over 56%)
     - +0.063 (func, slow, sign-off); -0.131 (shift, slow)
     - -0.300 (shift, slow)
     - +0.030 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 913,111
     - 56.3%
   * - :doc:`signoff_09 <signoff_09>`
     - c0e5b41
     - release 1.1 with the tree's cells named, synthesis at its highest
       effort and hold repaired to a margin after routing: clean checkout,
       whole sign-off (``SIGNOFF FAIL``: ``rtl`` on registers that synthesis
       moved), own checks pass, views comparison failed on a comment line
     - +0.342 (func, slow, sign-off); +0.065 (shift, slow)
     - 0.000
     - +0.088 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 903,085
     - 55.9%
   * - :doc:`signoff_10 <signoff_10>`
     - f422d13
     - release run of release 1.1: clean checkout, whole sign-off
       (``SIGNOFF OPEN`` on MISO's listed row), own checks, views compared
       with release 1.0's
     - +0.342 (func, slow, sign-off); +0.065 (shift, slow)
     - 0.000
     - +0.088 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 903,085
     - 55.9%
   * - :doc:`signoff_11 <signoff_11>`
     - 524bec5
     - release run of release 1.2: clean checkout, register clock gating
       and the spare reserve, whole sign-off (``SIGNOFF OPEN`` on MISO's
       listed row), own checks, views compared with release 1.1's
     - +0.304 (func, slow, sign-off); +2.200 (shift, slow)
     - 0.000
     - +0.112 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 873,282
     - 54.79%
   * - :doc:`signoff_12 <signoff_12>`
     - 2d226de
     - release run of release 1.3: clean clone, the tie rule laid out again
       from synthesis in release 1.2's die, whole sign-off (``SIGNOFF
       FAIL`` on the rtl check's unpaired registers, a listed tool row,
       beside MISO's row), own checks (stagger fails at 1.963 ns), views
       compared with release 1.2's
     - +0.250 (func, slow, sign-off); +2.398 (shift, slow)
     - 0.000
     - +0.109 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 876,773
     - 54.92%
   * - :doc:`signoff_13 <signoff_13>`
     - 7a00eac
     - release run of release 1.4: clean clone, ten RTL faults mended and
       laid out again from synthesis in release 1.2's die, whole sign-off
       (``SIGNOFF OPEN`` on MISO's listed row), own checks (stagger fails
       at 1.967 ns), views compared with release 1.2's
     - +0.508 (func, slow, sign-off); +2.351 (shift, slow)
     - 0.000
     - +0.115 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 877,259
     - 54.94%
   * - :doc:`signoff_14 <signoff_14>`
     - 8055386, 552f50c
     - release run of release 1.5: clean clone, three RTL faults mended and
       laid out again from synthesis in release 1.2's die, whole sign-off
       (first ``SIGNOFF FAIL`` on the rtl check's hop predictor registers;
       with the best-hit channel bits under ``[[retimed]]``, ``SIGNOFF
       OPEN`` on MISO's listed row), own checks (stagger fails at 1.969
       ns), views compared with release 1.2's
     - +0.494 (func, slow, sign-off); +2.284 (shift, slow)
     - 0.000
     - +0.109 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 888,729
     - 55.36%
   * - :doc:`signoff_15 <signoff_15>`
     - 6ea26d4
     - release run of release 1.6: clean clone, three RTL faults mended and
       laid out again from synthesis in release 1.2's die, whole sign-off
       (``SIGNOFF OPEN`` on MISO's listed row), own checks (stagger fails at
       1.962 ns), views compared with release 1.2's; then the rebuilds of
       releases 1.0 and 1.1 (as released) and the second mutant draw (25 of
       30, under 85%)
     - +0.676 (func, slow, sign-off); +2.566 (shift, slow)
     - 0.000
     - +0.107 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 896,847
     - 55.67%
   * - :doc:`signoff_16 <signoff_16>`
     - 61cb8bd
     - first release run of release 1.7: clean clone, three RTL faults
       mended and laid out again from synthesis in release 1.2's die, whole
       sign-off (``SIGNOFF FAIL`` on the rtl check, the hop predictor's
       two-entry arrays unpaired), own checks (utilization 56.07% over 56%,
       the spare check's scan enable rule fails, stagger passes at 2.040 ns)
     - +0.598 (func, slow, sign-off); +2.483 (shift, slow)
     - 0.000
     - +0.110 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 907,728
     - 56.07%
   * - :doc:`signoff_17 <signoff_17>`
     - 897a8f3
     - release run of release 1.7 with the hop predictor's fields in even
       and odd registers: whole sign-off (rtl passes; ``SIGNOFF FAIL`` on the
       final netlist's gate-level lanes run, which timed out, beside MISO's
       listed row), own checks (stagger fails at 1.974 ns, the spare check
       passes with the refined rule of cbd7fda), views compared with
       release 1.2's; the second mutant draw on cbd7fda (24 of 30)
     - +0.124 (func, slow, sign-off); +2.423 (shift, slow)
     - 0.000
     - +0.109 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 903,475
     - 55.91%
   * - :doc:`signoff_18 <signoff_18>`
     - 658de35
     - release run of release 1.7's RTL with the bench's added reads
       (mutants_04): signoff_17's layout built again, every recorded figure
       equal; whole sign-off (``SIGNOFF FAIL`` on the final netlist's
       gate-level lanes run, which timed out in one of four starts, beside
       MISO's listed row), own checks as in signoff_17 (stagger fails at
       1.974 ns)
     - +0.124 (func, slow, sign-off); +2.423 (shift, slow)
     - 0.000
     - +0.109 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 903,475
     - 55.91%
   * - :doc:`signoff_19 <signoff_19>`
     - 5d8a893
     - release run of release 1.8 (fix_locked_take): whole sign-off
       (``SIGNOFF OPEN`` on MISO's listed row alone; gatesim 24 of 24),
       own checks (stagger fails at 1.967 ns; four-state failed on the new
       assertion before the first reset, mended in 0cf94f8 without a
       change of netlist), views compared with release 1.2's
     - +0.067 (func, slow, sign-off); +2.452 (shift, slow)
     - 0.000
     - +0.109 (fast)
     - none
     - 0 router, 0 antenna, 0 deck markers
     - 894,984
     - 55.60%

Three records are of runs on the layout of signoff_03 rather than of a new
layout: :doc:`extraction_01 <extraction_01>`, the flow's extraction brought to sign-off's, :doc:`bist_01 <bist_01>`, memory BIST through the TAP on its routed
netlist, and :doc:`miso_pad <miso_pad>`, the kit's pads that could carry
MISO, with sign-off's electrical and slack checks on a copy of the routed
database with the 4 mA tri-state pad in MISO's place. :doc:`bist_02
<bist_02>` repeats the memory BIST on the routed netlist of release 1.0,
which signoff_05 and signoff_06 rebuilt byte for byte. :doc:`mutants_02
<mutants_02>` is a second draw of sign-off's mutants, with the cases added
for it. :doc:`cycles_01 <cycles_01>` measures the specification's cycle
counts on the RTL of signoff_06 in the bench's runs (``make cycles``).
:doc:`lock_energy_01 <lock_energy_01>` plays the bench of
release 1.1's amended lock and energy rules on the release 1.0 RTL, where
its six new cases fail, and on the release 1.1 RTL, where every run passes,
and gives the weakest beacon that the model decodes with each energy.
:doc:`mutants_03 <mutants_03>` runs both mutant draws on release 1.1's RTL,
before and after the changes to stray_hits and drift_both that catch its
new survivors.
:doc:`weakness_01 <weakness_01>` adds the cases of a window move while
locked without a prediction and of the longest correlator slot, which the
slot probe times (``make slots``).
:doc:`eco_02 <eco_02>` records the metal-only patch of the tie rule's
first form on release 1.2's layout and the two fuller forms counted against
the spare reserve.
:doc:`power_01 <power_01>` gives release 1.1's standard-cell area by unit
and kind on the layout of signoff_10 (``make area-by-unit``) and its
workload power, beside release 1.2's from signoff_11.
:doc:`fix_floor <fix_floor>` plays the cases of the locked floor rule and
of the symbol former's carrier plan on release 1.3's RTL, where they fail,
and on the mended RTL, where every run passes.
:doc:`fix_hop <fix_hop>` does the same for the hop predictor's tie rule,
its three-carrier mask and its prediction cache, :doc:`fix_timing
<fix_timing>` for symbol timing's noise tracks, hopped tracks and move
point, and :doc:`fix_clocks <fix_clocks>` for the core reset requested over
SPI and the capture assertion. runs/rtl_freeze.rst plays the eight new cases
of release 1.4 together on release 1.3's RTL.
:doc:`fix_lock_rules <fix_lock_rules>` plays release 1.5's three cases
(the track taken while locked, the carried hop word and the signed move
compare) on release 1.4's RTL, where they fail, and on the mended RTL, with
the random model runs of each rule (``model/lock_rules_runs.py``,
``model/drift_runs.py``).
:doc:`fix_noise_rules <fix_noise_rules>` plays release 1.6's four cases
(the track handed to a neighbouring clear peak, the chip test of the
evidence, and the carried carrier with its floors, with the carrier change)
on release 1.5's RTL, where they fail, and on the mended RTL, with the
random model runs of each rule and the forms tried
(``model/lock_rules_runs.py``).
:doc:`sensitivity_01 <sensitivity_01>` counts the beacons that the model
loses at 5.5 to 9 codes at 1,000 seeds other than the six of the weakest
beacon (``model/weak_beacon.py --amplitudes``).
:doc:`fix_track_rules <fix_track_rules>` plays release 1.7's five cases
(the locked track kept off its neighbour, the request kept by the batch's
first five windows, and the missed word with the carried carrier in the
lock's first frames) on release 1.6's RTL, where they fail, and on the
mended RTL, with the random model runs of each rule and the forms tried
(``model/lock_rules_runs.py``).
:doc:`mutants_04 <mutants_04>` plays the bench on two one-line faults of
release 1.7's hop predictor that every run passed (an unswept hop history
after a reset, and a prediction cache that never reloads its current
entry), before and after the case history_reset and the drift case's
energy reads (658de35).
:doc:`fix_locked_take <fix_locked_take>` plays release 1.8's two cases
(a locked panel whose chips slip to the middle of the windows, taken on
the carrier that its frame expects) on release 1.7's RTL, where they fail,
and on the mended RTL, with the random model runs of the rule and the
forms tried (``model/lock_rules_runs.py``).
