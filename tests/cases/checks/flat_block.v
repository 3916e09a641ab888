// Block of the flat timing cases: a pin register, three inverters and an output register, on its own clock buffer
module flat_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;
 wire clk_buffered;
 wire high;
 wire captured;
 wire inverted1;
 wire inverted2;
 wire inverted3;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_dfrbpq_1 capture (.CLK(clk_buffered), .D(data_in), .RESET_B(high), .Q(captured));
 sg13g2_inv_1 inverter1 (.A(captured), .Y(inverted1));
 sg13g2_inv_1 inverter2 (.A(inverted1), .Y(inverted2));
 sg13g2_inv_1 inverter3 (.A(inverted2), .Y(inverted3));
 sg13g2_dfrbpq_1 launch (.CLK(clk_buffered), .D(inverted3), .RESET_B(high), .Q(data_out));
endmodule
