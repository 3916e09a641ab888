// Transmit scheduler: oldest queued resend from the base, else oldest unsent
module rudp_scheduler
  import rudp_pkg::*;
(
  input  logic                    enable,
  input  logic                    builder_free,
  input  logic [WINDOW_SLOTS-1:0] from_base,
  input  logic [WINDOW_SLOTS-1:0] resend_slots,
  input  logic [WINDOW_SLOTS-1:0] unsent_slots,
  output logic                    pick_valid,
  output logic                    pick_resend,
  output logic [WINDOW_SLOTS-1:0] pick_slots,
  output logic [SLOT_BITS-1:0]    pick_slot
);

  // Bit s is set when any bit below s is set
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

  logic [WINDOW_SLOTS-1:0] choice;

  assign pick_resend = |resend_slots;
  assign choice = pick_resend ? first_from_base(resend_slots, from_base) : first_from_base(unsent_slots, from_base);
  assign pick_valid = enable && builder_free && |choice;
  assign pick_slots = pick_valid ? choice : '0;

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      pick_slot = pick_slot | ({SLOT_BITS{choice[slot]}} & SLOT_BITS'(slot));
    end
  end

endmodule
