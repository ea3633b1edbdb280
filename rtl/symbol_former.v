// Differential PSK symbol former.
// Every bin of window w is compared with the same carrier and channel's bin
// of window w-1, read back from the pruner's bin macro, after we remove the
// carrier's phase advance since that window rounded to a quarter turn. The
// sign of the result is one symbol bit, written with a one-bit mask into the
// carrier's 128-window history in the symbol macro of the current bank. A
// window moved by symbol timing starts 192 samples after the one before.
module symbol_former (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bin_valid,
    input  wire        bin_first,
    input  wire        bin_last,
    input  wire [15:0] bin_window,
    input  wire        bin_channel,
    input  wire [5:0]  bin_carrier,
    input  wire [31:0] bin_re,
    input  wire [31:0] bin_im,
    input  wire        win_done,
    input  wire [23:0] cfg_carrier_base,
    input  wire [23:0] cfg_carrier_step,
    input  wire        sym_bank,
    input  wire        hist_restart,
    input  wire        win_moved,

    input  wire        timing_multiply,
    input  wire [12:0] timing_left,
    input  wire [12:0] timing_right,
    output wire [25:0] timing_product,

    output wire        sf_rd_en,
    output wire        sf_rd_bank,
    output wire [7:0]  sf_rd_addr,
    input  wire [31:0] sf_rd_data,

    output reg         write_valid,
    output reg  [7:0]  write_addr,
    output reg  [5:0]  write_index,
    output reg         write_bit,
    output reg         history_bank,
    output reg  [7:0]  history_windows,
    output wire        busy
);

    // Carrier plan at win_done, as the filter takes it. A window's last bins
    // come after the next win_done at 4 lanes, so a second stage holds the
    // plan from the window's first bin to its last.
    reg [17:0] done_base;
    reg [17:0] done_step;
    reg [17:0] window_base;
    reg [17:0] window_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_base <= 18'd0;
            done_step <= 18'd0;
        end else if (win_done) begin
            done_base <= cfg_carrier_base[17:0];
            done_step <= cfg_carrier_step[17:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_base <= 18'd0;
            window_step <= 18'd0;
        end else if (bin_valid & bin_first) begin
            window_base <= done_base;
            window_step <= done_step;
        end
    end

    // history state per window
    reg have_reference;
    reg window_moved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_reference <= 1'b0;
            history_bank <= 1'b0;
            history_windows <= 8'd0;
            window_moved <= 1'b0;
        end else if (bin_valid) begin
            if (bin_last) begin
                have_reference <= 1'b1;
            end
            if (bin_first) begin
                history_bank <= sym_bank;
                window_moved <= win_moved;
                if (have_reference) begin
                    if (hist_restart) begin
                        history_windows <= 8'd1;
                    end else if (history_windows != 8'd255) begin
                        history_windows <= history_windows + 8'd1;
                    end
                end
            end
        end
    end

    // reference reads
    // The real part is read in the bin's own cycle and the imaginary part
    // one cycle later. Bins are at least two cycles apart, so the two never
    // ask for the port in the same cycle.
    wire       take_bin = bin_valid & have_reference;
    reg        s1_valid;
    reg        s1_channel;
    reg [5:0]  s1_carrier;
    reg [6:0]  s1_window;
    reg [15:0] s1_re;
    reg [15:0] s1_im;

    assign sf_rd_en = take_bin | s1_valid;
    assign sf_rd_bank = s1_valid ? ~s1_window[0] : ~bin_window[0];
    assign sf_rd_addr = s1_valid ? {s1_channel, s1_carrier, 1'b1} : {bin_channel, bin_carrier, 1'b0};

    // stage 1: bin taken
    // The first window after reset has no reference, so its bins write nothing.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_channel <= 1'b0;
            s1_carrier <= 6'd0;
            s1_window <= 7'd0;
            s1_re <= 16'd0;
            s1_im <= 16'd0;
        end else begin
            s1_valid <= take_bin;
            if (take_bin) begin
                s1_channel <= bin_channel;
                s1_carrier <= bin_carrier;
                s1_window <= bin_window[6:0];
                s1_re <= bin_re[31:16];
                s1_im <= bin_im[31:16];
            end
        end
    end

    // quarter turn of the phase advance
    // Only bits 16:14 of the increment reach the rounded quarter turn of
    // inc * 128, and only bits 17:15 of 3 * inc that of inc * 192, so the
    // product is kept to 18 bits.
    wire [17:0] carrier_offset = s1_carrier * window_step;
    wire [17:0] increment_low = window_base + carrier_offset;
    wire [17:0] increment_triple = increment_low + {increment_low[16:0], 1'b0};
    wire [1:0]  quarter_window = increment_low[16:15] + {1'b0, increment_low[14]};
    wire [1:0]  quarter_moved = increment_triple[17:16] + {1'b0, increment_triple[15]};
    wire [1:0]  quarter = window_moved ? quarter_moved : quarter_window;

    // stage 2: real part of the reference back
    // Bins are at least two cycles apart, so stage 1 still holds the bin
    // when stage 3 takes it, and only the reference needs a stage 2 register.
    // That register holds through stage 3, where the first product uses it.
    reg        s2_valid;
    reg [15:0] s2_reference_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_reference_re <= 16'd0;
        end else begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                s2_reference_re <= sf_rd_data[31:16];
            end
        end
    end

    // stage 3: operands complete
    reg        s3_valid;
    reg [7:0]  s3_addr;
    reg [5:0]  s3_index;
    reg [15:0] s3_re;
    reg [15:0] s3_im;
    reg [15:0] s3_reference_im;
    reg [1:0]  s3_quarter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_addr <= 8'd0;
            s3_index <= 6'd0;
            s3_re <= 16'd0;
            s3_im <= 16'd0;
            s3_reference_im <= 16'd0;
            s3_quarter <= 2'd0;
        end else begin
            s3_valid <= s2_valid;
            if (s2_valid) begin
                s3_addr <= {s1_window[6], s1_channel, s1_carrier};
                s3_index <= s1_window[5:0];
                s3_re <= s1_re;
                s3_im <= s1_im;
                s3_reference_im <= sf_rd_data[31:16];
                s3_quarter <= quarter;
            end
        end
    end

    // products
    // Only the sign of one of re, im, -re, -im is needed: even quarters take
    // Iw*Ir + Qw*Qr, odd ones Qw*Ir - Iw*Qr. Bins are at least two cycles
    // apart, so one multiplier forms the two products in turn while stage 3
    // holds its operands.
    reg        s4_valid;
    wire       second_turn = s4_valid;
    wire       odd_quarter = s3_quarter[0];
    wire [15:0] first_left = odd_quarter ? s3_im : s3_re;
    wire [15:0] second_left = odd_quarter ? s3_re : s3_im;
    wire [15:0] bin_multiplicand = second_turn ? second_left : first_left;
    wire [15:0] bin_multiplier = second_turn ? s3_reference_im : s2_reference_re;

    // Symbol timing borrows the multiplier from six cycles after a window's
    // last bin, when the last symbol has left stage 5, and returns it long
    // before the next window's first bin. Its product comes from s4_product.
    wire [15:0] multiplicand = timing_multiply ? {{3{timing_left[12]}}, timing_left} : bin_multiplicand;
    wire [15:0] multiplier = timing_multiply ? {{3{timing_right[12]}}, timing_right} : bin_multiplier;
    wire signed [31:0] product = $signed(multiplicand) * $signed(multiplier);

    // stage 4: first product
    // Stage 3 holds its bin through this stage, so stage 5 takes the address
    // from there.
    reg signed [31:0] s4_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_product <= 32'sd0;
        end else begin
            s4_valid <= s3_valid;
            if (s3_valid | timing_multiply) begin
                s4_product <= product;
            end
        end
    end

    assign timing_product = s4_product[25:0];

    // stage 5: second product
    // The first product stays in s4_product through this stage, since the
    // next bin's first product comes two cycles after this bin's.
    reg               s5_valid;
    reg [7:0]         s5_addr;
    reg [5:0]         s5_index;
    reg [1:0]         s5_quarter;
    reg signed [31:0] s5_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_addr <= 8'd0;
            s5_index <= 6'd0;
            s5_quarter <= 2'd0;
            s5_second <= 32'sd0;
        end else begin
            s5_valid <= s4_valid;
            if (s4_valid) begin
                s5_addr <= s3_addr;
                s5_index <= s3_index;
                s5_quarter <= s3_quarter;
                s5_second <= product;
            end
        end
    end

    // decision
    wire signed [32:0] first_wide = {s4_product[31], s4_product};
    wire signed [32:0] second_wide = {s5_second[31], s5_second};
    wire signed [32:0] rotated = s5_quarter[0] ? (first_wide - second_wide) : (first_wide + second_wide);
    wire rotated_negative = rotated[32];
    wire rotated_zero = (rotated == 33'sd0);
    wire symbol = s5_quarter[1] ? (~rotated_negative & ~rotated_zero) : rotated_negative;

    // stage 6: symbol write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_addr <= 8'd0;
            write_index <= 6'd0;
            write_bit <= 1'b0;
        end else begin
            write_valid <= s5_valid;
            if (s5_valid) begin
                write_addr <= s5_addr;
                write_index <= s5_index;
                write_bit <= symbol;
            end
        end
    end

    assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | write_valid;

    timing_multiply_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(timing_multiply & (s3_valid | s4_valid | s5_valid)))
        else $error("symbol timing took the multiplier while a bin needed it");

endmodule
