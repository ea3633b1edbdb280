==========
signoff_01
==========

The first whole sign-off run, on a layout made by the flow of commit b2387aa
with the router fixes below, before the constraint fixes of commit 5e39412. It ran every check in all four modes at the slow, typical and fast
corners. DRC had not finished its main deck when the run was stopped, so the
run wrote no report.json and the lines below are from its console log.

Routing first. Tracks on the cells' 0.48 by 0.42 um grid, a diode at each
core-side input of the output pads (their LEF gives those pins no gate area),
``repair_antennas`` with a 30% margin after global route, and decap in the free
rows before detailed routing took the router from 459 violations and 163
antenna nets to none.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (gatesim 24 of 24 runs on both netlists)
   * - size, equiv, rtl, structure
     - pass (rtl: 462 of 19,172 compare points rest on random cycles)
   * - placement, grid, antenna, power, ir, macros, lvs
     - pass
   * - parasitics, corners, clocks, constrained, exceptions
     - pass
   * - slack
     - 72 of 75: hold in shift misses at every corner
   * - crossings
     - 3 of 6: no entries listed yet
   * - electrical
     - 25 of 37: MISO's pad pin sees 10.25 pF
   * - sdc
     - 30 of 38: port delays counted from the mean register arrival
   * - routing
     - 5 of 6: 32 signal ports on TopMetal2
   * - drc
     - density misses on Metal2 to Metal5; the rest unread

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -14.036 ns (at least 0),
     u_core.u_host.u_spi.request_address[11] to u_core.u_host.u_registers.access_address[11];
     51 of 7437 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
   fail input_delay/func: spi_cs_n, spi_mosi: [1.257, 16.26] ns against the pin edge
   fail top_layer: 32 nets above Metal5: adc_clk on TopMetal2 at 105.000 384.000 um, ...

Causes and fixes, all in commit 5e39412 and not yet rerun:

* Shift hold: the SPI crossings' hold exception and delay bound named
  ``clk_core`` alone, but in shift the host's registers of groups 1 and 2 run
  on the staggered group clocks. Both now name ``clk_group*`` too.
* Port delays: at a pad, a port budget counts from the clock's edge at the
  pad, not from its mean arrival at the registers, which put the SPI ports
  1.26 ns and the tester ports about 1.66 ns off. They now use the clock
  itself.
* Top layer: the signal ports lay on the bond pads' TopMetal2 plate; the pad
  ring now puts them on the same pads' Metal5 plate.
* Crossings: the SPI handshake synchronizers, the held request and read data,
  the BIST results, the core reset synchronizer, the SPI domain's pad reset,
  the test-mode reset bypass and the static BIST instruction into the SRAM
  clock gate are now listed with their schemes and reasons.

Left open with their figures in signoff/pending: MISO's 10.25 pF, which is
the 10 pF board load plus the pad's own 0.25 pF and lies past the tri-state
pads' delay tables in the kit, and metal density, where the kit's metal fill
keeps 1.5 to 2 um from every wire and leaves Metal2 at 21.9% and Metal3 at
23.0% over the core's middle against a 25% minimum.
