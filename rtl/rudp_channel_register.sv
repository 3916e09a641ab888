// Configuration register on a gated clock
module rudp_channel_register #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic write_clk;

  // The gate also opens during reset. A simulation that starts with the
  // reset already low sees no reset edge, and the registers would keep
  // their start values.
  rudp_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !reset_n),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
