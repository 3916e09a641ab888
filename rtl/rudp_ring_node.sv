// Node 1 of the register ring and its crossing into the core clock domain.
// Frames for other nodes pass through two registers. An access frame for us is
// held, checked, and handed to the core side by a four-phase request/acknowledge
// handshake in which only the two flags are reset and synchronized. The core side
// runs the access on the register bus of one channel or on the top's own
// registers, and the node then sends the frame on with its status and read data.
module rudp_ring_node (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            test_mode,

  input  logic            ring_in_valid,
  input  logic [15:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [15:0]     ring_out_data,

  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            core_running,

  output logic [3:0]      reg_valid,
  output logic            top_valid,
  output logic            reg_write,
  output logic [5:0]      reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [3:0]      answer_valid,
  input  logic [3:0][31:0] answer_data,
  input  logic [31:0]     top_read_data
);

  localparam logic [3:0] NODE = 4'd1;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] STATUS_REQUEST = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [2:0] UNIT_TOP = 3'd4;
  localparam logic [5:0] RING_OVERRUN_ADDR = 6'h0A;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    REQUEST,
    WAIT,
    ANSWER
  } ring_state_t;

  typedef enum logic [1:0] {
    PASS,
    TAKE,
    DROP
  } frame_mode_t;

  logic        in_armed;
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic [1:0]  position;
  frame_mode_t mode;
  frame_mode_t mode_q;
  logic        addressed;
  logic        holding;

  ring_state_t state;
  logic        collect_word;
  logic        decide;
  logic [1:0]  operation;
  logic [2:0]  unit;
  logic        access_legal;
  logic        ring_local;
  logic        local_read;
  logic        core_read_done;
  logic        request_q;
  logic [1:0]  status;
  logic [1:0]  answer_word;
  logic [15:0] answer_out;

  logic [13:0] command;
  logic [15:0] address;
  logic [15:0] data_high;
  logic [15:0] data_low;
  logic        load_command;
  logic        load_address;
  logic        load_high;
  logic        load_low;
  logic        command_clk;
  logic        address_clk;
  logic        high_clk;
  logic        low_clk;

  logic        ack_seen;
  logic        core_active;
  logic        overrun_hit;
  logic [31:0] overrun_count;

  logic        request_seen;
  logic        core_busy;
  logic        core_ack;
  logic        access_start;
  logic        answer_here;
  logic [2:0]  core_unit;
  logic [31:0] core_read_data;
  logic        source_clk;
  logic        read_clk;

  // Ring pin registers. A run of words that is already under way when the
  // node leaves reset is ignored up to its end, so that no frame is taken or
  // passed on without its first word.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_armed <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      in_armed <= in_armed || !ring_in_valid;
      in_valid_q <= ring_in_valid && in_armed;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // Word position within a run of valid cycles
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (in_valid_q) begin
      position <= position + 2'd1;
    end else begin
      position <= '0;
    end
  end

  // Every frame is sorted on its first word. While we hold an access, any new
  // frame is dropped and counted.
  assign addressed = in_data_q[15:12] == NODE && in_data_q[9:8] == STATUS_REQUEST;
  assign holding = state == REQUEST || state == WAIT || state == ANSWER;

  always_comb begin
    if (position != 2'd0) begin
      mode = mode_q;
    end else if (holding) begin
      mode = DROP;
    end else if (addressed) begin
      mode = TAKE;
    end else begin
      mode = PASS;
    end
  end

  always_ff @(posedge ring_clk) begin
    mode_q <= mode;
  end

  assign overrun_hit = in_valid_q && position == 2'd3 && mode == DROP;

  // Access checks on the last word of the frame
  assign collect_word = state == COLLECT && in_valid_q;
  assign decide = collect_word && position == 2'd3;
  assign operation = command[9:8];
  assign unit = address[8:6];
  assign access_legal = (operation == OP_READ || operation == OP_WRITE) && unit <= UNIT_TOP;
  assign ring_local = unit == UNIT_TOP && address[5:0] == RING_OVERRUN_ADDR;
  assign local_read = decide && ring_local && operation == OP_READ;
  assign core_read_done = state == WAIT && ack_seen && operation == OP_READ;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request_q <= 1'b0;
      status <= STATUS_REQUEST;
      answer_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid_q && mode == TAKE) begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          if (!in_valid_q) begin
            state <= IDLE;
          end else if (decide && !access_legal) begin
            state <= ANSWER;
            status <= STATUS_ERROR;
          end else if (decide && ring_local) begin
            state <= ANSWER;
            status <= STATUS_DONE;
          end else if (decide && !core_active) begin
            state <= ANSWER;
            status <= STATUS_ERROR;
          end else if (decide) begin
            state <= REQUEST;
          end
        end

        // A request goes up only once the core side has dropped its last acknowledge
        REQUEST: begin
          if (!core_active) begin
            state <= ANSWER;
            status <= STATUS_ERROR;
          end else if (!ack_seen) begin
            state <= WAIT;
            request_q <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_seen) begin
            state <= ANSWER;
            status <= STATUS_DONE;
            request_q <= 1'b0;
          end else if (!core_active) begin
            state <= ANSWER;
            status <= STATUS_ERROR;
            request_q <= 1'b0;
          end
        end

        ANSWER: begin
          answer_word <= answer_word + 2'd1;
          if (answer_word == 2'd3) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held frame. These registers have no reset: the core side reads them only
  // while the request is up, and we read the core's data only on its acknowledge.
  assign load_command = state == IDLE && in_valid_q && mode == TAKE;
  assign load_address = collect_word && position == 2'd1;
  assign load_high = (collect_word && position == 2'd2) || local_read || core_read_done;
  assign load_low = decide || core_read_done;

  rudp_clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (load_command),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  rudp_clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (load_address),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  rudp_clock_gate u_high_gate (
    .clk         (ring_clk),
    .enable      (load_high),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  rudp_clock_gate u_low_gate (
    .clk         (ring_clk),
    .enable      (load_low),
    .test_enable (test_mode),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= {in_data_q[15:10], in_data_q[7:0]};
  end

  always_ff @(posedge address_clk) begin
    address <= in_data_q;
  end

  always_ff @(posedge high_clk) begin
    if (core_read_done) begin
      data_high <= core_read_data[31:16];
    end else if (local_read) begin
      data_high <= overrun_count[31:16];
    end else begin
      data_high <= in_data_q;
    end
  end

  always_ff @(posedge low_clk) begin
    if (core_read_done) begin
      data_low <= core_read_data[15:0];
    end else if (local_read) begin
      data_low <= overrun_count[15:0];
    end else begin
      data_low <= in_data_q;
    end
  end

  // Ring output, pass-through or answer
  always_comb begin
    case (answer_word)
      2'd0: answer_out = {command[13:8], status, command[7:0]};
      2'd1: answer_out = address;
      2'd2: answer_out = data_high;
      default: answer_out = data_low;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state == ANSWER || (in_valid_q && mode == PASS);
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= state == ANSWER ? answer_out : in_data_q;
  end

  rudp_event_counter u_overrun_counter (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .event_hit (overrun_hit),
    .count     (overrun_count)
  );

  // Flags across the clock domains
  rudp_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  rudp_sync u_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_running),
    .q     (core_active)
  );

  rudp_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // Core side of the handshake
  assign access_start = request_seen && !core_busy && !core_ack;
  assign answer_here = core_busy && (core_unit[2] ? top_valid : answer_valid[core_unit[1:0]]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      reg_valid <= '0;
      top_valid <= 1'b0;
    end else begin
      reg_valid <= access_start && !unit[2] ? 4'b0001 << unit[1:0] : 4'b0000;
      top_valid <= access_start && unit[2];
      if (access_start) begin
        core_busy <= 1'b1;
      end else if (answer_here) begin
        core_busy <= 1'b0;
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  rudp_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (test_mode),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    core_unit <= unit;
    reg_write <= operation == OP_WRITE;
    reg_addr <= address[5:0];
    reg_wdata <= {data_high, data_low};
  end

  rudp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer_here),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= core_unit[2] ? top_read_data : answer_data[core_unit[1:0]];
  end

endmodule
