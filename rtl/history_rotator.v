// Aligns a 128-window symbol history so that row bit i is window w - i
module history_rotator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load,
    input  wire [127:0] history,
    input  wire [6:0]   window,
    output reg  [63:0]  row
);

    // rotate right by w + 1
    // After this, bit 127 - i holds window w - i, so the row is the upper
    // half read backwards.
    wire [6:0] rotation = window + 7'd1;
    integer bit_index;

    wire [127:0] by_1 = rotation[0] ? {history[0], history[127:1]} : history;
    wire [127:0] by_2 = rotation[1] ? {by_1[1:0], by_1[127:2]} : by_1;
    wire [127:0] by_4 = rotation[2] ? {by_2[3:0], by_2[127:4]} : by_2;
    wire [127:0] by_8 = rotation[3] ? {by_4[7:0], by_4[127:8]} : by_4;
    wire [127:0] by_16 = rotation[4] ? {by_8[15:0], by_8[127:16]} : by_8;
    wire [127:0] by_32 = rotation[5] ? {by_16[31:0], by_16[127:32]} : by_16;
    wire [127:0] rotated = rotation[6] ? {by_32[63:0], by_32[127:64]} : by_32;

    // row register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 64'd0;
        end else if (load) begin
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                row[bit_index] <= rotated[127 - bit_index];
            end
        end
    end

endmodule
