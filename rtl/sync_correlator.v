// Agreement count of one protocol's sync chips against a history row
module sync_correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        row_valid,
    input  wire [63:0] row,
    input  wire        partial_valid,
    input  wire [63:0] sync_chips,
    input  wire [6:0]  sync_len,
    input  wire [6:0]  threshold,
    input  wire [7:0]  history_windows,
    output reg  [6:0]  score,
    output reg         hit
);

    // chips aligned to the row
    // Chip j meets row bit L-1-j, so the reversed chips are shifted down by
    // 64 - L. Lengths over 64 are taken as 64.
    wire [6:0] length = (sync_len > 7'd64) ? 7'd64 : sync_len;
    wire [6:0] shift = 7'd64 - length;
    reg  [63:0] reversed;
    integer chip;

    always @(*) begin
        for (chip = 0; chip < 64; chip = chip + 1) begin
            reversed[chip] = sync_chips[63 - chip];
        end
    end

    wire [63:0] aligned = shift[6] ? 64'd0 : (reversed >> shift[5:0]);
    wire [63:0] in_sync = ~({64{1'b1}} << length);
    wire [63:0] agree = in_sync & ~(row ^ aligned);

    // stage 1: half counts
    reg [5:0] low_count;
    reg [5:0] high_count;
    reg [5:0] low_next;
    reg [5:0] high_next;
    integer position;

    always @(*) begin
        low_next = 6'd0;
        high_next = 6'd0;
        for (position = 0; position < 32; position = position + 1) begin
            low_next = low_next + {5'd0, agree[position]};
            high_next = high_next + {5'd0, agree[32 + position]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_count <= 6'd0;
            high_count <= 6'd0;
        end else if (row_valid) begin
            low_count <= low_next;
            high_count <= high_next;
        end
    end

    // stage 2: score and threshold
    wire [6:0] total = {1'b0, low_count} + {1'b0, high_count};
    wire enough_history = (history_windows >= {1'b0, sync_len});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            score <= 7'd0;
            hit <= 1'b0;
        end else if (partial_valid) begin
            score <= total;
            hit <= (sync_len != 7'd0) & (total >= threshold) & enough_history;
        end
    end

endmodule
