// Symbol history, sync correlators and beacon reports.
// The symbol former writes one bit per bin into u_sym0 or u_sym1. When the
// pruner hands over the list of window w, a slot reads both history words of
// every listed hypothesis and then of every payload that falls due, rotates
// them into a row of the last 64 symbols, and scores the listed rows in eight
// sync correlators. Hits go out one a cycle, and payloads and zero-length
// beacons become reports.
module correlator (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bin_valid,
    input  wire         bin_first,
    input  wire         bin_last,
    input  wire [15:0]  bin_window,
    input  wire         bin_channel,
    input  wire [5:0]   bin_carrier,
    input  wire [31:0]  bin_re,
    input  wire [31:0]  bin_im,
    input  wire         win_done,

    input  wire [23:0]  cfg_carrier_base,
    input  wire [23:0]  cfg_carrier_step,
    input  wire [511:0] cfg_sync,
    input  wire [55:0]  cfg_sync_len,
    input  wire [55:0]  cfg_threshold,
    input  wire [55:0]  cfg_payload_len,

    input  wire         sym_bank,
    input  wire         hist_restart,
    input  wire         win_moved,

    input  wire         timing_multiply,
    input  wire [12:0]  timing_left,
    input  wire [12:0]  timing_right,
    output wire [25:0]  timing_product,
    output wire         payload_idle,

    input  wire         list_valid,
    input  wire [15:0]  list_window,
    input  wire [3:0]   list_count,
    input  wire [7:0]   list_channel,
    input  wire [47:0]  list_carrier,

    output wire         sf_rd_en,
    output wire         sf_rd_bank,
    output wire [7:0]   sf_rd_addr,
    input  wire [31:0]  sf_rd_data,

    output reg          hit_valid,
    output reg  [2:0]   hit_protocol,
    output reg          hit_channel,
    output reg  [5:0]   hit_carrier,
    output reg  [6:0]   hit_score,
    output reg  [15:0]  hit_window,

    output reg          rep_valid,
    output reg  [127:0] rep_data,
    input  wire         rep_ready,

    input  wire         hm_req,
    input  wire         hm_we,
    input  wire [9:0]   hm_addr,
    input  wire [31:0]  hm_wdata,
    output reg          hm_ack,
    output reg  [31:0]  hm_rdata,

    output reg          sym0_men,
    output reg          sym0_wen,
    output reg          sym0_ren,
    output reg  [7:0]   sym0_addr,
    output reg  [63:0]  sym0_din,
    output reg  [63:0]  sym0_bm,
    input  wire [63:0]  sym0_dout,

    output reg          sym1_men,
    output reg          sym1_wen,
    output reg          sym1_ren,
    output reg  [7:0]   sym1_addr,
    output reg  [63:0]  sym1_din,
    output reg  [63:0]  sym1_bm,
    input  wire [63:0]  sym1_dout
);

    localparam SLOT_IDLE = 2'd0;
    localparam SLOT_LIST = 2'd1;
    localparam SLOT_DUE  = 2'd2;
    localparam SLOT_WAIT = 2'd3;

    // symbol former
    wire       write_valid;
    wire [7:0] write_addr;
    wire [5:0] write_index;
    wire       write_bit;
    wire       history_bank;
    wire [7:0] history_windows;
    wire       former_busy;

    symbol_former u_symbol_former (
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
        .sym_bank         (sym_bank),
        .hist_restart     (hist_restart),
        .win_moved        (win_moved),
        .timing_multiply  (timing_multiply),
        .timing_left      (timing_left),
        .timing_right     (timing_right),
        .timing_product   (timing_product),
        .sf_rd_en         (sf_rd_en),
        .sf_rd_bank       (sf_rd_bank),
        .sf_rd_addr       (sf_rd_addr),
        .sf_rd_data       (sf_rd_data),
        .write_valid      (write_valid),
        .write_addr       (write_addr),
        .write_index      (write_index),
        .write_bit        (write_bit),
        .history_bank     (history_bank),
        .history_windows  (history_windows),
        .busy             (former_busy)
    );

    // initialization sweep
    reg       sweep_active;
    reg [7:0] sweep_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep_active) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweep_active <= 1'b0;
            end
        end
    end

    // list buffer
    reg        list_waiting;
    reg [15:0] list_window_held;
    reg [3:0]  list_count_held;
    reg [7:0]  list_channel_held;
    reg [47:0] list_carrier_held;

    wire slot_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_waiting <= 1'b0;
            list_window_held <= 16'd0;
            list_count_held <= 4'd0;
            list_channel_held <= 8'd0;
            list_carrier_held <= 48'd0;
        end else if (list_valid) begin
            list_waiting <= 1'b1;
            list_window_held <= list_window;
            list_count_held <= (list_count > 4'd8) ? 4'd8 : list_count;
            list_channel_held <= list_channel;
            list_carrier_held <= list_carrier;
        end else if (slot_start) begin
            list_waiting <= 1'b0;
        end
    end

    // pending payload table
    reg        pending_valid [0:3];
    reg        pending_channel [0:3];
    reg [5:0]  pending_carrier [0:3];
    reg [2:0]  pending_protocol [0:3];
    reg [6:0]  pending_score [0:3];
    reg [15:0] pending_window [0:3];
    reg [6:0]  pending_length [0:3];
    integer    pending_slot;

    // An entry falls due once its payload has been written. Late entries are
    // taken too, so a missed slot cannot leave an entry behind for good.
    wire [3:0] due_now;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : due_check
            wire [15:0] elapsed = list_window_held - pending_window[entry];
            assign due_now[entry] = pending_valid[entry] & (elapsed >= {9'd0, pending_length[entry]});
        end
    endgenerate

    // slot sequencer
    reg [1:0]  slot_state;
    reg [15:0] slot_window;
    reg        slot_bank;
    reg [7:0]  slot_history;
    reg [3:0]  slot_due;
    reg [2:0]  row_index;
    reg        row_word;
    reg [1:0]  rows_in_flight;
    reg [1:0]  result_count;

    assign slot_start = (slot_state == SLOT_IDLE) & list_waiting & ~list_valid & ~former_busy & ~bin_valid & ~sweep_active;

    // next due entry in table order
    reg [1:0] due_index;
    integer due_scan;

    always @(*) begin
        due_index = 2'd0;
        for (due_scan = 3; due_scan >= 0; due_scan = due_scan - 1) begin
            if (slot_due[due_scan]) begin
                due_index = due_scan[1:0];
            end
        end
    end

    reg       row_channel;
    reg [5:0] row_carrier;

    always @(*) begin
        if (slot_state == SLOT_DUE) begin
            row_channel = pending_channel[due_index];
            row_carrier = pending_carrier[due_index];
        end else begin
            row_channel = list_channel_held[row_index];
            row_carrier = list_carrier_held[6 * row_index +: 6];
        end
    end

    // Listed rows keep at most two rows between the read and the drain. A due
    // row waits for an empty pipeline and holds the rotator until its payload
    // has been taken.
    wire pipeline_empty = (rows_in_flight == 2'd0) & (result_count == 2'd0);
    wire room_for_row = ({1'b0, rows_in_flight} + {1'b0, result_count}) < 3'd2;
    wire row_allowed = (slot_state == SLOT_LIST) ? room_for_row : pipeline_empty;
    wire slot_wants = ((slot_state == SLOT_LIST) | (slot_state == SLOT_DUE)) & (row_word | row_allowed);

    // symbol macro arbitration: symbol write, host read, slot read
    // One read a cycle over both macros keeps a single tag pipeline.
    reg        host_busy;
    wire       host_read_request = hm_req & ~hm_we & ~host_busy & ~sweep_active;
    wire       host_blocked = write_valid & (history_bank == hm_addr[9]);
    wire       host_issue = host_read_request & ~host_blocked;
    wire       slot_blocked = (write_valid & (history_bank == slot_bank)) | host_issue;
    wire       slot_issue = slot_wants & ~slot_blocked;
    wire [7:0] slot_addr = {row_word, row_channel, row_carrier};

    wire last_list_row = ({1'b0, row_index} == list_count_held - 4'd1);
    wire last_due_row = ((slot_due & ~(4'd1 << due_index)) == 4'd0);
    wire row_done = slot_issue & row_word;
    wire result_push;
    wire result_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state <= SLOT_IDLE;
            slot_window <= 16'd0;
            slot_bank <= 1'b0;
            slot_history <= 8'd0;
            slot_due <= 4'd0;
            row_index <= 3'd0;
            row_word <= 1'b0;
        end else begin
            case (slot_state)
                SLOT_IDLE: begin
                    if (slot_start) begin
                        slot_window <= list_window_held;
                        slot_bank <= history_bank;
                        slot_history <= history_windows;
                        slot_due <= due_now;
                        row_index <= 3'd0;
                        row_word <= 1'b0;
                        if (list_count_held != 4'd0) begin
                            slot_state <= SLOT_LIST;
                        end else if (due_now != 4'd0) begin
                            slot_state <= SLOT_DUE;
                        end else begin
                            slot_state <= SLOT_WAIT;
                        end
                    end
                end
                SLOT_LIST: begin
                    if (slot_issue) begin
                        row_word <= ~row_word;
                    end
                    if (row_done) begin
                        row_index <= row_index + 3'd1;
                        if (last_list_row) begin
                            slot_state <= (slot_due != 4'd0) ? SLOT_DUE : SLOT_WAIT;
                        end
                    end
                end
                SLOT_DUE: begin
                    if (slot_issue) begin
                        row_word <= ~row_word;
                    end
                    if (row_done) begin
                        slot_due[due_index] <= 1'b0;
                        if (last_due_row) begin
                            slot_state <= SLOT_WAIT;
                        end
                    end
                end
                default: begin
                    if (pipeline_empty) begin
                        slot_state <= SLOT_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_in_flight <= 2'd0;
        end else if ((slot_issue & ~row_word) & ~result_push) begin
            rows_in_flight <= rows_in_flight + 2'd1;
        end else if (~(slot_issue & ~row_word) & result_push) begin
            rows_in_flight <= rows_in_flight - 2'd1;
        end
    end

    // macro ports
    reg [63:0] write_mask;

    always @(*) begin
        write_mask = 64'd0;
        write_mask[write_index] = 1'b1;
    end

    always @(*) begin
        sym0_men = 1'b0;
        sym0_wen = 1'b0;
        sym0_ren = 1'b0;
        sym0_addr = 8'd0;
        sym0_din = 64'd0;
        sym0_bm = 64'd0;
        if (sweep_active) begin
            sym0_men = 1'b1;
            sym0_wen = 1'b1;
            sym0_addr = sweep_addr;
            sym0_bm = {64{1'b1}};
        end else if (write_valid & ~history_bank) begin
            sym0_men = 1'b1;
            sym0_wen = 1'b1;
            sym0_addr = write_addr;
            sym0_din = write_bit ? write_mask : 64'd0;
            sym0_bm = write_mask;
        end else if (host_issue & ~hm_addr[9]) begin
            sym0_men = 1'b1;
            sym0_ren = 1'b1;
            sym0_addr = hm_addr[8:1];
        end else if (slot_issue & ~slot_bank) begin
            sym0_men = 1'b1;
            sym0_ren = 1'b1;
            sym0_addr = slot_addr;
        end
    end

    always @(*) begin
        sym1_men = 1'b0;
        sym1_wen = 1'b0;
        sym1_ren = 1'b0;
        sym1_addr = 8'd0;
        sym1_din = 64'd0;
        sym1_bm = 64'd0;
        if (sweep_active) begin
            sym1_men = 1'b1;
            sym1_wen = 1'b1;
            sym1_addr = sweep_addr;
            sym1_bm = {64{1'b1}};
        end else if (write_valid & history_bank) begin
            sym1_men = 1'b1;
            sym1_wen = 1'b1;
            sym1_addr = write_addr;
            sym1_din = write_bit ? write_mask : 64'd0;
            sym1_bm = write_mask;
        end else if (host_issue & hm_addr[9]) begin
            sym1_men = 1'b1;
            sym1_ren = 1'b1;
            sym1_addr = hm_addr[8:1];
        end else if (slot_issue & slot_bank) begin
            sym1_men = 1'b1;
            sym1_ren = 1'b1;
            sym1_addr = slot_addr;
        end
    end

    // read tags
    // Read data is taken into a register beside each macro in the cycle
    // after the read and used from there one cycle later.
    reg       tag1_valid;
    reg       tag1_host;
    reg       tag1_macro;
    reg       tag1_word;
    reg       tag1_half;
    reg       tag1_due;
    reg [1:0] tag1_entry;
    reg       tag1_channel;
    reg [5:0] tag1_carrier;

    reg       tag2_valid;
    reg       tag2_host;
    reg       tag2_macro;
    reg       tag2_word;
    reg       tag2_half;
    reg       tag2_due;
    reg [1:0] tag2_entry;
    reg       tag2_channel;
    reg [5:0] tag2_carrier;

    reg [63:0] sym0_data;
    reg [63:0] sym1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_host <= 1'b0;
            tag1_macro <= 1'b0;
            tag1_word <= 1'b0;
            tag1_half <= 1'b0;
            tag1_due <= 1'b0;
            tag1_entry <= 2'd0;
            tag1_channel <= 1'b0;
            tag1_carrier <= 6'd0;
            tag2_valid <= 1'b0;
            tag2_host <= 1'b0;
            tag2_macro <= 1'b0;
            tag2_word <= 1'b0;
            tag2_half <= 1'b0;
            tag2_due <= 1'b0;
            tag2_entry <= 2'd0;
            tag2_channel <= 1'b0;
            tag2_carrier <= 6'd0;
            sym0_data <= 64'd0;
            sym1_data <= 64'd0;
        end else begin
            tag1_valid <= host_issue | slot_issue;
            tag1_host <= host_issue;
            tag1_macro <= host_issue ? hm_addr[9] : slot_bank;
            tag1_word <= row_word;
            tag1_half <= hm_addr[0];
            tag1_due <= (slot_state == SLOT_DUE);
            tag1_entry <= due_index;
            tag1_channel <= row_channel;
            tag1_carrier <= row_carrier;
            tag2_valid <= tag1_valid;
            tag2_host <= tag1_host;
            tag2_macro <= tag1_macro;
            tag2_word <= tag1_word;
            tag2_half <= tag1_half;
            tag2_due <= tag1_due;
            tag2_entry <= tag1_entry;
            tag2_channel <= tag1_channel;
            tag2_carrier <= tag1_carrier;
            if (tag1_valid & ~tag1_macro) begin
                sym0_data <= sym0_dout;
            end
            if (tag1_valid & tag1_macro) begin
                sym1_data <= sym1_dout;
            end
        end
    end

    wire [63:0] read_data = tag2_macro ? sym1_data : sym0_data;

    // host port
    // Writes to the symbol memories are acknowledged and ignored. During the
    // sweep every word is zero or about to be, so reads answer zero at once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy <= 1'b0;
            hm_ack <= 1'b0;
            hm_rdata <= 32'd0;
        end else begin
            hm_ack <= 1'b0;
            if (hm_ack) begin
                host_busy <= 1'b0;
            end else if (hm_req & ~host_busy & (hm_we | sweep_active)) begin
                host_busy <= 1'b1;
                hm_ack <= 1'b1;
                hm_rdata <= 32'd0;
            end else if (host_issue) begin
                host_busy <= 1'b1;
            end
            if (tag2_valid & tag2_host) begin
                hm_ack <= 1'b1;
                hm_rdata <= tag2_half ? read_data[63:32] : read_data[31:0];
            end
        end
    end

    // history row
    reg [63:0] history_low;
    reg        row_valid;
    reg        row_due;
    reg [1:0]  row_entry;
    reg        row_meta_channel;
    reg [5:0]  row_meta_carrier;
    wire [63:0] row;
    wire       row_load = tag2_valid & ~tag2_host & tag2_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_low <= 64'd0;
            row_valid <= 1'b0;
            row_due <= 1'b0;
            row_entry <= 2'd0;
            row_meta_channel <= 1'b0;
            row_meta_carrier <= 6'd0;
        end else begin
            if (tag2_valid & ~tag2_host & ~tag2_word) begin
                history_low <= read_data;
            end
            row_valid <= row_load;
            if (row_load) begin
                row_due <= tag2_due;
                row_entry <= tag2_entry;
                row_meta_channel <= tag2_channel;
                row_meta_carrier <= tag2_carrier;
            end
        end
    end

    history_rotator u_history_rotator (
        .clk     (clk),
        .rst_n   (rst_n),
        .load    (row_load),
        .history ({read_data, history_low}),
        .window  (slot_window[6:0]),
        .row     (row)
    );

    // correlators
    reg       partial_valid;
    reg       partial_due;
    reg [1:0] partial_entry;
    reg       partial_channel;
    reg [5:0] partial_carrier;

    reg       result_valid;
    reg       result_due;
    reg [1:0] result_entry;
    reg       result_channel;
    reg [5:0] result_carrier;

    wire [55:0] scores;
    wire [7:0]  hits;

    genvar protocol;
    generate
        for (protocol = 0; protocol < 8; protocol = protocol + 1) begin : bank
            sync_correlator u_sync_correlator (
                .clk             (clk),
                .rst_n           (rst_n),
                .row_valid       (row_valid),
                .row             (row),
                .partial_valid   (partial_valid),
                .sync_chips      (cfg_sync[64 * protocol +: 64]),
                .sync_len        (cfg_sync_len[7 * protocol +: 7]),
                .threshold       (cfg_threshold[7 * protocol +: 7]),
                .history_windows (slot_history),
                .score           (scores[7 * protocol +: 7]),
                .hit             (hits[protocol])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_due <= 1'b0;
            partial_entry <= 2'd0;
            partial_channel <= 1'b0;
            partial_carrier <= 6'd0;
            result_valid <= 1'b0;
            result_due <= 1'b0;
            result_entry <= 2'd0;
            result_channel <= 1'b0;
            result_carrier <= 6'd0;
        end else begin
            partial_valid <= row_valid;
            if (row_valid) begin
                partial_due <= row_due;
                partial_entry <= row_entry;
                partial_channel <= row_meta_channel;
                partial_carrier <= row_meta_carrier;
            end
            result_valid <= partial_valid;
            if (partial_valid) begin
                result_due <= partial_due;
                result_entry <= partial_entry;
                result_channel <= partial_channel;
                result_carrier <= partial_carrier;
            end
        end
    end

    assign result_push = result_valid;

    // result queue, two rows
    reg        queue_due [0:1];
    reg [1:0]  queue_entry [0:1];
    reg        queue_channel [0:1];
    reg [5:0]  queue_carrier [0:1];
    reg [7:0]  queue_hits [0:1];
    reg [55:0] queue_scores [0:1];
    reg        queue_read;
    reg        queue_write;
    integer    queue_slot;

    wire       head_due = queue_due[queue_read];
    wire [1:0] head_entry = queue_entry[queue_read];
    wire       head_channel = queue_channel[queue_read];
    wire [5:0] head_carrier = queue_carrier[queue_read];
    wire [7:0] head_hits = queue_hits[queue_read];
    wire [55:0] head_scores = queue_scores[queue_read];
    wire       head_valid = (result_count != 2'd0);

    // drain: hits of a listed row in protocol order, or the payload of a due row
    // Only listed rows are scored, so a due row carries no hits.
    reg [2:0] hit_index;
    integer hit_scan;

    always @(*) begin
        hit_index = 3'd0;
        for (hit_scan = 7; hit_scan >= 0; hit_scan = hit_scan - 1) begin
            if (head_hits[hit_scan]) begin
                hit_index = hit_scan[2:0];
            end
        end
    end

    wire [6:0] hit_payload_length = cfg_payload_len[7 * hit_index +: 7];
    wire [6:0] hit_row_score = head_scores[7 * hit_index +: 7];
    wire       report_free = ~rep_valid | rep_ready;
    wire       payload_step = head_valid & head_due;
    wire       hit_step = head_valid & (head_hits != 8'd0) & ((hit_payload_length != 7'd0) | report_free);
    wire       payload_taken = payload_step & report_free;
    wire [7:0] hits_left = head_hits & ~(8'd1 << hit_index);

    assign result_pop = payload_taken | (head_valid & ~head_due & ((head_hits == 8'd0) | (hit_step & (hits_left == 8'd0))));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (queue_slot = 0; queue_slot < 2; queue_slot = queue_slot + 1) begin
                queue_due[queue_slot] <= 1'b0;
                queue_entry[queue_slot] <= 2'd0;
                queue_channel[queue_slot] <= 1'b0;
                queue_carrier[queue_slot] <= 6'd0;
                queue_hits[queue_slot] <= 8'd0;
                queue_scores[queue_slot] <= 56'd0;
            end
            queue_read <= 1'b0;
            queue_write <= 1'b0;
            result_count <= 2'd0;
        end else begin
            if (hit_step) begin
                queue_hits[queue_read] <= hits_left;
            end
            if (result_push) begin
                queue_due[queue_write] <= result_due;
                queue_entry[queue_write] <= result_entry;
                queue_channel[queue_write] <= result_channel;
                queue_carrier[queue_write] <= result_carrier;
                queue_hits[queue_write] <= result_due ? 8'd0 : hits;
                queue_scores[queue_write] <= scores;
                queue_write <= ~queue_write;
            end
            if (result_pop) begin
                queue_read <= ~queue_read;
            end
            if (result_push & ~result_pop) begin
                result_count <= result_count + 2'd1;
            end else if (~result_push & result_pop) begin
                result_count <= result_count - 2'd1;
            end
        end
    end

    // payload bits
    // Payload bit j is row bit N-1-j: the row read backwards, shifted down by
    // 64 - N.
    wire [6:0]  payload_length = pending_length[head_entry];
    wire [6:0]  payload_clipped = (payload_length > 7'd64) ? 7'd64 : payload_length;
    wire [6:0]  payload_shift = 7'd64 - payload_clipped;
    reg  [63:0] row_reversed;
    integer     row_bit;

    always @(*) begin
        for (row_bit = 0; row_bit < 64; row_bit = row_bit + 1) begin
            row_reversed[row_bit] = row[63 - row_bit];
        end
    end

    wire [63:0] payload = payload_shift[6] ? 64'd0 : (row_reversed >> payload_shift[5:0]);

    // pending table update
    reg [3:0] pending_match;
    reg [1:0] free_index;
    reg       free_found;
    integer   free_scan;

    always @(*) begin
        free_index = 2'd0;
        free_found = 1'b0;
        for (free_scan = 3; free_scan >= 0; free_scan = free_scan - 1) begin
            pending_match[free_scan] = pending_valid[free_scan] & (pending_channel[free_scan] == head_channel) & (pending_carrier[free_scan] == head_carrier) & (pending_protocol[free_scan] == hit_index);
            if (~pending_valid[free_scan]) begin
                free_index = free_scan[1:0];
                free_found = 1'b1;
            end
        end
    end

    wire pending_insert = hit_step & (hit_payload_length != 7'd0) & (pending_match == 4'd0) & free_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (pending_slot = 0; pending_slot < 4; pending_slot = pending_slot + 1) begin
                pending_valid[pending_slot] <= 1'b0;
                pending_channel[pending_slot] <= 1'b0;
                pending_carrier[pending_slot] <= 6'd0;
                pending_protocol[pending_slot] <= 3'd0;
                pending_score[pending_slot] <= 7'd0;
                pending_window[pending_slot] <= 16'd0;
                pending_length[pending_slot] <= 7'd0;
            end
        end else begin
            if (payload_taken) begin
                pending_valid[head_entry] <= 1'b0;
            end
            if (pending_insert) begin
                pending_valid[free_index] <= 1'b1;
                pending_channel[free_index] <= head_channel;
                pending_carrier[free_index] <= head_carrier;
                pending_protocol[free_index] <= hit_index;
                pending_score[free_index] <= hit_row_score;
                pending_window[free_index] <= slot_window;
                pending_length[free_index] <= hit_payload_length;
            end
        end
    end

    // no payload pending, which an unlocked window move waits for
    assign payload_idle = ~(pending_valid[0] | pending_valid[1] | pending_valid[2] | pending_valid[3]);

    // hits and reports
    wire [31:0] hit_word = {1'b1, hit_index, head_channel, head_carrier, hit_row_score, slot_window[6:0], 7'd0};
    wire [15:0] due_window = pending_window[head_entry];
    wire [31:0] payload_word = {1'b1, pending_protocol[head_entry], pending_channel[head_entry], pending_carrier[head_entry], pending_score[head_entry], due_window[6:0], pending_length[head_entry]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            hit_protocol <= 3'd0;
            hit_channel <= 1'b0;
            hit_carrier <= 6'd0;
            hit_score <= 7'd0;
            hit_window <= 16'd0;
            rep_valid <= 1'b0;
            rep_data <= 128'd0;
        end else begin
            hit_valid <= hit_step;
            if (hit_step) begin
                hit_protocol <= hit_index;
                hit_channel <= head_channel;
                hit_carrier <= head_carrier;
                hit_score <= hit_row_score;
                hit_window <= slot_window;
            end
            if (payload_taken) begin
                rep_valid <= 1'b1;
                rep_data <= {16'd0, due_window, payload[63:32], payload[31:0], payload_word};
            end else if (hit_step & (hit_payload_length == 7'd0)) begin
                rep_valid <= 1'b1;
                rep_data <= {16'd0, slot_window, 64'd0, hit_word};
            end else if (rep_ready) begin
                rep_valid <= 1'b0;
            end
        end
    end

endmodule
