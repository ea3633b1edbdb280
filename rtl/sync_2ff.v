// Two-flop synchronizer
module sync_2ff (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    (* async_reg *)
    reg stage1;
    (* async_reg *)
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
