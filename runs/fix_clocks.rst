==========
fix_clocks
==========

Two faults of the clocks unit in release 1.3 (674823d): the capture-phase
assertion stopped the simulator after a short ``rst_n`` pulse, and a core
reset requested through CONTROL[31] cut a high phase of ``adc_clk`` short on
the pad. Both tests are in the resets run of the testbench.

Capture-phase assertion
=======================

The assertion compared ``adc_capture`` with ``$past(adc_clk, 7)`` and
``$past(adc_clk, 8)``. After a pulse of a few nanoseconds early in the high
phase, the core leaves reset within a few cycles, and seven cycles back the
history still holds the rise from before the reset, while the divider and
the enable had been cleared together and restarted. The data was right. We
now state the property on the count, ``adc_capture === (div == 7)`` and
``adc_clk === (div < 8)``, which holds from the first edge after a reset of
any length and still ties the enable to the ``adc_clk`` rise that the
multicycle in the ADC constraints rests on.

The test pulses ``rst_n`` seven times, at divider phases 1 to 4 (counted in
core cycles from the ``adc_clk`` rise on the pad) and 0.5 to 31 ns wide, and
after each reads the ID and FRAME_LEN, which must be back at 128. On the
release 1.3 RTL the simulator stops at the first pulse (15 ns at phase 2)::

  [91789000] %Error: clocks.v:120: Assertion failed in uplink_tb.dut.u_core.u_clocks.capture_phase: ADC capture enable outside divider phase 7
  %Error: rtl/clocks.v:120: Verilog $stop

With the assertion turned into a print, five of the seven pulses fire it
(15 ns at phase 2, 0.5 ns at 1, 7 ns at 3, 3 ns at 2 and 29 ns at 1). The two
at phase 4 (22 and 31 ns) do not, and every read after them is right.

Core reset and adc_clk
======================

``sync_rst_n`` cleared the core reset synchronizer in the cycle after
``hold_active`` rose, and the reset cleared the ``adc_clk`` register in
whatever phase it was. The request now waits in a new flop,
``hold_pending``, until an edge that leaves ``adc_clk`` low (``div`` 7 to 14
before it), and only then raises ``hold_active``. The reset begins at most
8 cycles later than before and only lengthens a low phase. ``rst_n`` still
acts at once. ``hold_count`` reloads 15 while a request waits and counts only
while the hold is active, because a first version that let ``div`` into its
enable lost the inferred clock gate over its four bits (the unit synthesized
alone reported "no clock gates: no enable can be taken").

The test starts the CONTROL[31] write (20 MHz SPI) at 16 successive core
cycles after an ``adc_clk`` rise. The transfer takes a fixed time, so the
request reaches the core at each of the 16 divider phases, and a monitor on
the pad requires every high phase to last exactly 8 cycles. The gap between
the last rise before a reset and the first after it shows where the reset
began. On the release 1.3 RTL (assertion as a print, so the run goes on)
eight of the 16 writes cut a high phase::

  ERROR at 178856.2 ns: adc_clk high for 0.000 ns (0.0 core cycles) with CONTROL[31] written at offset 6, expected 8
  ERROR at 191981.2 ns: adc_clk high for 30.000 ns (4.0 core cycles) with CONTROL[31] written at offset 10, expected 8
  ERROR at 201903.8 ns: adc_clk high for 52.500 ns (7.0 core cycles) with CONTROL[31] written at offset 13, expected 8

.. list-table::
   :header-rows: 1

   * - Write offset (core cycles)
     - High phase cut to, 674823d
     - Rise gap, 674823d
     - High phase, fixed
     - Rise gap, fixed
   * - 0 to 5
     - not cut
     - 29 to 34
     - 8 cycles
     - 29 to 34
   * - 6 to 13
     - 0 to 7 cycles
     - 19 to 26
     - 8 cycles
     - 27
   * - 14, 15
     - not cut
     - 27, 28
     - 8 cycles
     - 27, 28

The 16 distinct gaps on the release 1.3 RTL confirm that the writes covered
every phase. With the fix, the eight requests that arrive in the high phase
all start their hold on the edge where ``div`` becomes 8 (gap 27). The check
that at least 320 high phases were measured was seen to fail with its bound
raised to 32,000 (426 measured).

The 8-cycle ``rst_n`` cuts later in the resets run now start in a high phase
of ``adc_clk``. Begun in a low phase, such a cut holds ``adc_clk`` low for 12
or more cycles, which the bench takes as a stopped clock. The cuts had met a
high phase only through the timing of the transfers before them.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - 674823d
     - Fixed
   * - resets run, simulator
     - stops at the assertion
     - BENCH PASS
   * - resets run, four-state simulator
     - capture-phase errors and 8 cut high phases
     - BENCH PASS
   * - ``make bench`` (12 runs)
     - not run
     - 12 PASS
   * - ``make check-cases``
     - not run
     - no difference
   * - start-up in four states
     - not run
     - PASS, no control output unknown
   * - clocks unit synthesized alone
     - 89 cells, 1,738 um2, 15 flops, 1 inferred gate
     - 93 cells, 1,805 um2, 16 flops, 1 inferred gate

The reference model works on windows and does not model CONTROL[31] at the
clock level, so it needs no switch for either rule. Not run here: the gate
level benches, mutants, coverage, equivalence, the scan shift check and
timing, all of which wait for the next layout. No constraint or scan
definition names the new flop, and the registers that they name (``div``,
``adc_clk``, ``adc_capture``, ``u_rst_sync``, the group muxes and the SRAM
gate) keep their names and, in test mode, their logic.
