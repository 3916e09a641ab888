// Block of the scan enable cases: two scan flops in a chain, their enable behind a buffer
module scan_block (clk, scan_en, scan_in, data_in, scan_out, data_out);
 input clk;
 input scan_en;
 input scan_in;
 input data_in;
 output scan_out;
 output data_out;
 wire high;
 wire enable;
 wire first;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_buf_2 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_sdfrbpq_1 capture (.CLK(clk), .D(data_in), .SCD(scan_in), .SCE(enable), .RESET_B(high), .Q(first));
 sg13g2_sdfrbpq_1 launch (.CLK(clk), .D(first), .SCD(first), .SCE(enable), .RESET_B(high), .Q(data_out));
 sg13g2_buf_1 scan_out_buffer (.A(data_out), .X(scan_out));
endmodule
