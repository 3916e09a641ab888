// Wrapping 32-bit status counter on a gated clock
module rudp_channel_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  // The gate also opens during reset. A simulation that starts with the
  // reset already low sees no reset edge, and the registers would keep
  // their start values.
  rudp_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment || !reset_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
