// The filter bank reads the finished window through port B once per pass and
// sends every sample down a chain of LANES lanes, two cycles per lane. Lane l
// works carrier pass * LANES + l. The lanes dump their bins two cycles apart,
// and we pass them on one at a time in the order pass, channel, lane. For
// symbol timing we also keep the tracked carrier's sums after sample 63.
module filter_bank #(
    parameter LANES = 4
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             win_done,
    input      [15:0] win_index,
    input      [15:0] sb0_rd_data,
    input      [15:0] sb1_rd_data,
    input      [23:0] cfg_carrier_base,
    input      [23:0] cfg_carrier_step,
    input      [63:0] carrier_mask,
    input             mask_active,
    input             track_valid,
    input             track_channel,
    input      [5:0]  track_carrier,
    output reg [1:0]  sb_rd_en,
    output     [7:0]  sb_rd_addr,
    output reg        bin_valid,
    output reg        bin_first,
    output reg        bin_last,
    output reg [15:0] bin_window,
    output reg        bin_channel,
    output reg [5:0]  bin_carrier,
    output reg [31:0] bin_re,
    output reg [31:0] bin_im,
    output reg        half_valid,
    output reg [12:0] half_re,
    output reg [12:0] half_im,
    output reg [1:0]  half_quarter
);

    localparam PASSES = (64 + LANES - 1) / LANES;
    localparam LAST_PASS = PASSES - 1;
    localparam [23:0] LANE_FACTOR = LANES[23:0];

    // Read sequencer
    reg        reading;
    reg        read_bank;
    reg [3:0]  read_pass;
    reg        read_channel;
    reg [6:0]  read_sample;
    reg [23:0] carrier_step;
    reg [23:0] pass_increment;
    reg [15:0] pending_window;

    wire read_pass_end = read_channel & (read_sample == 7'd127);
    wire read_window_end = read_pass_end & (read_pass == LAST_PASS[3:0]);

    assign sb_rd_addr = {read_sample, read_channel};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_bank <= 1'b0;
            read_pass <= 4'd0;
            read_channel <= 1'b0;
            read_sample <= 7'd0;
            carrier_step <= 24'd0;
            pass_increment <= 24'd0;
            pending_window <= 16'd0;
            sb_rd_en <= 2'b00;
        end else if (win_done) begin
            reading <= 1'b1;
            read_bank <= win_index[0];
            read_pass <= 4'd0;
            read_channel <= 1'b0;
            read_sample <= 7'd0;
            carrier_step <= cfg_carrier_step;
            pass_increment <= cfg_carrier_base;
            pending_window <= win_index;
            sb_rd_en <= {win_index[0], ~win_index[0]};
        end else if (reading) begin
            {read_channel, read_sample} <= {read_channel, read_sample} + 8'd1;
            if (read_pass_end) begin
                read_pass <= read_pass + 4'd1;
                pass_increment <= pass_increment + LANE_FACTOR * carrier_step;
            end
            if (read_window_end) begin
                reading <= 1'b0;
                sb_rd_en <= 2'b00;
            end
        end
    end

    // Carrier mask, taken once per window
    reg [63:0] window_mask;
    reg        win_done_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_done_delayed <= 1'b0;
            window_mask <= 64'd0;
        end else begin
            win_done_delayed <= win_done;
            if (win_done_delayed)
                window_mask <= carrier_mask | {64{~mask_active}};
        end
    end

    // Read data and its tag
    // Both read buses go straight into registers because the macro's access
    // time leaves no room for the bank select in the same cycle.
    reg [15:0] sb0_data;
    reg [15:0] sb1_data;
    reg [8:0]  tag_1;
    reg [8:0]  tag_2;

    wire [8:0] read_tag = {reading, read_bank, read_pass, read_channel, read_sample == 7'd0, read_sample == 7'd127};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb0_data <= 16'd0;
            sb1_data <= 16'd0;
            tag_1 <= 9'd0;
            tag_2 <= 9'd0;
        end else begin
            sb0_data <= sb0_rd_data;
            sb1_data <= sb1_rd_data;
            tag_1 <= read_tag;
            tag_2 <= tag_1;
        end
    end

    // Head of the sample chain
    // The bins are registered once, in the serializer, so the chain has two
    // head stages and the first bin still leaves 137 cycles after win_done at
    // 4 lanes.
    reg [15:0] data_sample;
    reg        data_valid;
    reg        data_first;
    reg        data_last;
    reg        data_channel;
    reg [3:0]  data_pass;
    reg [15:0] head_sample;
    reg        head_valid;
    reg        head_first;
    reg        head_last;
    reg        head_channel;
    reg [3:0]  head_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_sample <= 16'd0;
            data_valid <= 1'b0;
            data_first <= 1'b0;
            data_last <= 1'b0;
            data_channel <= 1'b0;
            data_pass <= 4'd0;
            head_sample <= 16'd0;
            head_valid <= 1'b0;
            head_first <= 1'b0;
            head_last <= 1'b0;
            head_channel <= 1'b0;
            head_pass <= 4'd0;
        end else begin
            data_sample <= tag_2[7] ? sb1_data : sb0_data;
            data_valid <= tag_2[8];
            data_pass <= tag_2[6:3];
            data_channel <= tag_2[2];
            data_first <= tag_2[1];
            data_last <= tag_2[0];
            head_sample <= data_sample;
            head_valid <= data_valid;
            head_pass <= data_pass;
            head_channel <= data_channel;
            head_first <= data_first;
            head_last <= data_last;
        end
    end

    // Lane chain
    wire [16*(LANES+1)-1:0] chain_sample;
    wire [LANES:0]          chain_valid;
    wire [LANES:0]          chain_first;
    wire [LANES:0]          chain_last;
    wire [LANES:0]          chain_channel;
    wire [4*(LANES+1)-1:0]  chain_pass;

    wire [LANES-1:0]        lane_valid;
    wire [LANES-1:0]        lane_channel;
    wire [6*LANES-1:0]      lane_carrier;
    wire [32*LANES-1:0]     lane_re;
    wire [32*LANES-1:0]     lane_im;
    wire [LANES-1:0]        lane_open;
    wire [3*LANES-1:0]      lane_turn_bits;

    assign chain_sample[15:0] = head_sample;
    assign chain_valid[0] = head_valid;
    assign chain_first[0] = head_first;
    assign chain_last[0] = head_last;
    assign chain_channel[0] = head_channel;
    assign chain_pass[3:0] = head_pass;

    genvar lane;
    genvar pass;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [15:0] pass_mask;

            for (pass = 0; pass < 16; pass = pass + 1) begin : g_mask
                if (pass * LANES + lane < 64) begin : g_carrier
                    assign pass_mask[pass] = window_mask[pass * LANES + lane];
                end else begin : g_idle
                    assign pass_mask[pass] = 1'b0;
                end
            end

            filter_lane #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_lane (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .sample_in      (chain_sample[16*lane +: 16]),
                .valid_in       (chain_valid[lane]),
                .first_in       (chain_first[lane]),
                .last_in        (chain_last[lane]),
                .channel_in     (chain_channel[lane]),
                .pass_in        (chain_pass[4*lane +: 4]),
                .sample_out     (chain_sample[16*(lane+1) +: 16]),
                .valid_out      (chain_valid[lane+1]),
                .first_out      (chain_first[lane+1]),
                .last_out       (chain_last[lane+1]),
                .channel_out    (chain_channel[lane+1]),
                .pass_out       (chain_pass[4*(lane+1) +: 4]),
                .pass_increment (pass_increment),
                .carrier_step   (carrier_step),
                .pass_mask      (pass_mask),
                .bin_valid      (lane_valid[lane]),
                .bin_channel    (lane_channel[lane]),
                .bin_carrier    (lane_carrier[6*lane +: 6]),
                .bin_re         (lane_re[32*lane +: 32]),
                .bin_im         (lane_im[32*lane +: 32]),
                .pass_open      (lane_open[lane]),
                .turn_bits      (lane_turn_bits[3*lane +: 3])
            );
        end
    endgenerate

    // Half-window snapshot of the tracked carrier
    // The read counters run without a gap, so the lane that works the tracked
    // carrier has sample 63 in its accumulators when the read is seven samples
    // further plus two per lane. Its sums are taken then at the scale of
    // bin >>> 16, where 64 windowed samples stay within 4,079 and 13 bits
    // hold them whole. A masked carrier's lane is gated and holds stale sums,
    // so it gives no snapshot.
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam [6:0] HALF_READ = 7'd70;

    wire [5:0] track_pass = track_carrier / LANE_COUNT;
    wire [5:0] track_lane = track_carrier % LANE_COUNT;
    wire [6:0] half_sample = HALF_READ + {track_lane, 1'b0};

    reg [12:0] select_half_re;
    reg [12:0] select_half_im;
    reg [2:0]  select_turn_bits;
    reg        select_open;
    integer    half_index;

    always @* begin
        select_half_re = 13'd0;
        select_half_im = 13'd0;
        select_turn_bits = 3'd0;
        select_open = 1'b0;
        for (half_index = 0; half_index < LANES; half_index = half_index + 1) begin
            select_half_re = select_half_re | ({13{track_lane == half_index}} & lane_re[32*half_index + 16 +: 13]);
            select_half_im = select_half_im | ({13{track_lane == half_index}} & lane_im[32*half_index + 16 +: 13]);
            select_turn_bits = select_turn_bits | ({3{track_lane == half_index}} & lane_turn_bits[3*half_index +: 3]);
            select_open = select_open | ((track_lane == half_index) & lane_open[half_index]);
        end
    end

    wire half_due = reading & track_valid & select_open & (read_pass == track_pass[3:0]) & (read_channel == track_channel) & (read_sample == half_sample);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            half_re <= 13'd0;
            half_im <= 13'd0;
            half_quarter <= 2'd0;
        end else begin
            half_valid <= half_due;
            if (half_valid) begin
                half_re <= select_half_re;
                half_im <= select_half_im;
                half_quarter <= select_turn_bits[2:1] + {1'b0, select_turn_bits[0]};
            end
        end
    end

    // Serializer
    // Lanes dump two cycles apart, so at most one lane_valid is set in any
    // cycle and a plain AND-OR select is enough.
    reg        select_channel;
    reg [5:0]  select_carrier;
    reg [31:0] select_re;
    reg [31:0] select_im;
    integer    index;

    always @* begin
        select_channel = 1'b0;
        select_carrier = 6'd0;
        select_re = 32'd0;
        select_im = 32'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            select_channel = select_channel | (lane_valid[index] & lane_channel[index]);
            select_carrier = select_carrier | ({6{lane_valid[index]}} & lane_carrier[6*index +: 6]);
            select_re = select_re | ({32{lane_valid[index]}} & lane_re[32*index +: 32]);
            select_im = select_im | ({32{lane_valid[index]}} & lane_im[32*index +: 32]);
        end
    end

    wire select_valid = |lane_valid;
    wire select_first = (select_carrier == 6'd0) & ~select_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
            bin_last <= 1'b0;
            bin_window <= 16'd0;
            bin_channel <= 1'b0;
            bin_carrier <= 6'd0;
            bin_re <= 32'd0;
            bin_im <= 32'd0;
        end else begin
            bin_valid <= select_valid;
            bin_first <= select_valid & select_first;
            bin_last <= select_valid & (select_carrier == 6'd63) & select_channel;
            if (select_valid) begin
                bin_channel <= select_channel;
                bin_carrier <= select_carrier;
                bin_re <= select_re;
                bin_im <= select_im;
            end
            if (select_valid & select_first)
                bin_window <= pending_window;
        end
    end

endmodule
