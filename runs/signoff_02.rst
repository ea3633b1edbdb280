==========
signoff_02
==========

The second whole sign-off run, on the layout that ``make final`` built from
commit 5e39412: the router fixes of signoff_01 and the constraint, crossing
and pad-ring fixes that followed it. The run began at the head of the
repository after commit 9fcd873, whose changes from 5e39412 are comments,
records and the README. The lines below are from its console log; checks
still running when this record was written are marked.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, bench, structure, antenna, grid
     - pass
   * - equiv, coverage, power, macros, gatesim, mutants, ir, rtl
     - pass (gatesim 24 of 24; mutants 27 of 30 and 18 of 20)
   * - crossings
     - every crossing passes its listed scheme; the open row was removed
   * - parasitics, corners, constrained, exceptions, clocks
     - pass
   * - slack
     - every item passes in every mode at every corner; the open row was
       removed
   * - sdc
     - every item passes; the open row was removed
   * - routing, lvs
     - pass: no router marker, open or short, no signal above Metal5 now
       that the ports sit on the bond pads' Metal5 plate; the open row was
       removed
   * - electrical
     - open as listed: 25 of 37, every miss is MISO's pad pin at 10.25 pF
       (``u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)``) in each mode and
       corner
   * - drc, goals, faults, record
     - not finished when this record was written (the deck had run for
       about an hour); the first run's density misses on Metal2 to Metal5
       are expected to stand, since the fill is unchanged

Worst slack by mode and corner, from the run's timing reports
(timing/MODE/CORNER/setup.rpt and hold.rpt):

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
     - +0.330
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

What changed against signoff_01: shift hold went from -14.04 ns to +0.052 ns
once the SPI crossings' bound and hold exception named the group clocks, and
the port budgets pass once they count from the clock at its pad.

The own checks on the same database (make checks):

.. code-block:: text

   PASS cell_area: hold buffers 0.56%, utilization 55.59%
   PASS four_state: no control output unknown after reset
   PASS stagger: step 2.923 ns, separation 2.033 ns, skew within limits, dead period margin 6.817 ns (extracted)
   PASS scan_shift: 8 chains (lengths 753 753 753 753 752 753 745 745) shift, capture and shift again
   PASS ir_shift: VDD 6.65 mV, VSS 4.63 mV at 1.25 times the shift power, limit 24 mV (extracted)

The four-state check failed at first, on the RTL assertions rather than on
the outputs: the core runs a few unknown cycles after power-up before the pad
reset, and the assertions compared unknown values there. They now wait for a
known reset (runs/rtl_freeze.rst).
