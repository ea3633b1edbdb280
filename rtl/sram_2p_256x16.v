// Two-port 256x16 SRAM, writes on port A and reads on port B
module sram_2p_256x16 (
    input         clk,
    input         wr_en,
    input  [7:0]  wr_addr,
    input  [15:0] wr_data,
    input         rd_en,
    input  [7:0]  rd_addr,
    output [15:0] rd_data,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [7:0]  bist_addr,
    input  [15:0] bist_din,
    input  [15:0] bist_bm
);

    // BIST writes through port A and reads through port B
    wire bist_write_select = bist_men & bist_wen;
    wire bist_read_select = bist_men & bist_ren;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_write_select),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (16'h0000),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        (16'h0000),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_read_select),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   (16'h0000)
    );

endmodule
