// Bad case for make xcheck: rudp_sender with mac1_valid from a register without reset
module xcheck_unreset_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [31:0] ack_data,
  input  logic        ack_last,
  output logic        mac0_valid,
  input  logic        mac0_ready,
  output logic [31:0] mac0_data,
  output logic        mac0_last,
  output logic        mac1_valid,
  input  logic        mac1_ready,
  output logic [31:0] mac1_data,
  output logic        mac1_last,
  output logic        mac2_valid,
  input  logic        mac2_ready,
  output logic [31:0] mac2_data,
  output logic        mac2_last,
  output logic        mac3_valid,
  input  logic        mac3_ready,
  output logic [31:0] mac3_data,
  output logic        mac3_last,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  logic channel1_valid;

  rudp_sender u_sender (
    .mac1_valid (channel1_valid),
    .*
  );

  // Loads only on a word that never comes in this run
  always_ff @(posedge clk) begin
    if (channel1_valid) mac1_valid <= 1'b1;
  end

endmodule
