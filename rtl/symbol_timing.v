// Symbol timing recovery.
// We track one listed carrier and compare the halves of its windows: the
// first half, from the filter bank's snapshot after sample 63, against the
// second half of the same window and of the window before. Only a window
// that holds a chip of the track, after one that does, gives evidence. After
// a batch of three windows whose two terms differ in sign and three whose
// terms agree, a 64-sample move of the next window is requested when the
// halves agree better in size across windows than within them, and capture makes the move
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
    input  wire        list_expected,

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
    // heads one list by chance never lives to its first decision, unless a
    // beacon beside it keeps it listed: a clear first entry on a neighbour of
    // the track therefore takes the track over in the search. A locked track
    // is never handed to a neighbour, because with the chip boundaries near
    // the middle of the windows the carrier and its neighbour take turns at
    // the head of the list, and each handover would clear the batch.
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

    // A locked chip takes a first entry only if it also headed the list of
    // the window before as a clear peak, because a noise bin that heads one
    // list next to the carrier of a new hop would stay listed on that
    // carrier's leakage, or if it is the carrier that the window's frame
    // expects (its prediction or carried carrier). The expected carrier also
    // takes over a held track that the list misses, as the old hop's carrier
    // does at a hop until its misses drop it. With the chip boundaries near
    // the middle of the windows the carrier heads two lists in a row only
    // where two windows without a flip follow each other, often only at the
    // sync's end, and the hop's batch would then start too late to complete
    // before the next hop.
    reg       head_valid;
    reg       head_channel;
    reg [5:0] head_carrier;

    wire list_head = (list_count != 4'd0) & list_clear_peak;
    wire head_repeated = head_valid & (head_channel == list_channel[0]) & (head_carrier == list_carrier[5:0]);
    wire track_listed = track_valid & (|listed);
    wire track_dropped = track_valid & ~track_listed & (~frame_lock | (track_misses == 2'd2));
    wire head_beside = track_valid & ~frame_lock & (list_channel[0] == track_channel) & (({1'b0, list_carrier[5:0]} == track_below) | ({1'b0, list_carrier[5:0]} == track_above));
    wire head_expected = frame_lock & list_head & list_expected;
    wire track_taken = ((~track_valid | track_dropped | head_beside) & list_head & (~frame_lock | head_repeated)) | (head_expected & ~track_listed);
    wire track_change = track_dropped | track_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_channel <= 1'b0;
            head_carrier <= 6'd0;
        end else if (list_valid) begin
            head_valid <= list_head;
            head_channel <= list_channel[0];
            head_carrier <= list_carrier[5:0];
        end
    end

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
    // kind, adding P_in to sum_within, step 7 adds P_x to sum_across, and
    // steps 8 and 9 add P_x and P_in, negated in a window of the first kind,
    // to sum_kind_in and sum_kind_x. A term that every window shares, as a
    // steady tone's, cancels in these over the three windows of each kind.
    // When the batch holds five or six windows, steps 10 to 12 form
    // 5 * |sum_across| - 2 * |sum_within| in decision, step 13 keeps its sign
    // and steps 13 to 15 form 5 * |sum_kind_x| - 2 * |sum_kind_in| in its
    // place. At five windows step 16 keeps in five_ask whether both are
    // positive, and at six it requests a move if both are. While unlocked,
    // only the first decision of a track may request a move.
    localparam [4:0] STEP_IDLE = 5'd0;
    localparam [4:0] STEP_TAKE = 5'd6;
    localparam [4:0] STEP_ACROSS = 5'd7;
    localparam [4:0] STEP_KIND_IN = 5'd8;
    localparam [4:0] STEP_KIND_X = 5'd9;
    localparam [4:0] STEP_PLAIN = 5'd13;
    localparam [4:0] STEP_DECIDE = 5'd16;

    reg        [4:0]  step;
    reg        [1:0]  count_differ;
    reg        [1:0]  count_agree;
    reg signed [31:0] sum_within;
    reg signed [28:0] sum_across;
    reg signed [28:0] sum_kind_in;
    reg signed [28:0] sum_kind_x;
    reg               plain_request;
    reg        [25:0] within_term;
    reg signed [31:0] decision;
    reg               five_ask;
    reg               change_pending;
    reg               decided;
    reg               request_open;

    // Chip level. A window holds a chip of the track when one of its halves
    // (|re| + |im|) reaches 5/8 of the level, the largest half of the windows
    // with the track's snapshot, kept with four fraction bits and lowered by
    // a sixteenth at each list. Noise beside a weak track keeps it listed in
    // windows without a chip, whose terms would fill the batch.
    reg  [17:0] chip_level;
    reg         chip_previous;

    wire [12:0] first_re_size = half_re[12] ? -half_re : half_re;
    wire [12:0] first_im_size = half_im[12] ? -half_im : half_im;
    wire [12:0] second_re_size = second_re[12] ? -second_re : second_re;
    wire [12:0] second_im_size = second_im[12] ? -second_im : second_im;
    wire [13:0] first_size = {1'b0, first_re_size} + {1'b0, first_im_size};
    wire [13:0] second_size = {1'b0, second_re_size} + {1'b0, second_im_size};
    wire [13:0] half_size = (first_size > second_size) ? first_size : second_size;
    wire [17:0] level_lowered = chip_level - {4'd0, chip_level[17:4]};
    wire [17:0] level_half = {half_size, 4'd0};
    wire        chip_held = half_match & ({half_size, 7'd0} >= ({3'd0, chip_level} + {1'b0, chip_level, 2'd0}));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_level <= 18'd0;
            chip_previous <= 1'b0;
        end else if (list_valid) begin
            chip_level <= (half_match & (level_half > level_lowered)) ? level_half : level_lowered;
            chip_previous <= chip_held;
        end
    end

    // Both windows must list the track and hold a chip of it, and a locked
    // chip takes nothing from frame position 0, because the tracked carrier
    // may have hopped away.
    wire evidence = half_match & previous_match & track_listed & half_settled & ~(frame_lock & half_first) & ~move_pending & chip_held & chip_previous;
    wire products_start = list_valid & evidence;

    // operands: A.B in steps 1 and 2, the rotated A.Bp in steps 3 and 4
    wire odd_quarter = half_quarter[0];
    wire left_im = (step == 5'd2) | ((step == 5'd3) & odd_quarter) | ((step == 5'd4) & ~odd_quarter);

    assign multiply_valid = (step != STEP_IDLE) & (step < 5'd5);
    assign multiply_left = left_im ? half_im : half_re;

    always @* begin
        case (step)
            5'd1:    multiply_right = second_re;
            5'd2:    multiply_right = second_im;
            5'd3:    multiply_right = previous_re;
            default: multiply_right = previous_im;
        endcase
    end

    // kind of the window and room for it in the batch
    wire kind_differ = within_term[25] ^ across_term[25];
    wire kind_room = kind_differ ? (count_differ != 2'd3) : (count_agree != 2'd3);
    wire batch_full = (count_differ == 2'd3) & (count_agree == 2'd3);
    wire batch_five = ((count_differ == 2'd3) & (count_agree == 2'd2)) | ((count_differ == 2'd2) & (count_agree == 2'd3));
    wire continue_step = (step < STEP_TAKE) | ((step == STEP_TAKE) & kind_room) | (step == STEP_ACROSS) | (step == STEP_KIND_IN) | ((step == STEP_KIND_X) & (batch_full | batch_five)) | (step > STEP_KIND_X);

    // A track change at the list clears the batch once the window's own
    // evidence is in, so a batch that this window completes still decides.
    wire evidence_clear = (list_valid & track_change & ~evidence) | ((step != STEP_IDLE) & change_pending & ((step == STEP_DECIDE) | ~continue_step));

    // additions
    wire               within_negative = sum_within[31];
    wire               across_negative = sum_across[28];
    wire               kind_in_negative = sum_kind_in[28];
    wire               kind_x_negative = sum_kind_x[28];
    wire signed [31:0] across_wide = {{3{sum_across[28]}}, sum_across};
    wire signed [31:0] kind_in_wide = {{3{sum_kind_in[28]}}, sum_kind_in};
    wire signed [31:0] kind_x_wide = {{3{sum_kind_x[28]}}, sum_kind_x};
    wire signed [31:0] product_wide = {{6{multiply_product[25]}}, multiply_product};
    reg  signed [31:0] target;
    reg  signed [31:0] operand;
    reg                negate;

    always @* begin
        target = sum_within;
        operand = product_wide;
        negate = 1'b0;
        case (step)
            5'd2: begin
                target = 32'sd0;
            end
            5'd3: begin
                target = {{6{within_term[25]}}, within_term};
            end
            5'd4: begin
                target = 32'sd0;
                negate = half_quarter[1];
            end
            5'd5: begin
                target = {{6{across_term[25]}}, across_term};
                negate = half_quarter[1] ^ half_quarter[0];
            end
            5'd6: begin
                operand = {{6{within_term[25]}}, within_term};
            end
            5'd7: begin
                target = across_wide;
                operand = {{6{across_term[25]}}, across_term};
            end
            5'd8: begin
                target = kind_in_wide;
                operand = {{6{across_term[25]}}, across_term};
                negate = kind_differ;
            end
            5'd9: begin
                target = kind_x_wide;
                operand = {{6{within_term[25]}}, within_term};
                negate = kind_differ;
            end
            5'd10: begin
                target = 32'sd0;
                operand = sum_within <<< 1;
                negate = ~within_negative;
            end
            5'd11: begin
                target = decision;
                operand = across_wide;
                negate = across_negative;
            end
            5'd12: begin
                target = decision;
                operand = across_wide <<< 2;
                negate = across_negative;
            end
            5'd13: begin
                target = 32'sd0;
                operand = kind_in_wide <<< 1;
                negate = ~kind_in_negative;
            end
            5'd14: begin
                target = decision;
                operand = kind_x_wide;
                negate = kind_x_negative;
            end
            5'd15: begin
                target = decision;
                operand = kind_x_wide <<< 2;
                negate = kind_x_negative;
            end
            default: begin
            end
        endcase
    end

    wire signed [31:0] total = target + (operand ^ {32{negate}}) + {31'd0, negate};
    wire               decide_step = (step == STEP_DECIDE);
    wire               decide = decide_step & batch_full;
    wire               asks = plain_request & ~decision[31] & (|decision);
    wire               request = asks & request_open;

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
            if ((step == 5'd2) | (step == 5'd3))
                within_term <= total[25:0];
            if ((step == 5'd4) | (step == 5'd5))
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
            sum_kind_in <= 29'sd0;
            sum_kind_x <= 29'sd0;
            plain_request <= 1'b0;
            decision <= 32'sd0;
            five_ask <= 1'b0;
            change_pending <= 1'b0;
            decided <= 1'b0;
            request_open <= 1'b0;
        end else begin
            if (products_start)
                step <= 5'd1;
            else if ((step != STEP_IDLE) & continue_step & ~decide_step)
                step <= step + 5'd1;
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
            if (step == STEP_KIND_IN)
                sum_kind_in <= total[28:0];
            if (step == STEP_KIND_X)
                sum_kind_x <= total[28:0];
            if (step == STEP_PLAIN)
                plain_request <= ~decision[31] & (|decision);
            if ((step > STEP_KIND_X) & ~decide_step)
                decision <= total;
            if (decide_step & ~batch_full)
                five_ask <= asks;

            if (evidence_clear | decide) begin
                count_differ <= 2'd0;
                count_agree <= 2'd0;
                sum_within <= 32'sd0;
                sum_across <= 29'sd0;
                sum_kind_in <= 29'sd0;
                sum_kind_x <= 29'sd0;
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
    // A request waits for the next list. If that list no longer holds the
    // track, the request stands only if the batch's first five windows asked
    // for the move too, because the window in which a carrier hops away lists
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
                move_pending <= track_listed | five_ask;
            else if (move_window)
                move_pending <= 1'b0;
            if (move_window)
                move_count <= move_count + 16'd1;
        end
    end

endmodule
