# Release 1.6 in metal, each top: REVISION reads 2

# Bit 0 moves from its tie-high cell to its tie-low cell, bit 1 the other way
eco_move_loads [eco_output_net [eco_instance {u_revision.g_bit[0].u_high}]] \
  [eco_instance {u_revision.g_bit[0].u_low}]
eco_move_loads [eco_output_net [eco_instance {u_revision.g_bit[1].u_low}]] \
  [eco_instance {u_revision.g_bit[1].u_high}]
