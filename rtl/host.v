// Host interface: SPI target and the core's registers
module host (
    input          clk,
    input          rst_n,
    input          chip_rst_n,

    input          spi_sclk,
    input          spi_cs_n,
    input          spi_mosi,
    input          spi_rst_n,
    output         spi_miso,
    output         spi_miso_oe,
    input          core_ready,

    input          rep_valid,
    input  [127:0] rep_data,
    output         rep_ready,

    output         hm_req_pruner,
    output         hm_req_correlator,
    output         hm_req_hop,
    output         hm_we,
    output [9:0]   hm_addr,
    output [31:0]  hm_wdata,
    input          hm_ack_pruner,
    input  [31:0]  hm_rdata_pruner,
    input          hm_ack_correlator,
    input  [31:0]  hm_rdata_correlator,
    input          hm_ack_hop,
    input  [31:0]  hm_rdata_hop,

    input          frame_lock,
    input  [7:0]   frame_pos,
    input  [7:0]   frame_number,
    input  [15:0]  win_count,
    input  [17:0]  timing_status,
    input          init_done,

    output         irq,
    output         cfg_swap,
    output         cfg_irq_enable,
    output [7:0]   cfg_frame_len,
    output [7:0]   cfg_hop_period,
    output [23:0]  cfg_carrier_base,
    output [23:0]  cfg_carrier_step,
    output [23:0]  cfg_floor_init,
    output [7:0]   cfg_scale_init,
    output [511:0] cfg_sync,
    output [55:0]  cfg_sync_len,
    output [55:0]  cfg_threshold,
    output [55:0]  cfg_payload_len,
    output         core_reset_request,

    output         report_men,
    output         report_wen,
    output         report_ren,
    output [7:0]   report_addr,
    output [31:0]  report_din,
    output [31:0]  report_bm,
    input  [31:0]  report_dout
);

    // Handshake between the clock domains
    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] response_data;

    spi_target u_spi (
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_rst_n       (spi_rst_n),
        .core_ready      (core_ready),
        .spi_miso        (spi_miso),
        .spi_miso_oe     (spi_miso_oe),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data)
    );

    host_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .chip_rst_n          (chip_rst_n),
        .spi_request         (request),
        .spi_write           (request_write),
        .spi_address         (request_address),
        .spi_wdata           (request_data),
        .spi_acknowledge     (acknowledge),
        .spi_rdata           (response_data),
        .frame_lock          (frame_lock),
        .frame_pos           (frame_pos),
        .frame_number        (frame_number),
        .win_count           (win_count),
        .timing_status       (timing_status),
        .init_done           (init_done),
        .rep_valid           (rep_valid),
        .rep_data            (rep_data),
        .rep_ready           (rep_ready),
        .hm_req_pruner       (hm_req_pruner),
        .hm_req_correlator   (hm_req_correlator),
        .hm_req_hop          (hm_req_hop),
        .hm_we               (hm_we),
        .hm_addr             (hm_addr),
        .hm_wdata            (hm_wdata),
        .hm_ack_pruner       (hm_ack_pruner),
        .hm_rdata_pruner     (hm_rdata_pruner),
        .hm_ack_correlator   (hm_ack_correlator),
        .hm_rdata_correlator (hm_rdata_correlator),
        .hm_ack_hop          (hm_ack_hop),
        .hm_rdata_hop        (hm_rdata_hop),
        .report_men          (report_men),
        .report_wen          (report_wen),
        .report_ren          (report_ren),
        .report_addr         (report_addr),
        .report_din          (report_din),
        .report_bm           (report_bm),
        .report_dout         (report_dout),
        .irq                 (irq),
        .core_reset_request  (core_reset_request),
        .cfg_swap            (cfg_swap),
        .cfg_irq_enable      (cfg_irq_enable),
        .cfg_frame_len       (cfg_frame_len),
        .cfg_hop_period      (cfg_hop_period),
        .cfg_carrier_base    (cfg_carrier_base),
        .cfg_carrier_step    (cfg_carrier_step),
        .cfg_floor_init      (cfg_floor_init),
        .cfg_scale_init      (cfg_scale_init),
        .cfg_sync            (cfg_sync),
        .cfg_sync_len        (cfg_sync_len),
        .cfg_threshold       (cfg_threshold),
        .cfg_payload_len     (cfg_payload_len)
    );

endmodule
