// Two-input clock multiplexer, kept as the kit cell
module clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    (* keep *)
    sg13g2_mux2_1 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
