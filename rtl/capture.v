// Capture takes one ADC code per adc_capture pulse, removes the DC of each
// channel, clips, applies the window and writes the sample into the buffer of
// the window's parity three cycles later. win_done follows the last write of
// every 256-sample window. A move from symbol timing lets 128 samples go by
// unwritten before the next window begins, and that window is marked as moved.
module capture (
    input             clk,
    input             rst_n,
    input      [11:0] adc_data,
    input             adc_capture,
    input             cfg_swap,
    input             move_window,
    output reg [1:0]  sb_wr_en,
    output reg [7:0]  sb_wr_addr,
    output reg [15:0] sb_wr_data,
    output reg        win_done,
    output     [15:0] win_index,
    output reg        win_moved,
    output reg [15:0] win_count
);

    // Capture register
    reg [11:0] code;
    reg        code_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code <= 12'd0;
            code_valid <= 1'b0;
        end else begin
            code_valid <= adc_capture;
            if (adc_capture)
                code <= adc_data;
        end
    end

    // Position in the window and channel order
    reg  [7:0] position;
    reg        swap_latched;
    reg        skipping;

    // The swap is sampled at the first sample of a window and held for the
    // rest of it, so a window never writes one address twice.
    wire       window_start = (position == 8'd0);
    wire       swap = window_start ? cfg_swap : swap_latched;
    wire       channel = position[0] ^ swap;
    wire [6:0] sample_index = position[7:1];

    // DC removal
    reg  [19:0] dc_acc0;
    reg  [19:0] dc_acc1;

    wire [11:0] x = {~code[11], code[10:0]};
    wire [19:0] dc_acc = channel ? dc_acc1 : dc_acc0;
    wire [11:0] dc = dc_acc[19:8];
    wire [12:0] difference = {x[11], x} - {dc[11], dc};
    wire [19:0] dc_acc_next = dc_acc + {{7{difference[12]}}, difference};

    reg  [11:0] clipped;

    always @* begin
        if (difference[12] == difference[11])
            clipped = difference[11:0];
        else if (difference[12])
            clipped = 12'h800;
        else
            clipped = 12'h7ff;
    end

    // Window coefficient lookup
    wire [7:0] coefficient_rom;

    window_table u_window (
        .index       (sample_index),
        .coefficient (coefficient_rom)
    );

    // Stage 1: DC removed sample and coefficient
    reg [11:0] y;
    reg [7:0]  coefficient;
    reg [7:0]  address;
    reg        y_valid;
    reg        y_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 8'd0;
            swap_latched <= 1'b0;
            dc_acc0 <= 20'd0;
            dc_acc1 <= 20'd0;
            y <= 12'd0;
            coefficient <= 8'd0;
            address <= 8'd0;
            y_valid <= 1'b0;
            y_last <= 1'b0;
        end else begin
            y_valid <= code_valid & ~skipping;
            if (move_window) begin
                position <= 8'd128;
            end else if (code_valid) begin
                position <= position + 8'd1;
            end
            if (code_valid) begin
                swap_latched <= swap;
                if (channel)
                    dc_acc1 <= dc_acc_next;
                else
                    dc_acc0 <= dc_acc_next;
                y <= clipped;
                coefficient <= coefficient_rom;
                address <= {sample_index, channel};
                y_last <= (position == 8'd255);
            end
        end
    end

    // Stage 2: window multiply and buffer write
    wire [20:0] product = $signed(y) * $signed({1'b0, coefficient});

    reg write_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_wr_en <= 2'b00;
            sb_wr_addr <= 8'd0;
            sb_wr_data <= 16'd0;
            write_last <= 1'b0;
        end else begin
            sb_wr_en <= {y_valid & win_count[0], y_valid & ~win_count[0]};
            write_last <= y_valid & y_last;
            if (y_valid) begin
                sb_wr_addr <= address;
                sb_wr_data <= product[19:4];
            end
        end
    end

    // Window move
    // The skipped samples run through positions 128 to 255, so the channel
    // order and the swap carry on and the next window starts at position 0.
    reg        moved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skipping <= 1'b0;
            moved <= 1'b0;
        end else begin
            if (move_window) begin
                skipping <= 1'b1;
                moved <= 1'b1;
            end else if (code_valid & (position == 8'd255)) begin
                skipping <= 1'b0;
            end
            if (write_last)
                moved <= 1'b0;
        end
    end

    // Window completion
    // The count moves on with the last write, so from win_done on the window
    // just finished is one less. The units read win_index only at win_done.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_done <= 1'b0;
            win_moved <= 1'b0;
            win_count <= 16'd0;
        end else begin
            win_done <= write_last;
            if (write_last) begin
                win_moved <= moved;
                win_count <= win_count + 16'd1;
            end
        end
    end

    assign win_index = win_count - 16'd1;

endmodule
