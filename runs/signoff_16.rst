==========
signoff_16
==========

The first release run of release 1.7: ``make -k FLOW_THREADS=8
SIGNOFF_ARGS=--record signoff`` in a clean clone of 61cb8bd (the RTL of
3785138) with an empty build folder and the locked limits beside it, from
01:00 on 2026-12-26. It built every stage from synthesis to the GDS and the
views inside release 1.2's die, pad ring and pins, release 1.2's layout and
views, then ran the whole sign-off and the own checks. Synthesis gave 49,601
cells by its own count (49,669 by sign-off's), and the routed repair ended
at setup +0.545 ns and hold +0.109 ns at the slow and fast corners.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  frozen       3 of 3 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 277 s
   OPEN  electrical   25 of 37 items passed, 997 s
   PASS  slack        75 of 75 items passed, 1002 s
   PASS  lvs          24 of 24 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 2246 s
   FAIL  rtl          5 of 6 items passed, 5485 s
           fail registers: 42 of 5888 registers' next states differ from the RTL:
           u_core.u_hop_predictor.best_carrier_even[1], ... and 37 more
           note: 22 registers of the RTL have no partner: u_core.u_hop_predictor.best_score[7], ...
           note: 18 registers of the final netlist have no partner: u_core.u_hop_predictor.best_channel[0], ...
   PASS  mutants      2 of 2 items passed, 6014 s
   PASS  gatesim      24 of 24 items passed, 7091 s
   SIGNOFF FAIL uplink_chip (not signed off): 28 passed; failed: rtl; open: electrical;
   not applicable: rebuilt, levels, faults, record
   FAIL cell_area: utilization is 56.07%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.927 ns (limit 2.75); groups 2.040 ns apart at fast, 0.040 ns over the 2.0 ns target
   PASS scan_shift: 8 chains (lengths 769 770 769 769 769 769 761 762) shift, capture and shift again
   PASS ir_shift: VDD 9.14 mV, VSS 4.63 mV at 1.25 times the shift power, limit 24 mV (extracted)
   FAIL check_spares: spare_c31_sdfrbpq_1/SCE is on net13714, which reaches no scan enable of the design's flops
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   PASS compare_views: abstract, pad list and port arcs equal

(The checks not shown passed as well.) Setup in func and bist measured
+0.598 / +3.171 / +4.602 ns at the slow, typical and fast corners, shift
+2.483 ns and capture +3.439 ns at the slow corner, hold +0.328 / +0.190 /
+0.110 ns; workload power 30.58 mW; coverage 99.35% of lines and 97.94% of
branches; the default mutant draw 29 of 30 and 18 of 20.

Three failures
==============

The rtl check left the hop predictor's two-entry arrays of best scores,
placement marks and channels without partners: the RTL side names the
scores' bits ``best_score[0]`` to ``best_score[13]``, the netlist
``best_score[0][0]`` to ``best_score[1][6]``, as in release 1.3's run
signoff_12, and the 42 registers that read them (best carriers and
protocols, their valid bits, the tie marks, bits of the hop word being
written) then differ. Releases 1.4 to 1.6 passed with these arrays in the
same form, release 1.5 and 1.6 with the channel bits under ``[[retimed]]``.
The tallies and best-hit fields are now held in even and odd registers
(897a8f3), as release 1.4 did for the best carriers and protocols, and the
layout was made again (signoff_17).

The utilization check failed at 56.07%, over the requirements' 56%. The
cell area is 907,728 um2 against release 1.6's 896,847 um2. Synthesized
alone, symbol timing grew by 67 cells (2,062 um2: the 32-bit decision
register and its operand select) and the hop predictor by 357 um2, so most
of the growth came from the flat synthesis and the layout. The run of
897a8f3 synthesized to 49,070 cells by its own count, and its routed layout
reads 55.91%.

The spare check failed because fanout and hold repair had given one spare
flop a scan_en branch of its own, and the check wanted a design flop's scan
enable on the same net. Every spare's scan enable comes from the scan_en
pad through buffers, a delay cell and an even number of inverters, and
with the refined check of cbd7fda the layout passes, as does signoff_17's.

The stagger check passed in this layout, with groups 2 and 3 2.040 ns apart
at the fast corner.
