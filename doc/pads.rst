.. Written by scripts/pad_table.py from build/final/uplink_chip.def
.. (make pad-table), not by hand

The die is 2,337 by 2,337 um, with the origin at its south-west corner. It
carries 64 bond pads of 70 by 70 um, at a pitch of at least 104 um along a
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
     - 105.0, 1,944.0
   * - 2
     - ``adc_data[10]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,840.0
   * - 3
     - ``adc_data[9]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,736.0
   * - 4
     - ``adc_data[8]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,632.0
   * - 5
     - ``adc_data[7]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,528.0
   * - 6
     - ``adc_data[6]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,424.0
   * - 7
     - ``adc_data[5]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,320.0
   * - 8
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 105.0, 1,216.0
   * - 9
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 105.0, 1,112.0
   * - 10
     - ``adc_data[4]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 1,008.0
   * - 11
     - ``adc_data[3]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 904.0
   * - 12
     - ``adc_data[2]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 800.0
   * - 13
     - ``adc_data[1]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 696.0
   * - 14
     - ``adc_data[0]``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 105.0, 592.0
   * - 15
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 105.0, 488.0
   * - 16
     - ``adc_clk``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 105.0, 384.0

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
     - 384.0, 105.0
   * - 18
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 488.0, 105.0
   * - 19
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 592.0, 105.0
   * - 20
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 696.0, 105.0
   * - 21
     - ``test_mode``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 800.0, 105.0
   * - 22
     - ``clk_core``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 904.0, 105.0
   * - 23
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,008.0, 105.0
   * - 24
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,112.0, 105.0
   * - 25
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,216.0, 105.0
   * - 26
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,320.0, 105.0
   * - 27
     - ``rst_n``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 1,424.0, 105.0
   * - 28
     - ``scan_en``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 1,528.0, 105.0
   * - 29
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 1,632.0, 105.0
   * - 30
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 1,736.0, 105.0
   * - 31
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 1,840.0, 105.0
   * - 32
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 1,944.0, 105.0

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
     - 2,232.0, 384.0
   * - 34
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,232.0, 488.0
   * - 35
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 2,232.0, 592.0
   * - 36
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 2,232.0, 696.0
   * - 37
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - input
     -
     - IOVDD (3.3 V levels)
     - 2,232.0, 800.0
   * - 38
     - ``spi_miso``
     - sg13g2_IOPadTriOut16mA
     - tri-state output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,232.0, 904.0
   * - 39
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,232.0, 1,008.0
   * - 40
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 2,232.0, 1,112.0
   * - 41
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 2,232.0, 1,216.0
   * - 42
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 2,232.0, 1,320.0
   * - 43
     - ``irq``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,232.0, 1,424.0
   * - 44
     - ``frame_sync``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,232.0, 1,528.0
   * - 45
     - ``frame_lock``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 2,232.0, 1,632.0
   * - 46
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,232.0, 1,736.0
   * - 47
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 2,232.0, 1,840.0
   * - 48
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 2,232.0, 1,944.0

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
     - 1,944.0, 2,232.0
   * - 50
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 1,840.0, 2,232.0
   * - 51
     - ``scan_out[7]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,736.0, 2,232.0
   * - 52
     - ``scan_out[6]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,632.0, 2,232.0
   * - 53
     - ``scan_out[5]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,528.0, 2,232.0
   * - 54
     - ``scan_out[4]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 1,424.0, 2,232.0
   * - 55
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,320.0, 2,232.0
   * - 56
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,216.0, 2,232.0
   * - 57
     - ``VSS``
     - sg13g2_IOPadVss
     - core ground
     -
     - VSS
     - 1,112.0, 2,232.0
   * - 58
     - ``VDD``
     - sg13g2_IOPadVdd
     - core supply
     -
     - VDD (1.2 V)
     - 1,008.0, 2,232.0
   * - 59
     - ``scan_out[3]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 904.0, 2,232.0
   * - 60
     - ``scan_out[2]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 800.0, 2,232.0
   * - 61
     - ``scan_out[1]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 696.0, 2,232.0
   * - 62
     - ``scan_out[0]``
     - sg13g2_IOPadOut16mA
     - output
     - 16 mA
     - IOVDD (3.3 V levels)
     - 592.0, 2,232.0
   * - 63
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - I/O ground
     -
     - IOVSS
     - 488.0, 2,232.0
   * - 64
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - I/O supply
     -
     - IOVDD (3.3 V)
     - 384.0, 2,232.0
