// Distributor between the intake FIFO and the fragment bus.
// The header at the FIFO head names the channel (event[1:0]) and comes with its
// datagram count D, worked out from the length as the word entered the head
// queue. The fragment starts once the FIFO offers it and the channel holds D
// credits, and its words then leave one a cycle. The next header is at the head
// as the last word leaves, so the next fragment can start in the following cycle.
module rudp_distributor
  import rudp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [63:0]     head_data,
  input  logic [3:0]      head_datagrams,
  input  logic            head_ready,
  output logic            head_pop,
  output logic            fragment_start,

  input  logic [3:0]      credit_valid,
  input  logic [3:0][4:0] credit_count,

  output logic [3:0]      frag_valid,
  output logic [63:0]     frag_data,
  output logic            frag_last,

  output logic [31:0]     fragment_count
);

  logic [9:0]      head_length;
  logic [1:0]      head_channel;
  logic [3:0][4:0] credits;
  logic            sending;
  logic [9:0]      remaining;
  logic [1:0]      channel;
  logic            bus_clk;

  // Start decision
  assign head_length = head_data[41:32];
  assign head_channel = head_data[1:0];
  assign fragment_start = !sending && head_ready && credits[head_channel] >= 5'(head_datagrams);
  assign head_pop = fragment_start || sending;

  // Fragment in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (fragment_start) begin
      sending <= 1'b1;
    end else if (sending && remaining == 10'd1) begin
      sending <= 1'b0;
    end
  end

  rudp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (fragment_start) begin
      remaining <= head_length;
      channel <= head_channel;
    end else begin
      remaining <= remaining - 10'd1;
    end
  end

  // Bus source register
  always_ff @(posedge bus_clk) begin
    frag_data <= head_data;
    frag_last <= sending && remaining == 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid <= '0;
    end else if (fragment_start) begin
      frag_valid <= 4'b0001 << head_channel;
    end else if (sending) begin
      frag_valid <= 4'b0001 << channel;
    end else begin
      frag_valid <= '0;
    end
  end

  // Credits, with a return in the start cycle counted at once
  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic       take;
    logic [4:0] taken;
    logic [4:0] returned;
    logic       credit_clk;

    assign take = fragment_start && head_channel == 2'(k);
    assign taken = take ? 5'(head_datagrams) : 5'd0;
    assign returned = credit_valid[k] ? credit_count[k] : 5'd0;

    // The gate opens in reset as well, because a reset that is low from the
    // start has no edge in simulation and only a clock edge applies it
    rudp_clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (take || credit_valid[k] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[k] <= 5'(WINDOW_SLOTS);
      end else begin
        credits[k] <= credits[k] - taken + returned;
      end
    end
  end

  rudp_event_counter u_fragment_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (fragment_start),
    .count     (fragment_count)
  );

endmodule
