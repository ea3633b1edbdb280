// Symbol timing recovery.
// We track one listed carrier and compare the halves of its windows: the
// first half, from the filter bank's snapshot after sample 63, against the
// second half of the same window and of the window before. After a batch of
// three windows whose two terms differ in sign and three whose terms agree,
// a 64-sample move of the next window is requested when the halves agree
// better in size across windows than within them, and capture makes the move
// at the first win_done that the hop predictor allows. The products are
// formed on the symbol former's multiplier while it is idle.
module symbol_timing (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        win_done,
    input  wire        move_allowed,
    input  wire        frame_lock,
    input  wire        frame_first,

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
    input  wire        list_clear_peak,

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

    // Track in the list, or one of its neighbours on the same channel. A new
    // track is taken only where the list's first entry is a clear peak. An
    // unlocked chip drops a track at its first miss, so a noise bin that
    // heads one list by chance never lives to its first decision.
    reg [1:0] track_misses;
    reg [7:0] listed;
    integer   entry;

    wire [6:0] track_below = {1'b0, track_carrier} - 7'd1;
    wire [6:0] track_above = {1'b0, track_carrier} + 7'd1;

    always @* begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            listed[entry] = (entry < list_count) & (list_channel[entry] == track_channel) & (({1'b0, list_carrier[6*entry +: 6]} == {1'b0, track_carrier}) | ({1'b0, list_carrier[6*entry +: 6]} == track_below) | ({1'b0, list_carrier[6*entry +: 6]} == track_above));
        end
    end

    wire track_listed = track_valid & (|listed);
    wire track_dropped = track_valid & ~track_listed & (~frame_lock | (track_misses == 2'd2));
    wire track_taken = (~track_valid | track_dropped) & (list_count != 4'd0) & list_clear_peak;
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
    // of its bins. The window and the one before are captured after the last
    // moved window when three win_dones have passed since the last move at
    // the snapshot, and no move comes before the list.
    reg       track_changed;
    reg [1:0] move_age;
    reg       half_match;
    reg       half_settled;
    reg       half_first;
    reg       previous_match;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_changed <= 1'b0;
            move_age <= 2'd3;
            half_match <= 1'b0;
            half_settled <= 1'b0;
            half_first <= 1'b0;
            previous_match <= 1'b0;
        end else begin
            if (list_valid & track_change)
                track_changed <= 1'b1;
            else if (win_done)
                track_changed <= 1'b0;

            if (move_window)
                move_age <= 2'd0;
            else if (win_done & (move_age != 2'd3))
                move_age <= move_age + 2'd1;

            if (half_valid) begin
                half_match <= ~track_changed;
                half_settled <= (move_age == 2'd3);
                half_first <= frame_first;
            end else if (list_valid) begin
                half_match <= 1'b0;
                half_settled <= 1'b0;
            end else if (move_window) begin
                half_settled <= 1'b0;
            end

            if (list_valid)
                previous_match <= half_match & track_listed & ~track_change;
        end
    end

    // Second halves of this window and the one before
    // Sums of 64 windowed samples fit in 13 bits, so the difference of the
    // whole and the first half is taken in 13 bits. Once the products with
    // the window before are formed, its halves are not needed again, and
    // their 26 bits hold P_x until the next tracked bin.
    reg [12:0] second_re;
    reg [12:0] second_im;
    reg [12:0] previous_re;
    reg [12:0] previous_im;

    wire        bin_tracked = bin_valid & half_match & (bin_channel == track_channel) & (bin_carrier == track_carrier);
    wire [25:0] across_term = {previous_re, previous_im};

    // Evidence
    // The symbol former registers each product, and we add it in the step
    // after: P_in = A.B in steps 2 and 3, the rotated P_x = A.Bp in steps 4
    // and 5. Step 6 takes the window into the batch if there is room for its
    // kind, and when both kinds are full steps 8 to 10 turn sum_within into
    // 5 * |sum_across| - 2 * |sum_within|, whose sign decides in step 11.
    // While unlocked, only the first decision of a track may request a move.
    localparam [3:0] STEP_IDLE = 4'd0;
    localparam [3:0] STEP_TAKE = 4'd6;
    localparam [3:0] STEP_ACROSS = 4'd7;
    localparam [3:0] STEP_DECIDE = 4'd11;

    reg        [3:0]  step;
    reg        [1:0]  count_differ;
    reg        [1:0]  count_agree;
    reg signed [31:0] sum_within;
    reg signed [28:0] sum_across;
    reg        [25:0] within_term;
    reg               change_pending;
    reg               decided;
    reg               request_open;

    // Both windows must list the track, and a locked chip takes nothing from
    // frame position 0, because the tracked carrier may have hopped away.
    wire evidence = half_match & previous_match & track_listed & half_settled & ~(frame_lock & half_first) & ~move_pending;
    wire products_start = list_valid & evidence;

    // operands: A.B in steps 1 and 2, the rotated A.Bp in steps 3 and 4
    wire odd_quarter = half_quarter[0];
    wire left_im = (step == 4'd2) | ((step == 4'd3) & odd_quarter) | ((step == 4'd4) & ~odd_quarter);

    assign multiply_valid = (step != STEP_IDLE) & (step < 4'd5);
    assign multiply_left = left_im ? half_im : half_re;

    always @* begin
        case (step)
            4'd1:    multiply_right = second_re;
            4'd2:    multiply_right = second_im;
            4'd3:    multiply_right = previous_re;
            default: multiply_right = previous_im;
        endcase
    end

    // kind of the window and room for it in the batch
    wire kind_differ = within_term[25] ^ across_term[25];
    wire kind_room = kind_differ ? (count_differ != 2'd3) : (count_agree != 2'd3);
    wire batch_full = (count_differ == 2'd3) & (count_agree == 2'd3);
    wire continue_step = (step < STEP_TAKE) | ((step == STEP_TAKE) & kind_room) | ((step == STEP_ACROSS) & batch_full) | (step > STEP_ACROSS);

    // A track change at the list clears the batch once the window's own
    // evidence is in, so a batch that this window completes still decides.
    wire evidence_clear = (list_valid & track_change & ~evidence) | ((step != STEP_IDLE) & change_pending & ((step == STEP_DECIDE) | ~continue_step));

    // additions
    wire               within_negative = sum_within[31];
    wire               across_negative = sum_across[28];
    wire signed [31:0] across_wide = {{3{sum_across[28]}}, sum_across};
    wire signed [31:0] product_wide = {{6{multiply_product[25]}}, multiply_product};
    reg  signed [31:0] target;
    reg  signed [31:0] operand;
    reg                negate;

    always @* begin
        target = sum_within;
        operand = product_wide;
        negate = 1'b0;
        case (step)
            4'd2: begin
                target = 32'sd0;
            end
            4'd3: begin
                target = {{6{within_term[25]}}, within_term};
            end
            4'd4: begin
                target = 32'sd0;
                negate = half_quarter[1];
            end
            4'd5: begin
                target = {{6{across_term[25]}}, across_term};
                negate = half_quarter[1] ^ half_quarter[0];
            end
            4'd6: begin
                operand = {{6{within_term[25]}}, within_term};
            end
            4'd7: begin
                target = across_wide;
                operand = {{6{across_term[25]}}, across_term};
            end
            4'd8: begin
                target = 32'sd0;
                operand = sum_within <<< 1;
                negate = ~within_negative;
            end
            4'd9: begin
                operand = across_wide;
                negate = across_negative;
            end
            4'd10: begin
                operand = across_wide <<< 2;
                negate = across_negative;
            end
            default: begin
            end
        endcase
    end

    wire signed [31:0] total = target + (operand ^ {32{negate}}) + {31'd0, negate};
    wire               decide = (step == STEP_DECIDE);
    wire               request = ~within_negative & (|sum_within) & request_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_re <= 13'd0;
            second_im <= 13'd0;
            previous_re <= 13'd0;
            previous_im <= 13'd0;
            within_term <= 26'd0;
        end else begin
            if (bin_tracked) begin
                second_re <= bin_re[28:16] - half_re;
                second_im <= bin_im[28:16] - half_im;
                previous_re <= second_re;
                previous_im <= second_im;
            end
            if ((step == 4'd2) | (step == 4'd3))
                within_term <= total[25:0];
            if ((step == 4'd4) | (step == 4'd5))
                {previous_re, previous_im} <= total[25:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            count_differ <= 2'd0;
            count_agree <= 2'd0;
            sum_within <= 32'sd0;
            sum_across <= 29'sd0;
            change_pending <= 1'b0;
            decided <= 1'b0;
            request_open <= 1'b0;
        end else begin
            if (products_start)
                step <= 4'd1;
            else if ((step != STEP_IDLE) & continue_step & ~decide)
                step <= step + 4'd1;
            else
                step <= STEP_IDLE;

            if (list_valid) begin
                change_pending <= track_change;
                request_open <= frame_lock | ~decided;
            end

            if ((step == STEP_TAKE) & kind_room) begin
                sum_within <= total;
                if (kind_differ)
                    count_differ <= count_differ + 2'd1;
                else
                    count_agree <= count_agree + 2'd1;
            end
            if (step == STEP_ACROSS)
                sum_across <= total[28:0];
            if ((step > STEP_ACROSS) & ~decide)
                sum_within <= total;

            if (evidence_clear | decide) begin
                count_differ <= 2'd0;
                count_agree <= 2'd0;
                sum_within <= 32'sd0;
                sum_across <= 29'sd0;
            end

            // A track taken at the list of the deciding window starts undecided.
            if (list_valid & track_taken)
                decided <= 1'b0;
            else if (decide)
                decided <= ~change_pending;
        end
    end

    // The snapshot and both second halves must hold from the list to the
    // decision, which the unit's place in each window's timing ensures.
    operands_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !((step != STEP_IDLE) & (half_valid | bin_tracked | list_valid)))
        else $error("symbol timing operands changed during the products");

    // Move request and count
    // A request waits for the next list and stands only if that list still
    // holds the track, because the window in which a carrier hops away lists
    // a neighbour on its leakage and looks like a window to move.
    reg move_waiting;

    assign move_window = win_done & move_pending & move_allowed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_waiting <= 1'b0;
            move_pending <= 1'b0;
            move_count <= 16'd0;
        end else begin
            if (decide)
                move_waiting <= request;
            else if (list_valid)
                move_waiting <= 1'b0;

            if (list_valid & move_waiting)
                move_pending <= track_listed;
            else if (move_window)
                move_pending <= 1'b0;
            if (move_window)
                move_count <= move_count + 16'd1;
        end
    end

endmodule
