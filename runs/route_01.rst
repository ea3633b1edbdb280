========
route_01
========

The first run through every stage to a GDS: scan stitching after a first
global placement, clock trees, global and detailed routing, fill, seal ring
and the GDS merge. Figures are from the flow's own timing on extracted wires,
one session for each mode with both corners, not from sign-off.

Scan: four groups of 1,502, 1,502, 1,501 and 1,501 flops (25% each) and eight
chains of 745 to 753 flops (1.1% apart). ``scan_en`` reaches 6,006 scan enables
through a tree of fanout 8 at most.

.. code-block:: text

   slow           setup_wns    0.375  setup_tns      0.000  hold_wns    0.151
   fast           setup_wns    4.452  setup_tns      0.000  hold_wns    0.076
   shift_slow     setup_wns    0.287  setup_tns      0.000  hold_wns    0.270
   shift_fast     setup_wns    6.702  setup_tns      0.000  hold_wns    0.091
   capture_slow   setup_wns    2.283  setup_tns      0.000  hold_wns    0.151
   bist_slow      setup_wns   -0.940  setup_tns   -537.258  hold_wns    0.151
   shift_fast     group 1     latency  4.493 to  4.521  mean  4.506  skew  0.028
   shift_fast     group 2     latency  7.520 to  7.541  mean  7.531  skew  0.020
   shift_fast     group 3     latency 10.482 to 10.505  mean 10.497  skew  0.023

The stagger gives 2.93 to 3.03 ns a step at the fast corner, against 2.75 ns
needed, and skew within a group is at most 0.131 ns against 0.6 ns. Two
causes were found on the way. Timing repair after placement removed the
stagger's delay cells, which have no function in its eyes, so the
hand-placed clock cells are now marked ``dont_touch``. And in shift mode
``at_mean_arrival`` counted port budgets from a staggered register, which
missed port timing by 10 ns; the stagger muxes' outputs now carry clocks of
their own, so port budgets count from group 0, where every chain begins and
ends.

What was left open:

* the router ended with 459 violations (429 Metal1 spacing, mostly at
  scan-flop pins, 10 shorts and 2 opens) and 163 antenna nets; 13% of the
  wire lay off the cells' track grid;
* bist misses setup by 0.94 ns at the slow corner, paths not yet read;
* the SRAM clock branches came out 0.44 ns early at the slow corner (3.33 ns
  against 3.77 ns), not the 0.8 ns the plan asks; hold met anyway, with
  706 um2 of hold buffers (0.08% of cell area) and 180 hand-placed chain-head delay cells;
* fill ran without Activ, so Activ density is expected to fail.

Not run: sign-off, DRC, LVS, the chain flush and equivalence of the scanned
netlist.
