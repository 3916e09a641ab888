// Registers of unit 4 that live in the core clock domain
module rudp_top_registers
  import rudp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic [31:0] read_data,

  input  logic [31:0] fragment_count,
  input  logic [31:0] padded_count,
  input  logic [31:0] cut_count,
  input  logic [31:0] dropped_count,
  input  logic [31:0] good_count,
  input  logic [31:0] bad_format_count,
  input  logic [31:0] bad_checksum_count,
  input  logic [7:0]  revision,

  output logic [15:0] ack_port
);

  localparam logic [31:0] ID_VALUE = 32'h5255_4450;
  localparam logic [15:0] ACK_PORT_RESET = 16'hC350;

  logic port_clk;

  // Open during reset too, so that the reset value is taken even where the
  // reset has no falling edge in simulation
  rudp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((access_valid && access_write && access_addr == 6'h01) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_port <= ACK_PORT_RESET;
    end else begin
      ack_port <= access_wdata;
    end
  end

  // RING_OVERRUN (0x0A) is answered by the ring node itself
  always_comb begin
    case (access_addr)
      6'h00: read_data = ID_VALUE;
      6'h01: read_data = {16'd0, ack_port};
      6'h02: read_data = fragment_count;
      6'h03: read_data = padded_count;
      6'h04: read_data = cut_count;
      6'h05: read_data = dropped_count;
      6'h06: read_data = good_count;
      6'h07: read_data = bad_format_count;
      6'h08: read_data = bad_checksum_count;
      6'h09: read_data = {16'd0, revision, 3'd0, 5'(WINDOW_SLOTS)};
      default: read_data = 32'd0;
    endcase
  end

endmodule
