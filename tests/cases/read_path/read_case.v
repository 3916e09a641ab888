// One 1024 x 32 macro between launch and capture registers, whose clock comes
// through two delay cells so that the macro clock leads, for the read path check
module read_case (clk, address, enable, data_out);
 input clk;
 input address;
 input enable;
 output data_out;
 wire clk_buffered;
 wire clk_delayed;
 wire register_clk;
 wire high;
 wire low;
 wire address_q;
 wire enable_q;
 wire read_bit;
 wire open1;
 wire open2;
 wire open3;
 wire open4;
 wire open5;
 wire open6;
 wire open7;
 wire open8;
 wire open9;
 wire open10;
 wire open11;
 wire open12;
 wire open13;
 wire open14;
 wire open15;
 wire open16;
 wire open17;
 wire open18;
 wire open19;
 wire open20;
 wire open21;
 wire open22;
 wire open23;
 wire open24;
 wire open25;
 wire open26;
 wire open27;
 wire open28;
 wire open29;
 wire open30;
 wire open31;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_dlygate4sd3_1 clock_delay1 (.A(clk_buffered), .X(clk_delayed));
 sg13g2_dlygate4sd3_1 clock_delay2 (.A(clk_delayed), .X(register_clk));
 sg13g2_dfrbpq_1 address_register (.CLK(register_clk), .D(address), .RESET_B(high), .Q(address_q));
 sg13g2_dfrbpq_1 enable_register (.CLK(register_clk), .D(enable), .RESET_B(high), .Q(enable_q));
 sg13g2_dfrbpq_1 capture (.CLK(register_clk), .D(read_bit), .RESET_B(high), .Q(data_out));
 RM_IHPSG13_2P_1024x32_c2_bm_bist memory (.A_CLK(clk_buffered),
   .B_CLK(clk_buffered),
   .A_MEN(enable_q),
   .A_WEN(enable_q),
   .A_REN(low),
   .A_DLY(high),
   .B_MEN(enable_q),
   .B_WEN(low),
   .B_REN(enable_q),
   .B_DLY(high),
   .A_BIST_CLK(low),
   .A_BIST_EN(low),
   .A_BIST_MEN(low),
   .A_BIST_WEN(low),
   .A_BIST_REN(low),
   .B_BIST_CLK(low),
   .B_BIST_EN(low),
   .B_BIST_MEN(low),
   .B_BIST_WEN(low),
   .B_BIST_REN(low),
   .A_ADDR({low, low, low, low, low, low, low, low, low, address_q}),
   .A_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, address_q}),
   .A_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
   .A_BIST_ADDR({low, low, low, low, low, low, low, low, low, low}),
   .A_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
   .A_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
   .B_ADDR({low, low, low, low, low, low, low, low, low, address_q}),
   .B_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
   .B_BM({high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
   .B_BIST_ADDR({low, low, low, low, low, low, low, low, low, low}),
   .B_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
   .B_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
   .A_DOUT(),
   .B_DOUT({open31, open30, open29, open28, open27, open26, open25, open24, open23, open22, open21, open20, open19, open18, open17, open16, open15, open14, open13, open12, open11, open10, open9, open8, open7, open6, open5, open4, open3, open2, open1, read_bit}));
endmodule
