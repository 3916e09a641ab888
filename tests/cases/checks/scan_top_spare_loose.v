// Bad case of the scan enable check: the good case with the spare flop's enable on a data input
module scan_top (clk, scan_en, scan_in, data_in, scan_out, data_out);
 input clk;
 input scan_en;
 input scan_in;
 input data_in;
 output scan_out;
 output data_out;
 wire high;
 wire enable;
 wire chain0;
 wire chain1;
 wire result0;
 wire result1;
 wire low;
 wire spare_q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_buf_4 enable_root (.A(scan_en), .X(enable));
 scan_block u_block0 (.clk(clk), .scan_en(enable), .scan_in(scan_in), .data_in(data_in), .scan_out(chain0), .data_out(result0));
 scan_block u_block1 (.clk(clk), .scan_en(enable), .scan_in(chain0), .data_in(result0), .scan_out(chain1), .data_out(result1));
 sg13g2_sdfrbpq_1 sink (.CLK(clk), .D(result1), .SCD(chain1), .SCE(enable), .RESET_B(high), .Q(data_out));
 sg13g2_buf_1 scan_out_buffer (.A(data_out), .X(scan_out));
 sg13g2_tielo spare_c00_tie_0 (.L_LO(low));
 sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(clk), .D(low), .SCD(low), .SCE(data_in), .RESET_B(low), .Q(spare_q));
endmodule
