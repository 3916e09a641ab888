// Reset synchronizer, asserted at once and released on the second clock edge
module rudp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic reset_in_n;
  logic meta;
  logic released;

  // Test mode holds the reset off so that scan shifts and captures freely
  assign reset_in_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  assign sync_rst_n = released | test_mode;

endmodule
