// MAC stream stimulus for the assertion self-test, clean or with one fault
module mac_case;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mac_valid = 1'b0;
  logic        mac_ready = 1'b0;
  logic [31:0] mac_data = '0;
  logic        mac_last = 1'b0;
  int          cycle = 0;
  string       fault;
  logic        injected = 1'b0;

  // Datagram under way: payload words and next word to send
  int          payload_words = 1;
  int          next_word = 0;
  int          datagram_words;

  rudp_mac_sva #(.SOURCE_SIDE(1'b1)) u_source_side (.*);
  rudp_mac_sva #(.SOURCE_SIDE(1'b0)) u_sink_side (.*);

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle < 4 || (cycle >= 300 && cycle < 304));
    mac_ready <= cycle % 3 != 1;
  end

  // Source: datagrams of 13 + 2n words with the IPv4 total length in word 4
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      next_word <= 0;
    end else if (!mac_valid || mac_ready) begin
      datagram_words = 13 + 2 * payload_words;
      if (fault == "gap" && !injected && cycle > 40 && next_word > 5 && mac_ready) begin
        mac_valid <= 1'b0;
        injected <= 1'b1;
      end else begin
        mac_valid <= 1'b1;
        mac_data <= {16'(next_word), 16'(cycle)};
        if (next_word == 4) begin
          mac_data[31:16] <= 16'(38 + 8 * payload_words + (fault == "bad_length" ? 8 * 70 : 0));
        end
        if (fault == "last_early" && cycle > 100) begin
          mac_last <= next_word == datagram_words - 2;
        end else begin
          mac_last <= next_word == datagram_words - 1;
        end
        if (next_word == datagram_words - 1) begin
          next_word <= 0;
          payload_words <= payload_words % 9 + 1;
        end else begin
          next_word <= next_word + 1;
        end
      end
    end else if (fault == "data_changed" && !injected && cycle > 60) begin
      mac_data <= ~mac_data;
      injected <= 1'b1;
    end
  end

  initial begin
    #5000;
    $display("mac_case %s done", fault);
    $finish;
  end

endmodule
