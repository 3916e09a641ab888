// Retransmit window of one channel: slot states, the one-cycle
// acknowledgment loop, the timeout wheel and the credit return.
// We work in slot positions. The base is kept as a thermometer of the slots
// at or after it, and the sequence number just below the base (the last
// freed one) as its upper bits and those plus one, so an acknowledgment is
// range checked with two equality compares and a few slot masks. The base
// advance is a prefix search from the base, computed with and without the
// acknowledgment, and the range check picks one at the end. A datagram picked
// in the same cycle cuts the run late, so the scheduler is off the long path.
module rudp_window
  import rudp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,
  input  logic                    ack_valid,
  input  logic [7:0]              ack_session,
  input  logic [31:0]             ack_cum,
  input  logic [WINDOW_SLOTS-1:0] ack_bitmap,
  input  logic [7:0]              session,
  input  logic [4:0]              timeout_buckets,
  input  logic [15:0]             timeout_tick,
  input  logic                    start_load,
  input  logic [31:0]             start_seq,
  input  logic                    done_valid,
  input  logic [SLOT_BITS-1:0]    done_slot,
  input  logic [WINDOW_SLOTS-1:0] pick_slots,
  input  logic [SLOT_BITS-1:0]    reading_slot,
  input  logic                    read_end,
  output logic [WINDOW_SLOTS-1:0] from_base,
  output logic [WINDOW_SLOTS-1:0] resend_slots,
  output logic [WINDOW_SLOTS-1:0] unsent_slots,
  output logic [31:0]             reading_seq,
  output logic [31:0]             base_seq,
  output logic [31:0]             next_seq,
  output logic                    empty,
  output logic                    ack_applied,
  output logic                    ack_dropped,
  output logic                    credit_valid,
  output logic [4:0]              credit_count
);

  localparam int UPPER_BITS = 32 - SLOT_BITS;

  // Bit s is set when any bit below s is set, in log2(WINDOW_SLOTS) levels
  function automatic logic [WINDOW_SLOTS-1:0] ones_below(input logic [WINDOW_SLOTS-1:0] value);
    logic [WINDOW_SLOTS-1:0] result;
    result = value << 1;
    for (int step = 1; step < WINDOW_SLOTS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // First set bit at or after the base slot, wrapping round
  function automatic logic [WINDOW_SLOTS-1:0] first_from_base(
    input logic [WINDOW_SLOTS-1:0] value,
    input logic [WINDOW_SLOTS-1:0] base_mask
  );
    logic [WINDOW_SLOTS-1:0] late;
    late = value & base_mask;
    return |late ? late & ~ones_below(late) : value & ~ones_below(value);
  endfunction

  // Slots from the base up to, not including, the first stop
  function automatic logic [WINDOW_SLOTS-1:0] run_from_base(
    input logic [WINDOW_SLOTS-1:0] stop,
    input logic [WINDOW_SLOTS-1:0] base_mask
  );
    logic [WINDOW_SLOTS-1:0] late;
    late = stop & base_mask;
    return ~stop & ((base_mask & ~ones_below(late)) | (~base_mask & ~{WINDOW_SLOTS{|late}} & ~ones_below(stop)));
  endfunction

  // Slot states
  logic [WINDOW_SLOTS-1:0]      occupied;
  logic [WINDOW_SLOTS-1:0]      acked;
  logic [WINDOW_SLOTS-1:0]      sent;
  logic [WINDOW_SLOTS-1:0]      queued;
  logic [WINDOW_SLOTS-1:0]      armed;
  logic [WINDOW_SLOTS-1:0][4:0] bucket;

  // Base slot and the last freed sequence number
  logic [UPPER_BITS-1:0]   freed_upper;
  logic [UPPER_BITS-1:0]   freed_upper_plus_one;
  logic [WINDOW_SLOTS-1:0] base_slots;
  logic [WINDOW_SLOTS-1:0] freed_slots;
  logic [WINDOW_SLOTS-1:0] after_freed;
  logic [SLOT_BITS-1:0]    base_index;

  assign base_slots = from_base & ~(from_base << 1);
  assign after_freed = from_base[0] ? '0 : from_base;
  assign freed_slots = {base_slots[0], base_slots[WINDOW_SLOTS-1:1]};

  always_comb begin
    base_index = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      base_index = base_index | ({SLOT_BITS{base_slots[slot]}} & SLOT_BITS'(slot));
    end
  end

  // Range check
  logic [UPPER_BITS-1:0]   cum_upper;
  logic [SLOT_BITS-1:0]    cum_index;
  logic [WINDOW_SLOTS-1:0] cum_slots;
  logic [WINDOW_SLOTS-1:0] up_to_cum;
  logic                    same_block;
  logic                    next_block;
  logic                    cum_at_freed;
  logic                    cum_after_freed;
  logic                    cum_occupied;
  logic                    in_range;
  logic                    apply;

  assign cum_upper = ack_cum[31:SLOT_BITS];
  assign cum_index = ack_cum[SLOT_BITS-1:0];

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      cum_slots[slot] = cum_index == SLOT_BITS'(slot);
      up_to_cum[slot] = SLOT_BITS'(slot) <= cum_index;
    end
  end

  // cum lies in [base - 1, next - 1] when it is in the block of base - 1 at
  // or after its slot, or in the next block at or before it, and its slot
  // is occupied unless cum is base - 1 itself.
  assign same_block = cum_upper == freed_upper;
  assign next_block = cum_upper == freed_upper_plus_one;
  assign cum_at_freed = |(cum_slots & freed_slots);
  assign cum_after_freed = |(cum_slots & after_freed);
  assign cum_occupied = |(cum_slots & occupied);
  assign in_range = (same_block && (cum_at_freed || (cum_after_freed && cum_occupied))) || (next_block && !cum_after_freed && cum_occupied);
  assign apply = ack_valid && ack_session == session && in_range;
  assign ack_applied = apply;
  assign ack_dropped = ack_valid && !apply;

  // Slots the acknowledgment covers if it applies
  logic [WINDOW_SLOTS-1:0] cum_covered;
  logic [WINDOW_SLOTS-1:0] covered;
  logic [WINDOW_SLOTS-1:0] hit;
  logic [WINDOW_SLOTS-1:0] acked_now;

  assign cum_covered = same_block ? after_freed & up_to_cum : after_freed | up_to_cum;
  assign covered = cum_covered | (ack_bitmap & occupied);
  assign hit = apply ? covered : '0;
  assign acked_now = acked | hit;

  // Slot being read, kept one-hot beside the builder's own slot number so
  // that no decode stands at the start of the loop
  logic [WINDOW_SLOTS-1:0] reading_slots;

  logic picked;

  assign picked = |pick_slots;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading_slots <= '0;
    end else if (picked || read_end) begin
      reading_slots <= pick_slots | (read_end ? '0 : reading_slots);
    end
  end

  // Base advance, with and without the acknowledgment
  logic [WINDOW_SLOTS-1:0] stop_held;
  logic [WINDOW_SLOTS-1:0] stop_applied;
  logic [WINDOW_SLOTS-1:0] run_held;
  logic [WINDOW_SLOTS-1:0] run_applied;
  logic [WINDOW_SLOTS-1:0] run;
  logic [SLOT_BITS:0]      advance_held;
  logic [SLOT_BITS:0]      advance_applied;

  assign stop_held = ~(occupied & acked) | reading_slots;
  assign stop_applied = ~(occupied & (acked | covered)) | reading_slots;
  assign run_held = run_from_base(stop_held, from_base);
  assign run_applied = run_from_base(stop_applied, from_base);
  assign run = apply ? run_applied : run_held;

  // The distance of each slot from the base does not depend on the loop,
  // so an advance is a one-hot select of it.
  logic [WINDOW_SLOTS-1:0][SLOT_BITS:0] distance;

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      distance[slot] = {1'b0, SLOT_BITS'(slot) - base_index};
    end
  end

  function automatic logic [SLOT_BITS:0] distance_to(
    input logic [WINDOW_SLOTS-1:0]              one_hot,
    input logic [WINDOW_SLOTS-1:0][SLOT_BITS:0] table_value
  );
    logic [SLOT_BITS:0] result;
    result = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      result = result | ({(SLOT_BITS + 1){one_hot[slot]}} & table_value[slot]);
    end
    return result;
  endfunction

  assign advance_held = ~|stop_held ? (SLOT_BITS + 1)'(WINDOW_SLOTS) : distance_to(first_from_base(stop_held, from_base), distance);
  assign advance_applied = ~|stop_applied ? (SLOT_BITS + 1)'(WINDOW_SLOTS) : distance_to(first_from_base(stop_applied, from_base), distance);

  // A picked slot was unacknowledged at the start of the cycle, so it lies
  // in the run only when this acknowledgment covers it. The run then ends
  // just before it, because the pick stands.
  logic [WINDOW_SLOTS-1:0] below_pick;
  logic [WINDOW_SLOTS-1:0] before_pick;
  logic                    pick_in_run;
  logic [WINDOW_SLOTS-1:0] passed;
  logic [SLOT_BITS:0]      advance;

  assign below_pick = ~(ones_below(pick_slots) | pick_slots);
  assign before_pick = |(pick_slots & from_base) ? from_base & below_pick : from_base | below_pick;
  assign pick_in_run = |(pick_slots & run);
  assign passed = run & before_pick;
  assign advance = pick_in_run ? distance_to(pick_slots, distance) : apply ? advance_applied : advance_held;

  // Timeout wheel
  logic [15:0]             tick_count;
  logic [4:0]              wheel_pointer;
  logic                    tick;
  logic [4:0]              arm_bucket;
  logic [WINDOW_SLOTS-1:0] fire;
  logic [WINDOW_SLOTS-1:0] arm;

  assign tick = tick_count == '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_count <= '0;
      wheel_pointer <= '0;
    end else if (tick) begin
      tick_count <= timeout_tick == '0 ? '0 : timeout_tick - 1'b1;
      wheel_pointer <= wheel_pointer + 1'b1;
    end else begin
      tick_count <= tick_count - 1'b1;
    end
  end

  // A timer armed on the edge that moves the pointer counts from the new
  // pointer, so it never lands on the bucket being entered.
  assign arm_bucket = wheel_pointer + 5'(tick) + (timeout_buckets == '0 ? 5'd1 : timeout_buckets);
  assign arm = read_end ? reading_slots : '0;

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      fire[slot] = tick && armed[slot] && bucket[slot] == wheel_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (arm[slot]) begin
        bucket[slot] <= arm_bucket;
      end
    end
  end

  // Slot state update
  logic [WINDOW_SLOTS-1:0] done_slots;

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      done_slots[slot] = done_valid && done_slot == SLOT_BITS'(slot);
    end
  end

  // Each state word loads only on the events in its own next state. Some
  // slot is passed exactly when base_passed is set (below), which is known
  // well before passed itself. A queued or armed slot is never acknowledged,
  // so acked_now changes them only through an applied acknowledgment, which
  // ack_valid covers.
  logic base_passed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= '0;
    end else if (done_valid || base_passed) begin
      occupied <= (occupied & ~passed) | done_slots;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acked <= '0;
    end else if (ack_valid || base_passed) begin
      acked <= acked_now & ~passed;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sent <= '0;
    end else if (picked || base_passed) begin
      sent <= (sent | pick_slots) & ~passed;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queued <= '0;
    end else if (tick || ack_valid || picked) begin
      queued <= (queued | fire) & ~acked_now & ~pick_slots;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= '0;
    end else if (tick || read_end || ack_valid) begin
      armed <= ((armed & ~fire) | arm) & ~acked_now;
    end
  end

  // Base update
  logic [UPPER_BITS-1:0] start_upper;
  logic                  start_at_zero;

  assign start_upper = start_seq[31:SLOT_BITS];
  assign start_at_zero = start_seq[SLOT_BITS-1:0] == '0;

  logic [WINDOW_SLOTS-1:0] start_from;

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      start_from[slot] = SLOT_BITS'(slot) >= start_seq[SLOT_BITS-1:0];
    end
  end

  // A run that reaches the top slot wraps, and the base thermometer then
  // grows by the slots not passed, else it loses the passed ones.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      from_base <= '1;
    end else if (start_load) begin
      from_base <= start_from;
    end else if (base_passed) begin
      from_base <= passed[WINDOW_SLOTS-1] ? from_base | ~passed : from_base & ~passed;
    end
  end

  // The freed sequence number moves on when slot 0 is passed. That comes
  // late in the loop, so it opens a clock gate rather than driving the
  // enables of all these flip-flops. The gate also opens during reset for
  // simulations that start with the reset already low.
  logic freed_clk;

  rudp_clock_gate u_freed_gate (
    .clk         (clk),
    .enable      (passed[0] || start_load || !reset_n),
    .test_enable (test_mode),
    .gated_clk   (freed_clk)
  );

  always_ff @(posedge freed_clk or negedge reset_n) begin
    if (!reset_n) begin
      freed_upper <= '1;
      freed_upper_plus_one <= '0;
    end else if (start_load) begin
      freed_upper <= start_at_zero ? start_upper - 1'b1 : start_upper;
      freed_upper_plus_one <= start_at_zero ? start_upper : start_upper + 1'b1;
    end else begin
      freed_upper <= freed_upper_plus_one;
      freed_upper_plus_one <= freed_upper_plus_one + 1'b1;
    end
  end

  // Credit return at the pins. Some slot is passed exactly when the base
  // slot itself is no stop, which is known well before the advance.
  assign base_passed = (apply ? |(base_slots & ~stop_applied) : |(base_slots & ~stop_held)) && !(|(base_slots & pick_slots));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= base_passed;
    end
  end

  always_ff @(posedge clk) begin
    credit_count <= 5'(advance);
  end

  // State seen by the scheduler
  assign resend_slots = queued;
  assign unsent_slots = occupied & ~sent & ~acked;

  // Sequence numbers of the slot being read, the base and next
  logic [SLOT_BITS:0] occupied_count;

  assign reading_seq = {after_freed[reading_slot] ? freed_upper : freed_upper_plus_one, reading_slot};
  assign base_seq = {from_base[0] ? freed_upper_plus_one : freed_upper, base_index};

  always_comb begin
    occupied_count = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      occupied_count = occupied_count + (SLOT_BITS + 1)'(occupied[slot]);
    end
  end

  assign next_seq = base_seq + 32'(occupied_count);
  assign empty = ~|occupied;

endmodule
