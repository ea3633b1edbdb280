=======
bist_01
=======

The memory BIST deliverable: one March C- run of all ten SRAMs through the
TAP on the SPI pins, on the routed netlist of the signoff_03 layout
(build/final/uplink_chip.v), as a tester runs it. ``make bist`` builds the
simulation and runs it, and ``make bist-fault`` runs the same simulation
with a fault planted in one macro. The netlist runs at zero delay, with the
standard cells from their Liberty functions (as in the scan shift check),
the kit's SRAM models and the testbench's pad models, in the two-state
simulator from a random initial state. The bench is tb/bist/bist_tb.sv.

The bench resets the chip with ``test_mode`` 1 and ``scan_en`` 0, resets the
TAP and reads IDCODE, starts the run with BIST_CTRL, then polls BIST_STATUS
until done. It counts the core cycles for which each macro's BIST port is
enabled, and passes only on status 0x003 with the same count on all ten
macros, within 16 cycles of the 2,560 operations.

.. code-block:: text

   bist: build/bist/model/Vbist_tb +period_ns=7.5 +verilator+rand+reset+2 +verilator+seed+1
   bist: core clock 7.500 ns, TCK 50.0 ns, test_mode 1, scan_en 0
   bist: TAP reset, IDCODE 0x0a5c1001
   bist: IR 1000 (BIST_CTRL), DR 1, run started at 3.065 us
   bist: IR 1001 (BIST_STATUS), 23 polls of 12 bits, status 0x003
   bist: u_sb0    BIST port enabled for 2563 core cycles
   ...
   bist: u_report BIST port enabled for 2563 core cycles
   FIGURE bist_cycles 2563
   FIGURE bist_start_to_done_cycles 2680 (first status capture that reads done)
   FIGURE bist_status 0x003 done 1 pass 1 failed none
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)

The failing run forces bit 5 of ``u_hop``'s read data to 0 inside the kit's
SRAM model. March C- reads every word back as ones twice, once ascending
and once descending, so that macro's fail flag is set and the pass bit is
not. The
status names ``u_hop`` alone, which is what a tester would see from a chip
with a stuck read bit in that macro:

.. code-block:: text

   bist: fault planted, read data bit 5 of u_hop stuck at 0
   bist: IR 1001 (BIST_STATUS), 23 polls of 12 bits, status 0x401
   FIGURE bist_status 0x401 done 1 pass 0 failed u_hop
   FAIL bist: status 0x401, pass 0, fail flags u_hop
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop

.. list-table::
   :header-rows: 1

   * - Run
     - Initial state
     - BIST port enabled
     - Start to done read
     - Status
   * - ``make bist``
     - random, seed 1
     - 2,563 cycles on every macro
     - 2,680 cycles, 23 polls
     - 0x003, pass
   * - same simulation
     - all ones; all zeros; random, seeds 2 and 3
     - 2,563 cycles on every macro
     - 2,680 cycles, 23 polls
     - 0x003, pass
   * - ``make bist-fault``
     - random, seed 1
     - 2,563 cycles on every macro
     - 2,680 cycles, 23 polls
     - 0x401, ``u_hop`` flagged

The run takes 2,560 operations and three cycles of pipeline, 19.2 us at
133 MHz. Polling at 20 MHz reads done 117 cycles later, at the first status
capture after the flag has crossed into the TCK domain.

Not checked here: the simulation has no delays, so the run's timing at
133 MHz rests on sign-off's bist mode (setup +0.462 ns and hold +0.052 ns in
signoff_03), and a two-state simulator can't show an unknown value. Only one
fault in one macro was planted, and the stop of a run by a TAP reset is left
to the testbench's own ``bist`` run.
