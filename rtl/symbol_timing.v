// Symbol timing recovery.
// We track one listed carrier and compare the halves of its windows: the
// first half, from the filter bank's snapshot after sample 63, against the
// second half of the same window and of the window before. After eight
// windows of such evidence a 64-sample move of the next window is requested
// when the halves agree better across windows than within them, and capture
// makes the move at the first win_done that the hop predictor allows. The
// products are formed on the symbol former's multiplier while it is idle.
module symbol_timing (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        win_done,
    input  wire        win_moved,
    input  wire        move_allowed,

    input  wire        half_valid,
    input  wire [12:0] half_re,
    input  wire [12:0] half_im,
    input  wire [1:0]  half_quarter,

    input  wire        bin_valid,
    input  wire        bin_channel,
    input  wire [5:0]  bin_carrier,
    input  wire [31:0] bin_re,
    input  wire [31:0] bin_im,

    input  wire        list_valid,
    input  wire [3:0]  list_count,
    input  wire [7:0]  list_channel,
    input  wire [47:0] list_carrier,

    output wire        multiply_valid,
    output wire [12:0] multiply_left,
    output reg  [12:0] multiply_right,
    input  wire [25:0] multiply_product,

    output reg         track_valid,
    output reg         track_channel,
    output reg  [5:0]  track_carrier,
    output wire        move_window,
    output reg  [15:0] move_count,
    output reg         move_pending
);

    // Track in the list
    reg [1:0] track_misses;
    reg [7:0] listed;
    integer   entry;

    always @* begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            listed[entry] = (entry < list_count) & (list_channel[entry] == track_channel) & (list_carrier[6*entry +: 6] == track_carrier);
        end
    end

    wire track_listed = track_valid & (|listed);
    wire track_dropped = track_valid & ~track_listed & (track_misses == 2'd2);
    wire track_taken = (~track_valid | track_dropped) & (list_count != 4'd0);
    wire track_change = track_dropped | track_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_valid <= 1'b0;
            track_channel <= 1'b0;
            track_carrier <= 6'd0;
            track_misses <= 2'd0;
        end else if (list_valid) begin
            if (track_taken) begin
                track_valid <= 1'b1;
                track_channel <= list_channel[0];
                track_carrier <= list_carrier[5:0];
                track_misses <= 2'd0;
            end else if (track_dropped) begin
                track_valid <= 1'b0;
                track_misses <= 2'd0;
            end else if (track_listed) begin
                track_misses <= 2'd0;
            end else if (track_valid) begin
                track_misses <= track_misses + 2'd1;
            end
        end
    end

    // Window state
    // The bank takes its snapshot for the track in force, which is this
    // window's track only if no list has changed it since the window's
    // win_done. At 4 lanes the list of the window before arrives after that
    // win_done. A window's snapshot always comes after the list of the
    // window before and ahead of the next win_done, and its list after all
    // of its bins.
    reg track_changed;
    reg half_match;
    reg half_moved;
    reg previous_match;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_changed <= 1'b0;
            half_match <= 1'b0;
            half_moved <= 1'b0;
            previous_match <= 1'b0;
        end else begin
            if (list_valid & track_change)
                track_changed <= 1'b1;
            else if (win_done)
                track_changed <= 1'b0;

            if (half_valid) begin
                half_match <= ~track_changed;
                half_moved <= win_moved;
            end else if (list_valid) begin
                half_match <= 1'b0;
                half_moved <= 1'b0;
            end

            if (list_valid)
                previous_match <= half_match & ~track_change;
        end
    end

    // Second halves of this window and the one before
    // Sums of 64 windowed samples fit in 13 bits, so the difference of the
    // whole and the first half is taken in 13 bits.
    reg [12:0] second_re;
    reg [12:0] second_im;
    reg [12:0] previous_re;
    reg [12:0] previous_im;

    wire bin_tracked = bin_valid & half_match & (bin_channel == track_channel) & (bin_carrier == track_carrier);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_re <= 13'd0;
            second_im <= 13'd0;
            previous_re <= 13'd0;
            previous_im <= 13'd0;
        end else if (bin_tracked) begin
            second_re <= bin_re[28:16] - half_re;
            second_im <= bin_im[28:16] - half_im;
            previous_re <= second_re;
            previous_im <= second_im;
        end
    end

    // Evidence
    // Instead of sum_within we keep margin = 3 * sum_across - 4 * sum_within,
    // so that the request is two sign tests. The symbol former registers
    // each product, and we add it in the following steps: A.B twice into the
    // margin times -4, then each rotated A.Bp term into sum_across once and
    // into the margin three times. A track change at the same list clears
    // the sums, so the products are only formed when they complete a count
    // of eight.
    localparam [3:0] STEP_IDLE = 4'd0;
    localparam [3:0] STEP_DECIDE = 4'd10;

    reg        [3:0]  step;
    reg        [2:0]  evidence_count;
    reg signed [28:0] sum_across;
    reg signed [31:0] margin;

    wire evidence = half_match & previous_match & ~half_moved & ~move_pending;
    wire evidence_last = (evidence_count == 3'd7);
    wire products_start = list_valid & evidence & (~track_change | evidence_last);
    wire evidence_clear = list_valid & track_change & ~products_start;

    // operands: A.B in steps 1 and 2, the rotated A.Bp in steps 3 and 6
    wire odd_quarter = half_quarter[0];
    wire left_im = (step == 4'd2) | ((step == 4'd3) & odd_quarter) | ((step == 4'd6) & ~odd_quarter);

    assign multiply_valid = (step == 4'd1) | (step == 4'd2) | (step == 4'd3) | (step == 4'd6);
    assign multiply_left = left_im ? half_im : half_re;

    always @* begin
        case (step)
            4'd1:    multiply_right = second_re;
            4'd2:    multiply_right = second_im;
            4'd3:    multiply_right = previous_re;
            default: multiply_right = previous_im;
        endcase
    end

    // accumulation of the product of the step before
    wire step_within = (step == 4'd2) | (step == 4'd3);
    wire step_first_term = (step == 4'd4) | (step == 4'd5) | (step == 4'd6);
    wire step_second_term = (step == 4'd7) | (step == 4'd8) | (step == 4'd9);
    wire step_across = (step == 4'd4) | (step == 4'd7);
    wire step_double = (step == 4'd6) | (step == 4'd9);
    wire negate = step_within | (step_first_term & half_quarter[1]) | (step_second_term & (half_quarter[1] ^ half_quarter[0]));

    reg signed [31:0] scaled;

    always @* begin
        if (step_within)
            scaled = {{4{multiply_product[25]}}, multiply_product, 2'b00};
        else if (step_double)
            scaled = {{5{multiply_product[25]}}, multiply_product, 1'b0};
        else
            scaled = {{6{multiply_product[25]}}, multiply_product};
    end

    wire signed [31:0] addend = scaled ^ {32{negate}};
    wire signed [31:0] target = step_across ? {{3{sum_across[28]}}, sum_across} : margin;
    wire signed [31:0] total = target + addend + {31'd0, negate};
    wire               accumulate = step_within | step_first_term | step_second_term;
    wire               decide = (step == STEP_DECIDE);
    wire               request = ~sum_across[28] & (|sum_across) & ~margin[31] & (|margin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            evidence_count <= 3'd0;
            sum_across <= 29'sd0;
            margin <= 32'sd0;
        end else begin
            if (products_start)
                step <= 4'd1;
            else if (decide)
                step <= STEP_IDLE;
            else if (step != STEP_IDLE)
                step <= step + 4'd1;

            if (accumulate & step_across)
                sum_across <= total[28:0];
            if (accumulate & ~step_across)
                margin <= total;

            if (evidence_clear | (decide & evidence_last)) begin
                evidence_count <= 3'd0;
                sum_across <= 29'sd0;
                margin <= 32'sd0;
            end else if (decide) begin
                evidence_count <= evidence_count + 3'd1;
            end
        end
    end

    // The snapshot and the second halves must hold from the list to the
    // decision, which the unit's place in each window's timing ensures.
    operands_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !((step != STEP_IDLE) & (half_valid | bin_tracked)))
        else $error("symbol timing operands changed during the products");

    // Move request and count
    assign move_window = win_done & move_pending & move_allowed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_pending <= 1'b0;
            move_count <= 16'd0;
        end else begin
            if (decide & evidence_last)
                move_pending <= request;
            else if (move_window)
                move_pending <= 1'b0;
            if (move_window)
                move_count <= move_count + 16'd1;
        end
    end

endmodule
