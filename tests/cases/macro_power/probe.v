// Case for make macro-power-probe: one 1024 x 32 SRAM whose port A enables
// share one input, as the SRAM wrapper ties them, for a timer power run
module t(input clk, input we, input re, input [9:0] wa, input [9:0] ra, input [31:0] d, output [31:0] q);
RM_IHPSG13_2P_1024x32_c2_bm_bist u (.A_CLK(clk), .A_MEN(we), .A_WEN(we), .A_REN(1'b0), .A_ADDR(wa), .A_DIN(d), .A_DLY(1'b1), .A_BM(32'hffffffff),
 .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(10'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
 .B_CLK(clk), .B_MEN(re), .B_WEN(1'b0), .B_REN(re), .B_ADDR(ra), .B_DIN(32'd0), .B_DLY(1'b1), .B_DOUT(q), .B_BM(32'hffffffff),
 .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0), .B_BIST_ADDR(10'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0));
endmodule
