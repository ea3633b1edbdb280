// Each lane correlates the broadcast sample with one carrier per pass, using
// a 24-bit NCO, a quarter-wave sine table and two multiply-accumulates. We
// restart the NCO at the first sample of every channel, and the bank takes
// the finished accumulators as the bin in the cycle the next channel starts.
// The arithmetic runs on a gated clock that is open only while an unmasked
// pass of this lane is in the pipeline.
module filter_lane #(
    parameter LANES = 4,
    parameter LANE = 0
) (
    input                   clk,
    input                   rst_n,
    input                   scan_en,

    input      [15:0]       sample_in,
    input                   valid_in,
    input                   first_in,
    input                   last_in,
    input                   channel_in,
    input      [3:0]        pass_in,

    output reg [15:0]       sample_out,
    output reg              valid_out,
    output reg              first_out,
    output reg              last_out,
    output reg              channel_out,
    output reg [3:0]        pass_out,

    input      [23:0]       pass_increment,
    input      [23:0]       carrier_step,
    input      [15:0]       pass_mask,

    output                  bin_valid,
    output                  bin_channel,
    output     [5:0]        bin_carrier,
    output     [31:0]       bin_re,
    output     [31:0]       bin_im,
    output                  pass_open,
    output     [2:0]        turn_bits
);

    // Passes whose carrier is below 64
    localparam LAST_PASS = (63 - LANE) / LANES;
    localparam [15:0] PASS_IN_RANGE = 16'hffff >> (15 - LAST_PASS);

    // Carrier number and NCO offset of the lane
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam [5:0] LANE_INDEX = LANE[5:0];
    localparam [23:0] LANE_FACTOR = LANE[23:0];

    wire carrier_in_range = PASS_IN_RANGE[pass_in];
    wire pass_start = valid_in & first_in & ~channel_in;

    // Pass enable, taken at the lane's own pass start
    reg  pass_enable;

    wire mask_bit = pass_mask[pass_in];
    wire active_in = valid_in & carrier_in_range & (pass_start ? mask_bit : pass_enable);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pass_enable <= 1'b0;
        else if (pass_start)
            pass_enable <= mask_bit & carrier_in_range;
    end

    // Sample chain, never gated
    reg [15:0] sample_1;
    reg        valid_1;
    reg        first_1;
    reg        last_1;
    reg        channel_1;
    reg [3:0]  pass_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_1 <= 16'd0;
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
            channel_1 <= 1'b0;
            pass_1 <= 4'd0;
            sample_out <= 16'd0;
            valid_out <= 1'b0;
            first_out <= 1'b0;
            last_out <= 1'b0;
            channel_out <= 1'b0;
            pass_out <= 4'd0;
        end else begin
            sample_1 <= sample_in;
            valid_1 <= valid_in;
            first_1 <= first_in;
            last_1 <= last_in;
            channel_1 <= channel_in;
            pass_1 <= pass_in;
            sample_out <= sample_1;
            valid_out <= valid_1;
            first_out <= first_1;
            last_out <= last_1;
            channel_out <= channel_1;
            pass_out <= pass_1;
        end
    end

    // Stage flags, never gated
    // A channel's start and end two stages in are read from the sample
    // chain, which carries the same flags.
    wire      start_2 = valid_out & first_out;
    wire      end_2 = valid_out & last_out & PASS_IN_RANGE[pass_out];
    reg       active_1;
    reg       active_2;
    reg       active_3;
    reg       active_4;
    reg       start_3;
    reg       end_3;
    reg       dump;
    reg       tag_channel;
    reg [3:0] tag_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_1 <= 1'b0;
            active_2 <= 1'b0;
            active_3 <= 1'b0;
            active_4 <= 1'b0;
            start_3 <= 1'b0;
            end_3 <= 1'b0;
            dump <= 1'b0;
            tag_channel <= 1'b0;
            tag_pass <= 4'd0;
        end else begin
            active_1 <= active_in;
            active_2 <= active_1;
            active_3 <= active_2;
            active_4 <= active_3;
            start_3 <= start_2;
            end_3 <= end_2;
            dump <= end_3;
            if (valid_in & last_in) begin
                tag_channel <= channel_in;
                tag_pass <= pass_in;
            end
        end
    end

    // Lane clock gate
    // The enable covers every stage up to the dump, so the last sample of an
    // unmasked pass is accumulated even when the next pass is masked.
    wire gate_enable = active_in | active_1 | active_2 | active_3 | active_4;
    wire lane_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .clk_gated   (lane_clk)
    );

    // NCO
    reg  [23:0] increment;
    reg  [23:0] phase;

    wire [23:0] lane_offset = LANE_FACTOR * carrier_step;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            increment <= 24'd0;
            phase <= 24'd0;
        end else begin
            if (pass_start)
                increment <= pass_increment + lane_offset;
            if (first_in)
                phase <= 24'd0;
            else
                phase <= phase + increment;
        end
    end

    // Quarter-wave lookup
    // In even quadrants sin reads the table at the offset and in odd ones at
    // its mirror (255 - offset). Cos is one quadrant further on.
    wire [1:0]  quadrant = phase[23:22];
    wire [7:0]  offset = phase[21:14];
    wire [7:0]  sin_address = offset ^ {8{quadrant[0]}};
    wire [7:0]  cos_address = offset ^ {8{~quadrant[0]}};
    wire [10:0] sin_rom;
    wire [10:0] cos_rom;

    quarter_sine u_sin (
        .address (sin_address),
        .value   (sin_rom)
    );

    quarter_sine u_cos (
        .address (cos_address),
        .value   (cos_rom)
    );

    reg [10:0] sin_magnitude;
    reg [10:0] cos_magnitude;
    reg        sin_negative;
    reg        cos_negative;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sin_magnitude <= 11'd0;
            cos_magnitude <= 11'd0;
            sin_negative <= 1'b0;
            cos_negative <= 1'b0;
        end else begin
            sin_magnitude <= sin_rom;
            cos_magnitude <= cos_rom;
            sin_negative <= quadrant[1];
            cos_negative <= quadrant[1] ^ quadrant[0];
        end
    end

    // Multiply by the unsigned magnitudes
    // The table signs are applied in the accumulator as add or subtract, which
    // keeps a negation out of the multiplier path.
    wire [27:0] product_re_next = $signed(sample_out) * $signed({1'b0, cos_magnitude});
    wire [27:0] product_im_next = $signed(sample_out) * $signed({1'b0, sin_magnitude});

    reg [27:0] product_re;
    reg [27:0] product_im;
    reg        subtract_re;
    reg        subtract_im;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_re <= 28'd0;
            product_im <= 28'd0;
            subtract_re <= 1'b0;
            subtract_im <= 1'b0;
        end else begin
            product_re <= product_re_next;
            product_im <= product_im_next;
            subtract_re <= cos_negative;
            subtract_im <= ~sin_negative;
        end
    end

    // Accumulate, restarting at the first sample of a channel
    reg  [34:0] acc_re;
    reg  [34:0] acc_im;

    wire [34:0] base_re = start_3 ? 35'd0 : acc_re;
    wire [34:0] base_im = start_3 ? 35'd0 : acc_im;
    wire [34:0] addend_re = {{7{product_re[27]}}, product_re} ^ {35{subtract_re}};
    wire [34:0] addend_im = {{7{product_im[27]}}, product_im} ^ {35{subtract_im}};

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 35'd0;
            acc_im <= 35'd0;
        end else begin
            acc_re <= base_re + addend_re + {34'd0, subtract_re};
            acc_im <= base_im + addend_im + {34'd0, subtract_im};
        end
    end

    // Bin at the dump
    // The accumulators hold the finished sums only in the dump cycle, and the
    // bank registers them then. Lanes dump two cycles apart, so one output
    // register in the bank serves them all.
    wire [5:0] carrier = {2'b00, tag_pass} * LANE_COUNT + LANE_INDEX;

    assign bin_valid = dump;
    assign bin_channel = tag_channel;
    assign bin_carrier = carrier;
    assign bin_re = acc_re[34:3];
    assign bin_im = acc_im[34:3];

    // Symbol timing takes its snapshot only of an open pass. Increment bits
    // 16:14 set the nearest quarter turn of the carrier's phase advance over
    // one window.
    assign pass_open = pass_enable;
    assign turn_bits = increment[16:14];

endmodule
