// Latch-based clock gate, kept as the kit cell
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output clk_gated
);

    (* keep *)
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (clk_gated)
    );

endmodule
