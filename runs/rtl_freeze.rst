==========
RTL freeze
==========

The RTL is frozen at commit 24eb9ee: rtl/ and design.json as they stand
there. Later changes need a reason from a report, a review or a failing test,
written in their commit.

The last changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f0e32d6
     - host register read decode in a registered cycle of its own
     - placed setup missed by 0.82 ns on the read mux (runs/place_01)
   * - f0e32d6
     - SPI shifter reset from ``rst_n`` alone, BIST run request qualified
       with ``test_mode``
     - the testbench failed every run but one in four-state simulation, and
       three random starts failed the registers run
   * - 8f93d79
     - the pruner's energy sum in one carry chain, list insert by slot
     - the pruner's own synthesis met 7.5 ns by 0.08 ns only
   * - 24eb9ee
     - assertions of the ADC capture phase and the bin-to-list hand-over
     - the ADC data path's multicycle needs a written proof, and the
       bin-to-list budget was not visible at the pins

The whole sign-off run on the routed layout (runs/signoff_01) found nothing
that calls for an RTL change: bench, gatesim on both netlists, equiv, rtl,
structure and the own four-state and scan-shift checks pass. Its misses lie
in the constraints, the pad ring and the fill.

Changes after the freeze
========================

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c62b67a
     - both assertions disabled until the core reset is known to be released,
       comparing with case equality
     - the own four-state start-up check failed: the core runs a few unknown
       cycles after power-up before the pad reset, and the assertions
       compared unknown values there. The logic is unchanged.
