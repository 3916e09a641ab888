# Release 1.2.1 in metal: the reserved IPv4 flag makes an acknowledgment bad, and REVISION reads 1

# format_bad takes field_bad at word 0 and ORs it in after, so ORing in
# (word_index == 1) & word_data[15] at its D pin gives the new check. The
# seven gates come from the spare cluster nearest the flop.
set format_bad [eco_register u_ack_receiver.format_bad]
set old_d [eco_pin_net $format_bad D]
foreach bit {0 1 2 3} {
  set index($bit) [eco_output_net [eco_register "u_ack_receiver.word_index\[$bit\]"]]
}
set flag [eco_output_net [eco_register {u_ack_receiver.word_data[15]}]]
set cluster [eco_nearest_cluster $format_bad {nor2 2 inv 2 and2 1 nand2 2}]

set upper_zero [eco_gate $cluster nor2 [list A $index(3) B $index(2)] eco_word_index_upper_zero]
set index0_low [eco_gate $cluster inv [list A $index(0)] eco_word_index0_low]
set lower_one [eco_gate $cluster nor2 [list A $index(1) B $index0_low] eco_word_index_lower_one]
set word1 [eco_gate $cluster and2 [list A $upper_zero B $lower_one] eco_word_index_one]
set flag_low [eco_gate $cluster nand2 [list A $word1 B $flag] eco_reserved_flag_low]
set old_d_low [eco_gate $cluster inv [list A $old_d] eco_format_bad_next_low]
set new_d [eco_gate $cluster nand2 [list A $old_d_low B $flag_low] eco_format_bad_next]
eco_connect $format_bad D $new_d

# REVISION bit 0 moves from its tie-low cell to its tie-high cell
eco_move_loads [eco_output_net [eco_instance {u_revision.g_bit[0].u_low}]] \
  [eco_instance {u_revision.g_bit[0].u_high}]
