==========
signoff_10
==========

The release run of release 1.1: ``make FLOW_THREADS=8 SIGNOFF_ARGS=--record
signoff`` from a clean clone of commit f422d13 with an empty build folder,
after ``make release`` (release 1.0's routed database, the frozen check's
start) and ``make FLOW_THREADS=8 views`` side by side. Against signoff_09
(c0e5b41) the commit lists the hop predictor's candidate valid bits under
``[[retimed]]`` and compares the pad list after its source comment, and
changes nothing that the layout reads. The
run took 105 minutes from 00:46: 34 to the views, with release 1.0's
rebuild in parallel (its routed netlist equal to release 1.0's, SHA-256
ad06beca...371f), 60 for sign-off, 11 for the own checks and the
comparison of the views. A landing check (``.ci/run``) ran beside it at
low priority for 21 minutes.

The layout is signoff_09's: the routed, final and layout-picture files are
byte for byte the same, and 124 of sign-off's 125 figures equal
signoff_09's, all but the bench's own run time (110.2 s against 113.8 s).
The figures, the paths and their comparison with release 1.0 are in run
record signoff_09.

Verdict
=======

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 675 s
   OPEN  electrical   25 of 37 items passed, 1666 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  slack        75 of 75 items passed, 1673 s
   PASS  mutants      2 of 2 items passed, 3133 s
   PASS  rtl          7 of 7 items passed, 3590 s
           note: not a full proof: 453 of 18896 compare points rest on 20000 random cycles
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN uplink_chip (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   PASS cell_area: hold buffers 0.52%, utilization 55.90%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.947 ns (limit 2.75); groups 2.104 ns apart at fast, 0.104 ns over the 2.0 ns target; skew of groups 0 to 3 0.074, 0.045, 0.038, 0.056 ns (limit 0.6); dead period margin 9.652 ns (extracted)
   PASS scan_shift: 8 chains (lengths 739 739 739 739 739 739 731 732) shift, capture and shift again
   PASS ir_shift: VDD 6.61 mV, VSS 4.64 mV at 1.25 times the shift power, limit 24 mV (extracted)
   PASS compare_views: abstract, pad list and port arcs equal

Release 1.1 ends ``SIGNOFF OPEN`` on MISO's listed pad load alone, as
release 1.0.1 did (signoff_07), with the frozen check passing on pins, pin
order and outline against release 1.0's rebuilt database, and every own
check passing. The ``rtl`` check now passes with one more item, the
``[[retimed]]`` entry: the hop predictor's four candidate valid bits are
taken as moved by synthesis, and the next states that read them rest on
the check's random runs (453 of 18,896 compare points in all rest on
them, against 459 of 18,830 in signoff_09, where the entry was missing).
The equivalence proof of the placed netlist against the RTL, with
registers free, passed in the landing check beside this run (``make
equivalence``).

``--record`` wrote these 15 figures to runs/signoff.csv, in place of
release 1.0's; each later run's ``record`` check holds to them.

.. code-block:: text

   bench_window_cycles 4096      cell_area_um2 903085       core_area_um2 2.68599e+06
   die_area_um2 5.40562e+06      excepted_endpoints 60443   exceptions 24
   hold_slack_ns 0.087885        max_delays_ns 32.5         multicycles 15
   period_ns 7.5                 power_mw 54.1075           setup_slack_ns 0.065016
   synth_cells 54781             timed_endpoints 58995      wire_length_um 3.64719e+06

Against release 1.0's figures: cells 54,781 (55,186), cell area
903,085 um2 (889,274), power 54.11 mW (51.66), worst setup +0.065 ns in
shift mode (+0.119 ns in func then, +0.138 ns in shift), worst hold
+0.088 ns (+0.019 ns). The cells and the area follow from the new lock
and energy logic (72 more registers), less what synthesis at its highest
effort saved; the power from the larger cell area and the new logic; the slacks from the new
placement and tree (run record signoff_09 names the paths).

The views
=========

``make views-compare`` at the end of the run (build/views/compare_release_1.0.rpt,
the three largest moves of each corner):

.. code-block:: text

   before build/release_1.0/views
   after  build/views
   equal     abstract: uplink_chip.lef, 29290 bytes
   equal     pad list: pads.rst, 497 lines after the header comment
   equal     port timing slow: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at slow: 151 tables, largest move 966.4 ps at the tables' first or last point
               spi_miso         spi_cs_n   combinational          cell_fall            5.5794..  8.9003 ->   4.6157..  7.9339 ns
               spi_miso         spi_cs_n   combinational          cell_rise            5.7674..  9.1882 ->   4.8015..  8.2224 ns
               spi_miso         spi_cs_n   combinational          cell_rise            5.6351..  9.0561 ->   4.7759..  8.1970 ns
   equal     port timing typ: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at typ: 151 tables, largest move 554.2 ps at the tables' first or last point
               spi_miso         spi_cs_n   combinational          cell_rise            3.3962..  6.2890 ->   2.8444..  5.7348 ns
               spi_miso         spi_cs_n   combinational          cell_fall            3.0835..  5.9172 ->   2.5351..  5.3667 ns
               spi_miso         spi_cs_n   combinational          cell_rise            3.3021..  6.1949 ->   2.8201..  5.7104 ns
   equal     port timing fast: 32 pins, 59 arcs, same directions, capacitances, arcs and tables
             values at fast: 151 tables, largest move 323.0 ps at the tables' first or last point
               rst_n            spi_sclk   setup_rising           rise_constraint      1.4079..  1.4373 ->   1.0856..  1.1142 ns
               spi_miso         spi_cs_n   combinational          cell_rise            2.1759..  4.7162 ->   1.8747..  4.4111 ns
               spi_miso         spi_cs_n   combinational          cell_fall            1.8424..  4.3659 ->   1.5420..  4.0622 ns
   PASS compare_views: abstract, pad list and port arcs equal

The comparison was seen to fail on bad inputs before this run: a pin moved
in the abstract, a line added to the pad list, an arc's timing type
changed, a timing model cut short and a missing view.

