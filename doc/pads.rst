.. Written by scripts/pad_table.py from build/final/uplink_chip.def
.. (make pad-table), not by hand

The die is 2,325 by 2,325 um, with the origin at its south-west corner. It
carries 64 bond pads of 70 by 70 um, at a pitch of at least 105 um along a
side. Pads are numbered anticlockwise from the north end of the west side, and
each position is the centre of the bond pad.

.. list-table:: West side
   :header-rows: 1

   * - Pad
     - Pin
     - Cell
     - Function
     - Drive
     - Supply
     - Centre (um)
   * - 1
     - ``adc_data[11]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,949.5
   * - 2
     - ``adc_data[10]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,844.5
   * - 3
     - ``adc_data[9]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,739.5
   * - 4
     - ``adc_data[8]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,634.5
   * - 5
     - ``adc_data[7]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,529.5
   * - 6
     - ``adc_data[6]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,424.5
   * - 7
     - ``adc_data[5]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,319.5
   * - 8
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 94.5, 1,214.5
   * - 9
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 94.5, 1,109.5
   * - 10
     - ``adc_data[4]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 1,004.5
   * - 11
     - ``adc_data[3]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 899.5
   * - 12
     - ``adc_data[2]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 794.5
   * - 13
     - ``adc_data[1]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 689.5
   * - 14
     - ``adc_data[0]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 94.5, 584.5
   * - 15
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 94.5, 479.5
   * - 16
     - ``adc_clk``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 94.5, 374.5

.. list-table:: South side
   :header-rows: 1

   * - Pad
     - Pin
     - Cell
     - Function
     - Drive
     - Supply
     - Centre (um)
   * - 17
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 374.5, 94.5
   * - 18
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 479.5, 94.5
   * - 19
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 584.5, 94.5
   * - 20
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 689.5, 94.5
   * - 21
     - ``test_mode``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 794.5, 94.5
   * - 22
     - ``clk_core``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 899.5, 94.5
   * - 23
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,004.5, 94.5
   * - 24
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,109.5, 94.5
   * - 25
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,214.5, 94.5
   * - 26
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,319.5, 94.5
   * - 27
     - ``rst_n``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 1,424.5, 94.5
   * - 28
     - ``scan_en``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 1,529.5, 94.5
   * - 29
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 1,634.5, 94.5
   * - 30
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 1,739.5, 94.5
   * - 31
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 1,844.5, 94.5
   * - 32
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 1,949.5, 94.5

.. list-table:: East side
   :header-rows: 1

   * - Pad
     - Pin
     - Cell
     - Function
     - Drive
     - Supply
     - Centre (um)
   * - 33
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 2,230.5, 374.5
   * - 34
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,230.5, 479.5
   * - 35
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 2,230.5, 584.5
   * - 36
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 2,230.5, 689.5
   * - 37
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 2,230.5, 794.5
   * - 38
     - ``spi_miso``
     - sg13g2_IOPadTriOut16mA
     - tri-state output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,230.5, 899.5
   * - 39
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,230.5, 1,004.5
   * - 40
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 2,230.5, 1,109.5
   * - 41
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 2,230.5, 1,214.5
   * - 42
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 2,230.5, 1,319.5
   * - 43
     - ``irq``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,230.5, 1,424.5
   * - 44
     - ``frame_sync``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,230.5, 1,529.5
   * - 45
     - ``frame_lock``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,230.5, 1,634.5
   * - 46
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,230.5, 1,739.5
   * - 47
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 2,230.5, 1,844.5
   * - 48
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,230.5, 1,949.5

.. list-table:: North side
   :header-rows: 1

   * - Pad
     - Pin
     - Cell
     - Function
     - Drive
     - Supply
     - Centre (um)
   * - 49
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 1,949.5, 2,230.5
   * - 50
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 1,844.5, 2,230.5
   * - 51
     - ``scan_out[7]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,739.5, 2,230.5
   * - 52
     - ``scan_out[6]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,634.5, 2,230.5
   * - 53
     - ``scan_out[5]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,529.5, 2,230.5
   * - 54
     - ``scan_out[4]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,424.5, 2,230.5
   * - 55
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,319.5, 2,230.5
   * - 56
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,214.5, 2,230.5
   * - 57
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,109.5, 2,230.5
   * - 58
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,004.5, 2,230.5
   * - 59
     - ``scan_out[3]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 899.5, 2,230.5
   * - 60
     - ``scan_out[2]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 794.5, 2,230.5
   * - 61
     - ``scan_out[1]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 689.5, 2,230.5
   * - 62
     - ``scan_out[0]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 584.5, 2,230.5
   * - 63
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 479.5, 2,230.5
   * - 64
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 374.5, 2,230.5
