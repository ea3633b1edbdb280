=======
bist_02
=======

``make bist`` and ``make bist-fault`` again, now on the routed netlist of the
release layout (signoff_04, commit 3b12fa7; build/final/uplink_chip.v with
SHA-256 ad06beca...371f), in a checkout at 2bf5d41 whose layout stages are
those of signoff_04. The clean rebuilds of signoff_05 and signoff_06 gave
a routed netlist with the same SHA-256. Both targets were run again in the
build of signoff_06 (commit 23a494a) and printed the same status, cycle and
flag lines. The bench (tb/bist/bist_tb.sv) and its pass rule are
unchanged from bist_01.

.. code-block:: text

   bist: TAP reset, IDCODE 0x0a5c1001
   bist: IR 1000 (BIST_CTRL), DR 1, run started at 3.065 us
   bist: IR 1001 (BIST_STATUS), 23 polls of 12 bits, status 0x003
   FIGURE bist_cycles 2563
   FIGURE bist_start_to_done_cycles 2680 (first status capture that reads done)
   PASS bist: March C- of 10 macros in 2563 core cycles, status 0x003 (done, pass, no fail flag)
   ...
   FIGURE bist_status 0x401 done 1 pass 0 failed u_hop
   PASS bist-selftest: FAIL bist: status 0x401, pass 0, fail flags u_hop

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - BIST port enabled
     - Start to done read
     - Status
   * - ``make bist``, random start, seed 1
     - signoff_03 (bist_01)
     - 2,563 cycles on every macro
     - 2,680 cycles
     - 0x003, pass
   * - ``make bist``, random start, seed 1
     - signoff_04 (release 1.0)
     - 2,563 cycles on every macro
     - 2,680 cycles
     - 0x003, pass
   * - ``make bist-fault``
     - signoff_04 (release 1.0)
     - 2,563 cycles on every macro
     - 2,680 cycles
     - 0x401, ``u_hop`` flagged

The simulation model was built in 5 min 49 s. As in bist_01, the run has no
delays and two states, so its timing at 133 MHz rests on sign-off's bist
mode (setup +0.119 ns and hold +0.019 ns in signoff_04), and only one
planted fault in one macro was tried.
