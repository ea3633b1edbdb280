========
place_02
========

The same floorplan after the two fixes of place_01: the host read decode in
its own cycle, and the ``spi_cs_n`` to ``spi_miso`` enable path untimed with
its reason. Placed setup at the slow corner now meets by 0.093 ns in func, with
5% derates and the 225 ps uncertainty.

.. code-block:: text

   wns_ns 0.093
   tns_ns 0.000
   hold_wns_ns -0.368
   utilization 0.5450

.. list-table::
   :header-rows: 1

   * - Figure
     - place_01
     - place_02
   * - Setup WNS (ns)
     - -6.760
     - +0.093
   * - Setup TNS (ns)
     - -10.533
     - 0.000
   * - Cell area (um2)
     - 861,784
     - 865,572

The worst paths are now the correlator's slot history into the rotator
(+0.09 ns), configuration registers into the sync correlators' popcount
(+0.45 ns), and SRAM read data into its first register (+0.34 to +0.72 ns).
The last of these is the read path the plan budgets at 5.1 to 5.3 ns of clock
to output; it will gain about 0.8 ns once the SRAM clock branches are built
early. Hold is not repaired before the clock tree.

Not run at this stage: clock trees, routing and extraction. The run used the
placement script of the working tree, whose only change from the commit was a
report line.
