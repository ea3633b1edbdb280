// Test access: TAP on the SPI pins and the memory BIST
module test_controller (
    input         clk,
    input         rst_n,
    input         rst_n_pad,
    input         test_mode,

    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    input         host_miso,
    input         host_miso_oe,
    output        pad_miso,
    output        pad_miso_oe,

    input  [15:0] bist_dout_sb0,
    input  [15:0] bist_dout_sb1,
    input  [31:0] bist_dout_bin0,
    input  [31:0] bist_dout_bin1,
    input  [31:0] bist_dout_energy,
    input  [31:0] bist_dout_floor,
    input  [63:0] bist_dout_sym0,
    input  [63:0] bist_dout_sym1,
    input  [31:0] bist_dout_hop,
    input  [31:0] bist_dout_report,

    output        bist_active,
    output        bist_en,
    output        bist_men,
    output        bist_wen,
    output        bist_ren,
    output [7:0]  bist_addr,
    output        bist_data
);

    // The TAP is held in reset outside test mode.
    wire tap_rst_n = rst_n_pad & test_mode;

    wire        tdo;
    wire        tdo_enable;
    wire        bist_run;
    wire [11:0] bist_status;

    tap_controller u_tap (
        .tck           (spi_sclk),
        .tms           (spi_cs_n),
        .tdi           (spi_mosi),
        .trst_n        (tap_rst_n),
        .tdo           (tdo),
        .tdo_enable    (tdo_enable),
        .bist_run      (bist_run),
        .bist_selected (bist_active),
        .bist_status   (bist_status)
    );

    // Run level into the core clock
    wire run_sync;

    // The TAP's reset comes from pins and may not act in simulation before the
    // first TCK, so the run request is qualified with test_mode here as well.
    sync_2ff u_sync_run (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_run & test_mode),
        .q     (run_sync)
    );

    wire       done;
    wire       pass;
    wire [9:0] fail;

    march_bist u_march (
        .clk         (clk),
        .rst_n       (rst_n),
        .run         (run_sync),
        .dout_sb0    (bist_dout_sb0),
        .dout_sb1    (bist_dout_sb1),
        .dout_bin0   (bist_dout_bin0),
        .dout_bin1   (bist_dout_bin1),
        .dout_energy (bist_dout_energy),
        .dout_floor  (bist_dout_floor),
        .dout_sym0   (bist_dout_sym0),
        .dout_sym1   (bist_dout_sym1),
        .dout_hop    (bist_dout_hop),
        .dout_report (bist_dout_report),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .done        (done),
        .pass        (pass),
        .fail        (fail)
    );

    // Status back to TCK
    // Pass and fail flags are stable once done is set, so only done is
    // synchronized and the flags read as zero before it.
    wire done_sync;

    sync_2ff u_sync_done (
        .clk   (spi_sclk),
        .rst_n (tap_rst_n),
        .d     (done),
        .q     (done_sync)
    );

    assign bist_status = done_sync ? {fail, pass, 1'b1} : 12'd0;

    // MISO pad
    assign pad_miso = test_mode ? tdo : host_miso;
    assign pad_miso_oe = test_mode ? tdo_enable : host_miso_oe;

endmodule
