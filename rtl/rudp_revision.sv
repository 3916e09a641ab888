// Revision number in metal. Each bit has a tie-high and a tie-low cell, both
// placed and only one connected, so that a metal-only change can move the
// bit to the other. The cells are kept from synthesis on, because an open
// tie cell would be removed and a connected one replaced by tie repair.
module rudp_revision
  import rudp_pkg::*;
(
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* dont_touch *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
