// Case for the scan shift check: the good case with its spare flop taken into use by a metal change, its D on
// flop0's output and its RESET_B on the core reset, and its scan input and enable still tied low
module scan_case (clk, ring_clk, rst_n, scan_en, test_mode, enable, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input enable;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire reset_n;
 wire gated_clk;
 wire q0;
 wire q1;
 wire q1_buffered;
 wire q1_inverted;
 wire q2;
 wire q3;
 wire q4;
 wire spare_low;
 wire spare_q;

 sg13g2_or2_1 reset_hold (.A(rst_n), .B(test_mode), .X(reset_n));
 sg13g2_slgcp_1 gate (.CLK(clk), .GATE(enable), .SCE(test_mode), .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 flop0 (.CLK(clk), .D(q2), .RESET_B(reset_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 flop1 (.CLK(gated_clk), .D(q2), .RESET_B(reset_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 chain_buffer (.A(q1), .X(q1_buffered));
 sg13g2_inv_1 chain_inverter (.A(q1_buffered), .Y(q1_inverted));
 sg13g2_sdfrbpq_1 flop2 (.CLK(clk), .D(q1), .RESET_B(reset_n), .SCD(q1_inverted), .SCE(scan_en), .Q(q2));
 sg13g2_buf_1 out0 (.A(q2), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 flop3 (.CLK(ring_clk), .D(q4), .RESET_B(reset_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q3));
 sg13g2_sdfrbpq_1 flop4 (.CLK(ring_clk), .D(q3), .RESET_B(reset_n), .SCD(q3), .SCE(scan_en), .Q(q4));
 sg13g2_buf_1 out1 (.A(q4), .X(scan_out[1]));
 sg13g2_tielo spare_c00_tie_0 (.L_LO(spare_low));
 sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(clk), .D(q0), .RESET_B(reset_n), .SCD(spare_low), .SCE(spare_low), .Q(spare_q));
endmodule
