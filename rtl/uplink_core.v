// Core of the uplink acquisition chip: the units, the ten SRAMs and their wiring
module uplink_core #(
    parameter LANES = 4
) (
    input         clk_pad,
    input         rst_n_pad,
    input         test_mode,
    input         scan_en,
    input  [11:0] adc_data,
    output        adc_clk,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        spi_miso_oe,
    output        irq,
    output        frame_sync,
    output        frame_lock,
    output [7:0]  scan_out
);

    // Clocks and resets
    wire clk;
    wire rst_n;
    wire chip_rst_n;
    wire spi_rst_n;
    wire core_ready;
    wire clk_sram;
    wire adc_capture;
    wire bist_active;
    wire core_reset_request;

    // Nothing in the RTL is clocked by the group clocks yet. The layout flow
    // moves scan flops onto them by region, so the nets are kept here.
    (* keep *)
    wire [3:0] clk_group;

    // Capture to filter
    wire [1:0]  sb_wr_en;
    wire [7:0]  sb_wr_addr;
    wire [15:0] sb_wr_data;
    wire [1:0]  sb_rd_en;
    wire [7:0]  sb_rd_addr;
    wire [15:0] sb0_rd_data;
    wire [15:0] sb1_rd_data;
    wire        win_done;
    wire [15:0] win_index;
    wire        win_moved;
    wire [15:0] win_count;

    // Bins
    wire        bin_valid;
    wire        bin_first;
    wire        bin_last;
    wire [15:0] bin_window;
    wire        bin_channel;
    wire [5:0]  bin_carrier;
    wire [31:0] bin_re;
    wire [31:0] bin_im;

    // Frame state
    wire [63:0] carrier_mask;
    wire        mask_active;
    wire        carried_active;
    wire [5:0]  carried_carrier;
    wire        follow_active;
    wire        frame_first;
    wire        frame_parity;
    wire        sym_bank;
    wire        hist_restart;
    wire [7:0]  frame_pos;
    wire [7:0]  frame_number;
    wire        move_allowed;
    wire        payload_idle;

    // Symbol timing
    wire        track_valid;
    wire        track_channel;
    wire [5:0]  track_carrier;
    wire        half_valid;
    wire [12:0] half_re;
    wire [12:0] half_im;
    wire [1:0]  half_quarter;
    wire        move_window;
    wire [15:0] move_count;
    wire        move_pending;
    wire        multiply_valid;
    wire [12:0] multiply_left;
    wire [12:0] multiply_right;
    wire [25:0] multiply_product;

    // Hypothesis list and bin reads
    wire        list_valid;
    wire [15:0] list_window;
    wire [3:0]  list_count;
    wire [7:0]  list_channel;
    wire [47:0] list_carrier;
    wire        list_clear_peak;
    wire        list_expected;
    wire        sf_rd_en;
    wire        sf_rd_bank;
    wire [7:0]  sf_rd_addr;
    wire [31:0] sf_rd_data;
    wire        init_done;

    // Sync hits and reports
    wire        hit_valid;
    wire [2:0]  hit_protocol;
    wire        hit_channel;
    wire [5:0]  hit_carrier;
    wire [6:0]  hit_score;
    wire [15:0] hit_window;
    wire         rep_valid;
    wire [127:0] rep_data;
    wire         rep_ready;

    // Configuration
    wire         cfg_swap;
    wire [7:0]   cfg_frame_len;
    wire [7:0]   cfg_hop_period;
    wire [23:0]  cfg_carrier_base;
    wire [23:0]  cfg_carrier_step;
    wire [23:0]  cfg_floor_init;
    wire [7:0]   cfg_scale_init;
    wire [511:0] cfg_sync;
    wire [55:0]  cfg_sync_len;
    wire [55:0]  cfg_threshold;
    wire [55:0]  cfg_payload_len;

    // Host memory access
    wire        hm_req_pruner;
    wire        hm_req_correlator;
    wire        hm_req_hop;
    wire        hm_we;
    wire [9:0]  hm_addr;
    wire [31:0] hm_wdata;
    wire        hm_ack_pruner;
    wire        hm_ack_correlator;
    wire        hm_ack_hop;
    wire [31:0] hm_rdata_pruner;
    wire [31:0] hm_rdata_correlator;
    wire [31:0] hm_rdata_hop;

    // SPI pins
    wire host_miso;
    wire host_miso_oe;

    // Macro ports
    wire        bin0_men;
    wire        bin0_wen;
    wire        bin0_ren;
    wire [7:0]  bin0_addr;
    wire [31:0] bin0_din;
    wire [31:0] bin0_bm;
    wire [31:0] bin0_dout;
    wire        bin1_men;
    wire        bin1_wen;
    wire        bin1_ren;
    wire [7:0]  bin1_addr;
    wire [31:0] bin1_din;
    wire [31:0] bin1_bm;
    wire [31:0] bin1_dout;
    wire        energy_men;
    wire        energy_wen;
    wire        energy_ren;
    wire [7:0]  energy_addr;
    wire [31:0] energy_din;
    wire [31:0] energy_bm;
    wire [31:0] energy_dout;
    wire        floor_men;
    wire        floor_wen;
    wire        floor_ren;
    wire [7:0]  floor_addr;
    wire [31:0] floor_din;
    wire [31:0] floor_bm;
    wire [31:0] floor_dout;
    wire        sym0_men;
    wire        sym0_wen;
    wire        sym0_ren;
    wire [7:0]  sym0_addr;
    wire [63:0] sym0_din;
    wire [63:0] sym0_bm;
    wire [63:0] sym0_dout;
    wire        sym1_men;
    wire        sym1_wen;
    wire        sym1_ren;
    wire [7:0]  sym1_addr;
    wire [63:0] sym1_din;
    wire [63:0] sym1_bm;
    wire [63:0] sym1_dout;
    wire        hop_men;
    wire        hop_wen;
    wire        hop_ren;
    wire [7:0]  hop_addr;
    wire [31:0] hop_din;
    wire [31:0] hop_bm;
    wire [31:0] hop_dout;
    wire        report_men;
    wire        report_wen;
    wire        report_ren;
    wire [7:0]  report_addr;
    wire [31:0] report_din;
    wire [31:0] report_bm;
    wire [31:0] report_dout;

    // BIST port
    wire       bist_en;
    wire       bist_men;
    wire       bist_wen;
    wire       bist_ren;
    wire [7:0] bist_addr;
    wire       bist_data;

    wire [15:0] bist_din_16 = {16{bist_data}};
    wire [31:0] bist_din_32 = {32{bist_data}};
    wire [63:0] bist_din_64 = {64{bist_data}};

    assign scan_out = 8'h00;

    clocks u_clocks (
        .clk_pad            (clk_pad),
        .rst_n_pad          (rst_n_pad),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .bist_active        (bist_active),
        .core_reset_request (core_reset_request),
        .clk                (clk),
        .rst_n              (rst_n),
        .chip_rst_n         (chip_rst_n),
        .spi_rst_n          (spi_rst_n),
        .core_ready         (core_ready),
        .clk_sram           (clk_sram),
        .adc_clk            (adc_clk),
        .adc_capture        (adc_capture),
        .clk_group          (clk_group)
    );

    capture u_capture (
        .clk         (clk),
        .rst_n       (rst_n),
        .adc_data    (adc_data),
        .adc_capture (adc_capture),
        .cfg_swap    (cfg_swap),
        .move_window (move_window),
        .sb_wr_en    (sb_wr_en),
        .sb_wr_addr  (sb_wr_addr),
        .sb_wr_data  (sb_wr_data),
        .win_done    (win_done),
        .win_index   (win_index),
        .win_moved   (win_moved),
        .win_count   (win_count)
    );

    filter_bank #(.LANES(LANES)) u_filter (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .win_done         (win_done),
        .win_index        (win_index),
        .sb0_rd_data      (sb0_rd_data),
        .sb1_rd_data      (sb1_rd_data),
        .cfg_carrier_base (cfg_carrier_base),
        .cfg_carrier_step (cfg_carrier_step),
        .carrier_mask     (carrier_mask),
        .mask_active      (mask_active),
        .track_valid      (track_valid),
        .track_channel    (track_channel),
        .track_carrier    (track_carrier),
        .sb_rd_en         (sb_rd_en),
        .sb_rd_addr       (sb_rd_addr),
        .bin_valid        (bin_valid),
        .bin_first        (bin_first),
        .bin_last         (bin_last),
        .bin_window       (bin_window),
        .bin_channel      (bin_channel),
        .bin_carrier      (bin_carrier),
        .bin_re           (bin_re),
        .bin_im           (bin_im),
        .half_valid       (half_valid),
        .half_re          (half_re),
        .half_im          (half_im),
        .half_quarter     (half_quarter)
    );

    symbol_timing u_timing (
        .clk              (clk),
        .rst_n            (rst_n),
        .win_done         (win_done),
        .move_allowed     (move_allowed),
        .frame_lock       (frame_lock),
        .frame_first      (frame_first),
        .half_valid       (half_valid),
        .half_re          (half_re),
        .half_im          (half_im),
        .half_quarter     (half_quarter),
        .bin_valid        (bin_valid),
        .bin_channel      (bin_channel),
        .bin_carrier      (bin_carrier),
        .bin_re           (bin_re),
        .bin_im           (bin_im),
        .list_valid       (list_valid),
        .list_count       (list_count),
        .list_channel     (list_channel),
        .list_carrier     (list_carrier),
        .list_clear_peak  (list_clear_peak),
        .list_expected    (list_expected),
        .multiply_valid   (multiply_valid),
        .multiply_left    (multiply_left),
        .multiply_right   (multiply_right),
        .multiply_product (multiply_product),
        .track_valid      (track_valid),
        .track_channel    (track_channel),
        .track_carrier    (track_carrier),
        .move_window      (move_window),
        .move_count       (move_count),
        .move_pending     (move_pending)
    );

    pruner u_pruner (
        .clk            (clk),
        .rst_n          (rst_n),
        .bin_valid      (bin_valid),
        .bin_first      (bin_first),
        .bin_last       (bin_last),
        .bin_window     (bin_window),
        .bin_channel    (bin_channel),
        .bin_carrier    (bin_carrier),
        .bin_re         (bin_re),
        .bin_im         (bin_im),
        .win_done       (win_done),
        .frame_lock     (frame_lock),
        .carrier_mask   (carrier_mask),
        .mask_active    (mask_active),
        .carried_active (carried_active),
        .carried_carrier (carried_carrier),
        .follow_active  (follow_active),
        .frame_first    (frame_first),
        .frame_parity   (frame_parity),
        .cfg_floor_init (cfg_floor_init),
        .cfg_scale_init (cfg_scale_init),
        .sf_rd_en       (sf_rd_en),
        .sf_rd_bank     (sf_rd_bank),
        .sf_rd_addr     (sf_rd_addr),
        .sf_rd_data     (sf_rd_data),
        .hm_req         (hm_req_pruner),
        .hm_we          (hm_we),
        .hm_addr        (hm_addr),
        .hm_wdata       (hm_wdata),
        .hm_ack         (hm_ack_pruner),
        .hm_rdata       (hm_rdata_pruner),
        .list_valid     (list_valid),
        .list_window    (list_window),
        .list_count     (list_count),
        .list_channel   (list_channel),
        .list_carrier   (list_carrier),
        .list_clear_peak (list_clear_peak),
        .list_expected  (list_expected),
        .init_done      (init_done),
        .bin0_men       (bin0_men),
        .bin0_wen       (bin0_wen),
        .bin0_ren       (bin0_ren),
        .bin0_addr      (bin0_addr),
        .bin0_din       (bin0_din),
        .bin0_bm        (bin0_bm),
        .bin0_dout      (bin0_dout),
        .bin1_men       (bin1_men),
        .bin1_wen       (bin1_wen),
        .bin1_ren       (bin1_ren),
        .bin1_addr      (bin1_addr),
        .bin1_din       (bin1_din),
        .bin1_bm        (bin1_bm),
        .bin1_dout      (bin1_dout),
        .energy_men     (energy_men),
        .energy_wen     (energy_wen),
        .energy_ren     (energy_ren),
        .energy_addr    (energy_addr),
        .energy_din     (energy_din),
        .energy_bm      (energy_bm),
        .energy_dout    (energy_dout),
        .floor_men      (floor_men),
        .floor_wen      (floor_wen),
        .floor_ren      (floor_ren),
        .floor_addr     (floor_addr),
        .floor_din      (floor_din),
        .floor_bm       (floor_bm),
        .floor_dout     (floor_dout)
    );

    correlator u_correlator (
        .clk              (clk),
        .rst_n            (rst_n),
        .bin_valid        (bin_valid),
        .bin_first        (bin_first),
        .bin_last         (bin_last),
        .bin_window       (bin_window),
        .bin_channel      (bin_channel),
        .bin_carrier      (bin_carrier),
        .bin_re           (bin_re),
        .bin_im           (bin_im),
        .win_done         (win_done),
        .cfg_carrier_base (cfg_carrier_base),
        .cfg_carrier_step (cfg_carrier_step),
        .cfg_sync         (cfg_sync),
        .cfg_sync_len     (cfg_sync_len),
        .cfg_threshold    (cfg_threshold),
        .cfg_payload_len  (cfg_payload_len),
        .sym_bank         (sym_bank),
        .hist_restart     (hist_restart),
        .win_moved        (win_moved),
        .timing_multiply  (multiply_valid),
        .timing_left      (multiply_left),
        .timing_right     (multiply_right),
        .timing_product   (multiply_product),
        .payload_idle     (payload_idle),
        .list_valid       (list_valid),
        .list_window      (list_window),
        .list_count       (list_count),
        .list_channel     (list_channel),
        .list_carrier     (list_carrier),
        .sf_rd_en         (sf_rd_en),
        .sf_rd_bank       (sf_rd_bank),
        .sf_rd_addr       (sf_rd_addr),
        .sf_rd_data       (sf_rd_data),
        .hit_valid        (hit_valid),
        .hit_protocol     (hit_protocol),
        .hit_channel      (hit_channel),
        .hit_carrier      (hit_carrier),
        .hit_score        (hit_score),
        .hit_window       (hit_window),
        .rep_valid        (rep_valid),
        .rep_data         (rep_data),
        .rep_ready        (rep_ready),
        .hm_req           (hm_req_correlator),
        .hm_we            (hm_we),
        .hm_addr          (hm_addr),
        .hm_wdata         (hm_wdata),
        .hm_ack           (hm_ack_correlator),
        .hm_rdata         (hm_rdata_correlator),
        .sym0_men         (sym0_men),
        .sym0_wen         (sym0_wen),
        .sym0_ren         (sym0_ren),
        .sym0_addr        (sym0_addr),
        .sym0_din         (sym0_din),
        .sym0_bm          (sym0_bm),
        .sym0_dout        (sym0_dout),
        .sym1_men         (sym1_men),
        .sym1_wen         (sym1_wen),
        .sym1_ren         (sym1_ren),
        .sym1_addr        (sym1_addr),
        .sym1_din         (sym1_din),
        .sym1_bm          (sym1_bm),
        .sym1_dout        (sym1_dout)
    );

    hop_predictor u_hop_predictor (
        .clk            (clk),
        .rst_n          (rst_n),
        .win_done       (win_done),
        .win_index      (win_index),
        .hit_valid      (hit_valid),
        .hit_protocol   (hit_protocol),
        .hit_channel    (hit_channel),
        .hit_carrier    (hit_carrier),
        .hit_score      (hit_score),
        .hit_window     (hit_window),
        .cfg_frame_len  (cfg_frame_len),
        .cfg_hop_period (cfg_hop_period),
        .cfg_sync_len   (cfg_sync_len),
        .payload_idle   (payload_idle),
        .hm_req         (hm_req_hop),
        .hm_we          (hm_we),
        .hm_addr        (hm_addr),
        .hm_wdata       (hm_wdata),
        .hm_ack         (hm_ack_hop),
        .hm_rdata       (hm_rdata_hop),
        .carrier_mask   (carrier_mask),
        .mask_active    (mask_active),
        .carried_active (carried_active),
        .carried_carrier (carried_carrier),
        .follow_active  (follow_active),
        .frame_first    (frame_first),
        .frame_parity   (frame_parity),
        .sym_bank       (sym_bank),
        .hist_restart   (hist_restart),
        .frame_sync     (frame_sync),
        .frame_lock     (frame_lock),
        .frame_pos      (frame_pos),
        .frame_number   (frame_number),
        .move_allowed   (move_allowed),
        .hop_men        (hop_men),
        .hop_wen        (hop_wen),
        .hop_ren        (hop_ren),
        .hop_addr       (hop_addr),
        .hop_din        (hop_din),
        .hop_bm         (hop_bm),
        .hop_dout       (hop_dout)
    );

    host u_host (
        .clk                 (clk),
        .rst_n               (rst_n),
        .chip_rst_n          (chip_rst_n),
        .spi_sclk            (spi_sclk),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_rst_n           (spi_rst_n),
        .spi_miso            (host_miso),
        .spi_miso_oe         (host_miso_oe),
        .core_ready          (core_ready),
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
        .frame_lock          (frame_lock),
        .frame_pos           (frame_pos),
        .frame_number        (frame_number),
        .win_count           (win_count),
        .timing_status       ({move_pending, track_valid, move_count}),
        .init_done           (init_done),
        .irq                 (irq),
        .cfg_swap            (cfg_swap),
        .cfg_irq_enable      (),
        .cfg_frame_len       (cfg_frame_len),
        .cfg_hop_period      (cfg_hop_period),
        .cfg_carrier_base    (cfg_carrier_base),
        .cfg_carrier_step    (cfg_carrier_step),
        .cfg_floor_init      (cfg_floor_init),
        .cfg_scale_init      (cfg_scale_init),
        .cfg_sync            (cfg_sync),
        .cfg_sync_len        (cfg_sync_len),
        .cfg_threshold       (cfg_threshold),
        .cfg_payload_len     (cfg_payload_len),
        .core_reset_request  (core_reset_request),
        .report_men          (report_men),
        .report_wen          (report_wen),
        .report_ren          (report_ren),
        .report_addr         (report_addr),
        .report_din          (report_din),
        .report_bm           (report_bm),
        .report_dout         (report_dout)
    );

    test_controller u_test (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_n_pad        (rst_n_pad),
        .test_mode        (test_mode),
        .spi_sclk         (spi_sclk),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .host_miso        (host_miso),
        .host_miso_oe     (host_miso_oe),
        .pad_miso         (spi_miso),
        .pad_miso_oe      (spi_miso_oe),
        .bist_active      (bist_active),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_dout_sb0    (sb0_rd_data),
        .bist_dout_sb1    (sb1_rd_data),
        .bist_dout_bin0   (bin0_dout),
        .bist_dout_bin1   (bin1_dout),
        .bist_dout_energy (energy_dout),
        .bist_dout_floor  (floor_dout),
        .bist_dout_sym0   (sym0_dout),
        .bist_dout_sym1   (sym1_dout),
        .bist_dout_hop    (hop_dout),
        .bist_dout_report (report_dout)
    );

    // Sample buffers
    sram_2p_256x16 u_sb0 (
        .clk       (clk_sram),
        .wr_en     (sb_wr_en[0]),
        .wr_addr   (sb_wr_addr),
        .wr_data   (sb_wr_data),
        .rd_en     (sb_rd_en[0]),
        .rd_addr   (sb_rd_addr),
        .rd_data   (sb0_rd_data),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_16),
        .bist_bm   ({16{1'b1}})
    );

    sram_2p_256x16 u_sb1 (
        .clk       (clk_sram),
        .wr_en     (sb_wr_en[1]),
        .wr_addr   (sb_wr_addr),
        .wr_data   (sb_wr_data),
        .rd_en     (sb_rd_en[1]),
        .rd_addr   (sb_rd_addr),
        .rd_data   (sb1_rd_data),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_16),
        .bist_bm   ({16{1'b1}})
    );

    // Bins of even and odd windows
    sram_1p_256x32 u_bin0 (
        .clk       (clk_sram),
        .men       (bin0_men),
        .wen       (bin0_wen),
        .ren       (bin0_ren),
        .addr      (bin0_addr),
        .din       (bin0_din),
        .bm        (bin0_bm),
        .dout      (bin0_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_32),
        .bist_bm   ({32{1'b1}})
    );

    sram_1p_256x32 u_bin1 (
        .clk       (clk_sram),
        .men       (bin1_men),
        .wen       (bin1_wen),
        .ren       (bin1_ren),
        .addr      (bin1_addr),
        .din       (bin1_din),
        .bm        (bin1_bm),
        .dout      (bin1_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_32),
        .bist_bm   ({32{1'b1}})
    );

    // Frame energy and noise floor
    sram_1p_256x32 u_energy (
        .clk       (clk_sram),
        .men       (energy_men),
        .wen       (energy_wen),
        .ren       (energy_ren),
        .addr      (energy_addr),
        .din       (energy_din),
        .bm        (energy_bm),
        .dout      (energy_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_32),
        .bist_bm   ({32{1'b1}})
    );

    sram_1p_256x32 u_floor (
        .clk       (clk_sram),
        .men       (floor_men),
        .wen       (floor_wen),
        .ren       (floor_ren),
        .addr      (floor_addr),
        .din       (floor_din),
        .bm        (floor_bm),
        .dout      (floor_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_32),
        .bist_bm   ({32{1'b1}})
    );

    // Symbol histories
    sram_1p_256x64 u_sym0 (
        .clk       (clk_sram),
        .men       (sym0_men),
        .wen       (sym0_wen),
        .ren       (sym0_ren),
        .addr      (sym0_addr),
        .din       (sym0_din),
        .bm        (sym0_bm),
        .dout      (sym0_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_64),
        .bist_bm   ({64{1'b1}})
    );

    sram_1p_256x64 u_sym1 (
        .clk       (clk_sram),
        .men       (sym1_men),
        .wen       (sym1_wen),
        .ren       (sym1_ren),
        .addr      (sym1_addr),
        .din       (sym1_din),
        .bm        (sym1_bm),
        .dout      (sym1_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_64),
        .bist_bm   ({64{1'b1}})
    );

    // Hop history and report buffer
    sram_1p_256x32 u_hop (
        .clk       (clk_sram),
        .men       (hop_men),
        .wen       (hop_wen),
        .ren       (hop_ren),
        .addr      (hop_addr),
        .din       (hop_din),
        .bm        (hop_bm),
        .dout      (hop_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_32),
        .bist_bm   ({32{1'b1}})
    );

    sram_1p_256x32 u_report (
        .clk       (clk_sram),
        .men       (report_men),
        .wen       (report_wen),
        .ren       (report_ren),
        .addr      (report_addr),
        .din       (report_din),
        .bm        (report_bm),
        .dout      (report_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din_32),
        .bist_bm   ({32{1'b1}})
    );

endmodule
