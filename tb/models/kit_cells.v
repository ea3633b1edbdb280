// Behavioural models of the kit cells that the RTL places, from their Liberty functions.
// The pads take the directions of their Liberty pins, since the kit's own models
// make every pad pin an inout, which Verilator refuses on an input port.

// Integrated clock gate: latch open while CLK is low, GCLK = CLK & latch
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule

// Two-input multiplexer: X = S ? A1 : A0
module sg13g2_mux2_1 (
    input  A0,
    input  A1,
    input  S,
    output X
);

    assign X = S ? A1 : A0;

endmodule

// Delay cell, modelled without delay: X = A
module sg13g2_dlygate4sd3_1 (
    input  A,
    output X
);

    assign X = A;

endmodule

// Input pad: p2c = pad
module sg13g2_IOPadIn (
    input  pad,
    output p2c
);

    assign p2c = pad;

endmodule

// Output pad: pad = c2p
module sg13g2_IOPadOut16mA (
    input  c2p,
    output pad
);

    assign pad = c2p;

endmodule

// Three-state output pad: pad = c2p while c2p_en, else high impedance
module sg13g2_IOPadTriOut16mA (
    input  c2p,
    input  c2p_en,
    output pad
);

    assign pad = c2p_en ? c2p : 1'bz;

endmodule

// Supply pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
