// Two-entry MAC output buffer at the south pins
module rudp_mac_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [31:0] mac_data,
  output logic        mac_last
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_free;
  logic        output_load;
  logic        output_clk;

  // mac_ready selects the output load and nothing else, so the sender
  // side only ever sees the registered skid state. The output word sits on
  // a gated clock, so that mac_ready drives one gate and two flip-flops
  // instead of every data bit.
  assign word_ready = !skid_valid;
  assign output_free = !mac_valid || mac_ready;
  assign output_load = output_free && (skid_valid || word_valid);

  // Output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mac_valid <= 1'b0;
    end else if (output_free) begin
      mac_valid <= skid_valid || word_valid;
    end
  end

  // The output word loads only with a word behind it and is reset, so
  // mac_data and mac_last are never unknown at the pins.
  rudp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      mac_data <= '0;
      mac_last <= 1'b0;
    end else begin
      mac_data <= skid_valid ? skid_data : word_data;
      mac_last <= skid_valid ? skid_last : word_last;
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_free && (skid_valid || word_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

endmodule
