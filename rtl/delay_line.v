// Chain of kit delay cells
module delay_line #(
    parameter CELLS = 12
) (
    input  delay_in,
    output delay_out
);

    wire [CELLS:0] tap;

    assign tap[0] = delay_in;

    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : g_cell
            (* keep *)
            sg13g2_dlygate4sd3_1 u_cell (
                .A (tap[i]),
                .X (tap[i+1])
            );
        end
    endgenerate

    assign delay_out = tap[CELLS];

endmodule
