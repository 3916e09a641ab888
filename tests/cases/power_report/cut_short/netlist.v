module cut_short (clk);
 input clk;
 sg13g2_sdfrbpq_1 q_reg (.CLK(clk),
    .D(q),
    .Q(q));
endmodule
