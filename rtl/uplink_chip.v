// Uplink acquisition chip: the pad ring around the core
module uplink_chip #(
    parameter LANES = 4
) (
    input  [11:0] adc_data,
    output        adc_clk,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        irq,
    output        frame_sync,
    output        frame_lock,
    input         clk_core,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    output [7:0]  scan_out
);

    // Core side of the pads
    wire [11:0] core_adc_data;
    wire        core_adc_clk;
    wire        core_spi_sclk;
    wire        core_spi_cs_n;
    wire        core_spi_mosi;
    wire        core_spi_miso;
    wire        core_spi_miso_oe;
    wire        core_irq;
    wire        core_frame_sync;
    wire        core_frame_lock;
    wire        core_clk;
    wire        core_rst_n;
    wire        core_test_mode;
    wire        core_scan_en;
    wire [7:0]  core_scan_out;

    uplink_core #(.LANES(LANES)) u_core (
        .clk_pad     (core_clk),
        .rst_n_pad   (core_rst_n),
        .test_mode   (core_test_mode),
        .scan_en     (core_scan_en),
        .adc_data    (core_adc_data),
        .adc_clk     (core_adc_clk),
        .spi_sclk    (core_spi_sclk),
        .spi_cs_n    (core_spi_cs_n),
        .spi_mosi    (core_spi_mosi),
        .spi_miso    (core_spi_miso),
        .spi_miso_oe (core_spi_miso_oe),
        .irq         (core_irq),
        .frame_sync  (core_frame_sync),
        .frame_lock  (core_frame_lock),
        .scan_out    (core_scan_out)
    );

    // Supply pads and output pads drive nothing that logic reads, so every
    // pad is marked to keep synthesis from removing it.

    // West: ADC
    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_0 (
        .pad (adc_data[0]),
        .p2c (core_adc_data[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_1 (
        .pad (adc_data[1]),
        .p2c (core_adc_data[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_2 (
        .pad (adc_data[2]),
        .p2c (core_adc_data[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_3 (
        .pad (adc_data[3]),
        .p2c (core_adc_data[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_4 (
        .pad (adc_data[4]),
        .p2c (core_adc_data[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_5 (
        .pad (adc_data[5]),
        .p2c (core_adc_data[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_6 (
        .pad (adc_data[6]),
        .p2c (core_adc_data[6])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_7 (
        .pad (adc_data[7]),
        .p2c (core_adc_data[7])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_8 (
        .pad (adc_data[8]),
        .p2c (core_adc_data[8])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_9 (
        .pad (adc_data[9]),
        .p2c (core_adc_data[9])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_10 (
        .pad (adc_data[10]),
        .p2c (core_adc_data[10])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_data_11 (
        .pad (adc_data[11]),
        .p2c (core_adc_data[11])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_adc_clk (
        .pad (adc_clk),
        .c2p (core_adc_clk)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

    // East: SPI, interrupt and frame outputs
    (* keep *)
    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (core_spi_sclk)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (core_spi_mosi)
    );

    (* keep *)
    sg13g2_IOPadTriOut16mA u_pad_spi_miso (
        .pad    (spi_miso),
        .c2p    (core_spi_miso),
        .c2p_en (core_spi_miso_oe)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (core_irq)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_frame_sync (
        .pad (frame_sync),
        .c2p (core_frame_sync)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_frame_lock (
        .pad (frame_lock),
        .c2p (core_frame_lock)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_2 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_3 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_2 ();

    // North: scan outputs
    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_4 (
        .pad (scan_out[4]),
        .c2p (core_scan_out[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_5 (
        .pad (scan_out[5]),
        .c2p (core_scan_out[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_6 (
        .pad (scan_out[6]),
        .c2p (core_scan_out[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_scan_out_7 (
        .pad (scan_out[7]),
        .c2p (core_scan_out[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

    // South: clock, reset and test
    (* keep *)
    sg13g2_IOPadIn u_pad_clk_core (
        .pad (clk_core),
        .p2c (core_clk)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_3 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_2 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_3 ();

endmodule
