// Top of the flat timing cases: a source register and a station drive two instances of flat_block_1k
module flat_top_1k (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire clk_top;
 wire high;
 wire bus_source;
 wire bus_middle;
 wire result0;
 wire result1;
 wire joined;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_buf_8 clock_root (.A(clk), .X(clk_top));
 sg13g2_dfrbpq_1 source (.CLK(clk_top), .D(data_in), .RESET_B(high), .Q(bus_source));
 sg13g2_dfrbpq_1 station (.CLK(clk_top), .D(bus_source), .RESET_B(high), .Q(bus_middle));
 flat_block_1k u_block0 (.clk(clk), .data_in(bus_middle), .data_out(result0));
 flat_block u_block1 (.clk(clk), .data_in(bus_middle), .data_out(result1));
 sg13g2_and2_1 join_results (.A(result0), .B(result1), .X(joined));
 sg13g2_dfrbpq_1 sink (.CLK(clk_top), .D(joined), .RESET_B(high), .Q(data_out));
endmodule
