// Intake framing and the 512-word FIFO ahead of the distributor.
// We frame each fragment by its length field as it arrives, pad, cut or drop it
// as needed, and write exactly the header and L payload words into the SRAM bank.
// Reads run ahead into a five-word queue, and the fragment at the head is offered
// only once all of its words are written and the queue can feed them without a gap.
module rudp_intake_fifo
  import rudp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  output logic [63:0] head_data,
  output logic [3:0]  head_datagrams,
  output logic        head_ready,
  input  logic        head_pop,
  input  logic        fragment_start,

  output logic [31:0] padded_count,
  output logic [31:0] cut_count,
  output logic [31:0] dropped_count
);

  localparam int DEPTH = 512;
  // A 512-word fragment starts three edges after its last word is taken, so at
  // full rate 516 words wait for the bus. Five queue words, the SRAM's 510 under
  // the in_ready rule and the pin register hold them all.
  localparam int QUEUE_DEPTH = 5;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 3);

  typedef enum logic [2:0] {
    RESYNC,
    HEADER,
    PAYLOAD,
    PAD,
    CUT,
    DROP
  } frame_state_t;

  logic         in_ready_q;
  logic         room;
  logic         pin_pads;
  logic [63:0]  word_data;
  logic         word_last;
  logic         word_clk;
  logic         word_valid;

  frame_state_t state;
  frame_state_t state_next;
  logic [9:0]   remaining;
  logic [9:0]   remaining_next;
  logic [9:0]   header_length;
  logic         length_legal;
  logic         pad_room;
  logic         write_word;
  logic         write_zero;
  logic         write_last;
  logic         padded_hit;
  logic         cut_hit;
  logic         dropped_hit;

  logic         write_enable_q;
  logic         write_last_q;
  logic [63:0]  write_data_q;
  logic [8:0]   write_address_q;
  logic         write_clk;

  logic [9:0]   stored;
  logic [9:0]   stored_next;
  logic         stored_clk;
  logic [8:0]   read_address_q;
  logic         read_issue;
  logic         read_pending;
  logic [63:0]  read_word;
  logic         capture_valid;
  logic [63:0]  capture_data;
  logic         capture_clk;

  logic [9:0]   capture_length;
  logic [3:0]   capture_datagrams;
  logic         capture_single;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_datagrams;
  logic [QUEUE_DEPTH-1:0]       queue_single;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_supply;
  logic [9:0]   complete_count;
  logic         complete_clk;

  function automatic logic legal_length(input logic [9:0] length);
    return length != 10'd0 && length <= 10'(MAX_FRAGMENT_WORDS);
  endfunction

  // Pin registers
  assign in_ready = in_ready_q;

  rudp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_ready_q),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= in_data;
    word_last <= in_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid && in_ready_q;
    end
  end

  // Framing
  assign header_length = word_data[41:32];
  assign length_legal = legal_length(header_length);
  assign pad_room = stored + 10'(write_enable_q) < 10'(DEPTH);

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    write_word = 1'b0;
    write_zero = 1'b0;
    write_last = 1'b0;
    padded_hit = 1'b0;
    cut_hit = 1'b0;
    dropped_hit = 1'b0;

    case (state)
      RESYNC: begin
        if (word_valid && word_last) begin
          state_next = HEADER;
          dropped_hit = 1'b1;
        end
      end

      HEADER: begin
        if (word_valid && !length_legal) begin
          dropped_hit = 1'b1;
          state_next = word_last ? HEADER : DROP;
        end else if (word_valid) begin
          write_word = 1'b1;
          remaining_next = header_length;
          if (word_last) begin
            state_next = PAD;
            padded_hit = 1'b1;
          end else begin
            state_next = PAYLOAD;
          end
        end
      end

      PAYLOAD: begin
        if (word_valid) begin
          write_word = 1'b1;
          remaining_next = remaining - 10'd1;
          if (remaining == 10'd1) begin
            write_last = 1'b1;
            state_next = word_last ? HEADER : CUT;
            cut_hit = !word_last;
          end else if (word_last) begin
            state_next = PAD;
            padded_hit = 1'b1;
          end
        end
      end

      PAD: begin
        if (pad_room) begin
          write_zero = 1'b1;
          remaining_next = remaining - 10'd1;
          if (remaining == 10'd1) begin
            write_last = 1'b1;
            state_next = HEADER;
          end
        end
      end

      default: begin
        if (word_valid && word_last) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESYNC;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_next;
  end

  // Write stage
  rudp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_word | write_zero),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_zero ? 64'd0 : word_data;
    write_last_q <= write_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= '0;
    end else begin
      write_enable_q <= write_word | write_zero;
      write_address_q <= write_address_q + 9'(write_enable_q);
    end
  end

  // A word becomes readable on the edge that writes it, so a read never
  // meets a write of the same address in one cycle.
  assign queue_supply = queue_count + COUNT_BITS'(capture_valid) + COUNT_BITS'(read_pending);
  assign read_issue = stored != 10'd0 && queue_supply < COUNT_BITS'(QUEUE_DEPTH);
  assign stored_next = stored + 10'(write_enable_q) - 10'(read_issue);

  // A write and a read in one cycle leave the count as it is, which at full
  // intake is every cycle. This gate and the one on complete_count open in
  // reset as well, because a reset that is low from the start has no edge in
  // simulation and only a clock edge applies it.
  rudp_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (write_enable_q != read_issue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= '0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_address_q <= read_address_q + 9'(read_issue);
      read_pending <= read_issue;
      capture_valid <= read_pending;
    end
  end

  // in_ready keeps room for the word in the pin register and one more. It drops
  // in the cycle after an early in_last, so the pin word is framed here already,
  // by the state that the word in the pin register leaves behind.
  assign room = stored_next + 10'(write_word | write_zero) <= 10'(DEPTH - 2);
  assign pin_pads = in_valid && in_ready_q && in_last
                 && (state_next == HEADER ? legal_length(in_data[41:32]) : state_next == PAYLOAD && remaining_next != 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= room && state_next != PAD && !pin_pads;
    end
  end

  rudp_sram_bank #(
    .WORDS (512)
  ) u_bank (
    .clk           (clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .read_enable   (read_issue),
    .read_address  (read_address_q),
    .read_data     (read_word)
  );

  // Read capture next to the macro pins
  rudp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_word;
  end

  // Head queue. Every word carries the datagram count and the one-word flag that
  // it would have as a header, so the start decision needs no arithmetic.
  assign capture_length = capture_data[41:32];
  assign capture_datagrams = 4'((capture_length + 10'(PAYLOAD_WORDS - 1)) >> PAYLOAD_BITS);
  assign capture_single = capture_length == 10'd1;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry_data;
    logic [3:0]  entry_datagrams;
    logic        entry_single;

    rudp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture_valid && queue_write == QUEUE_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= capture_data;
      entry_datagrams <= capture_datagrams;
      entry_single <= capture_single;
    end

    assign queue_data[entry] = entry_data;
    assign queue_datagrams[entry] = entry_datagrams;
    assign queue_single[entry] = entry_single;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (capture_valid) begin
        queue_write <= queue_write == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_write + 1'b1;
      end
      if (head_pop) begin
        queue_read <= queue_read == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(capture_valid) - COUNT_BITS'(head_pop);
    end
  end

  assign head_data = queue_data[queue_read];
  assign head_datagrams = queue_datagrams[queue_read];

  // Fragments written in full and not yet started
  rudp_clock_gate u_complete_gate (
    .clk         (clk),
    .enable      ((write_enable_q && write_last_q) || fragment_start || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (complete_clk)
  );

  always_ff @(posedge complete_clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_count <= '0;
    end else begin
      complete_count <= complete_count + 10'(write_enable_q && write_last_q) - 10'(fragment_start);
    end
  end

  // Once started, a fragment is popped one word a cycle. The queue keeps up if it
  // holds the header, has the next word in it or in capture, and has one more word
  // at most a read behind. A one-word fragment needs only the first two.
  assign head_ready = complete_count != 10'd0
                   && queue_count != '0
                   && queue_count + COUNT_BITS'(capture_valid) >= COUNT_BITS'(2)
                   && (queue_supply >= COUNT_BITS'(3) || queue_single[queue_read]);

  // Counters
  rudp_event_counter u_padded_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (padded_hit),
    .count     (padded_count)
  );

  rudp_event_counter u_cut_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (cut_hit),
    .count     (cut_count)
  );

  rudp_event_counter u_dropped_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .event_hit (dropped_hit),
    .count     (dropped_count)
  );

endmodule
