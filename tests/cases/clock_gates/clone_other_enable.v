module top (clk, enable, test_mode, d, q);
  input clk;
  input enable;
  input test_mode;
  input [1:0] d;
  output [1:0] q;
  wire enable_buffered;
  wire gated_clk;
  wire \u_gate.u_cell_clone1_clk ;
  sg13g2_buf_2 fanout1 (.A(enable),
    .X(enable_buffered));
  sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gated_clk));
  sg13g2_slgcp_1 \u_gate.u_cell_clone1  (.GATE(d[1]),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(\u_gate.u_cell_clone1_clk ));
  sg13g2_dfrbpq_1 \q[0]$_DFF_P_  (.Q(q[0]),
    .CLK(gated_clk),
    .RESET_B(1'b1),
    .D(d[0]));
  sg13g2_dfrbpq_1 \q[1]$_DFF_P_  (.Q(q[1]),
    .CLK(\u_gate.u_cell_clone1_clk ),
    .RESET_B(1'b1),
    .D(d[1]));
endmodule
