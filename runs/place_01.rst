========
place_01
========

The first placement of the full chip at ``LANES`` = 4: synthesis, the 2.34 mm
die with its pad ring, the ten macros by data flow, the TopMetal grid, scan
flops swapped in, global and detailed placement. Synthesis counted 55,922
standard cells (54,177 in this run's netlist), 64 pads and 10 macros. At
``LANES`` = 5 the count was 57,825 and at 6 it was 61,651, so 4 lanes, the
least that meets the 4,096-cycle window, is nearest the plan's 30,000 cells.
The filter bank (14,500 cells at 4 lanes) and the correlator bank (18,000)
make up most of the logic.

Placed setup at the slow corner missed by 6.76 ns, but on two causes only:

.. code-block:: text

   Startpoint: spi_cs_n (input port clocked by spi_sclk)
   Endpoint: spi_miso (output port clocked by spi_sclk)
     2   10.25    3.83    4.64   46.54 ^ u_pad_spi_miso/pad (sg13g2_IOPadTriOut16mA)
                               -6.76   slack (VIOLATED)

   Startpoint: u_core.u_host.u_registers.access_address[1]
   Endpoint: u_core.u_host.u_registers.spi_rdata[23]
                               -0.82   slack (VIOLATED)

The first is MISO's output enable, which follows ``spi_cs_n`` through a few
gates into the pad. Its input delay (15 ns after the falling SCLK edge) and
MISO's output delay (10 ns before the rising one) leave it no time at all, but
neither edge of the enable is ever sampled: the master reads MISO from the
status byte on, 24 clocks after ``spi_cs_n`` falls. That path is now untimed,
with its reason in constraints/interfaces.sdc and a testbench assertion that
MISO is driven at every sample.

The second is the host's register read mux, decoded from the access address
and loaded into the SPI read register in one cycle, with the same decode
driving the write enables of about 600 configuration flops. The decode now
takes a registered cycle of its own. Every other path met.

Hold missed by up to 0.355 ns at SRAM inputs before the clock tree, as the
plan expects; the SRAM clock branches are built early for it in the clock tree
stage.
