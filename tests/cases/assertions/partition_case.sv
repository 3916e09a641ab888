// Partition boundary stimulus for the assertion self-test: a top model, a
// channel model and one fault
module partition_case;

  localparam int WINDOW_SLOTS = rudp_pkg::WINDOW_SLOTS;
  localparam int PAYLOAD_WORDS = rudp_pkg::PAYLOAD_WORDS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  channel_id = 2'd2;
  logic        frag_valid = 1'b0;
  logic [63:0] frag_data = '0;
  logic        frag_last = 1'b0;
  logic        credit_valid = 1'b0;
  logic [4:0]  credit_count = '0;
  logic        ackd_valid = 1'b0;
  logic [7:0]  ackd_session = '0;
  logic [31:0] ackd_cum = '0;
  logic [15:0] ackd_bitmap = '0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_rvalid = 1'b0;
  logic [31:0] reg_rdata = '0;
  int          cycle = 0;
  string       fault;

  rudp_partition_sva #(.CHANNEL_SIDE(1'b0)) u_top_side (.*);
  rudp_partition_sva #(.CHANNEL_SIDE(1'b1)) u_channel_side (.*);

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle < 4 || (cycle >= 600 && cycle < 604));
  end

  // Top model: fragments within credits, back to back
  int lengths [8] = '{1, 64, 65, 130, 7, 200, 512, 3};
  int length_index = 0;
  int credits = WINDOW_SLOTS;
  int words_left = 0;
  int needed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      frag_last <= 1'b0;
      words_left = 0;
      credits = WINDOW_SLOTS;
    end else begin
      if (credit_valid) begin
        credits += credit_count;
      end
      frag_valid <= 1'b0;
      frag_last <= 1'b0;
      needed = (lengths[length_index] + PAYLOAD_WORDS - 1) / PAYLOAD_WORDS;
      if (words_left > 0) begin
        if (!(fault == "frag_gap" && cycle == 50)) begin
          frag_valid <= 1'b1;
          frag_data <= {32'(cycle), 32'(words_left)};
          frag_last <= words_left == 1 || (fault == "last_early" && words_left == 2 && cycle > 100);
          words_left--;
        end
      end else if (cycle > 8 && (credits >= needed || fault == "over_credit")) begin
        frag_valid <= 1'b1;
        frag_data <= {22'd0, 10'(lengths[length_index]), 32'(cycle)};
        words_left = lengths[length_index];
        credits -= needed;
        length_index = (length_index + 1) % 8;
      end
    end
  end

  // Top model: register accesses one at a time and acknowledgments
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      ackd_valid <= 1'b0;
    end else begin
      reg_valid <= cycle % 6 == 0 || (fault == "reg_overlap" && cycle == 61);
      reg_write <= cycle % 12 == 0;
      reg_addr <= 6'(cycle);
      reg_wdata <= 32'(cycle);
      ackd_valid <= cycle % 12 == 5 || (fault == "ackd_double" && cycle == 78);
      ackd_session <= 8'(cycle);
      ackd_cum <= 32'(cycle);
      ackd_bitmap <= 16'(cycle);
    end
  end

  // Channel model: credits back in small groups, answers 2 cycles after each access
  int outstanding = 0;
  int fragment_left = 0;
  logic [2:0] access_pipe = '0;
  logic [2:0] write_pipe = '0;
  int answer_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      reg_rvalid <= 1'b0;
      access_pipe <= '0;
      outstanding = 0;
      fragment_left = 0;
    end else begin
      answer_stage = fault == "rvalid_late" ? 1 : 0;
      if (frag_valid && fragment_left == 0) begin
        outstanding += (frag_data[41:32] + PAYLOAD_WORDS - 1) / PAYLOAD_WORDS;
        fragment_left = frag_data[41:32];
      end else if (frag_valid) begin
        fragment_left--;
      end
      credit_valid <= 1'b0;
      if (cycle % 7 == 0 && outstanding > 0 && fault != "over_credit") begin
        credit_valid <= 1'b1;
        credit_count <= fault == "credit_excess" && cycle > 200 ? 5'(outstanding + 1) :
                        5'(outstanding > 3 ? 3 : outstanding);
        outstanding -= outstanding > 3 ? 3 : outstanding;
      end
      access_pipe <= {access_pipe[1:0], reg_valid};
      write_pipe <= {write_pipe[1:0], reg_write};
      reg_rvalid <= access_pipe[answer_stage];
      reg_rdata <= write_pipe[answer_stage] && fault != "write_data" ? 32'd0 : 32'h1234;
    end
  end

  initial begin
    #20000;
    $display("partition_case %s done", fault);
    $finish;
  end

endmodule
