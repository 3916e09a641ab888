# Release 1.2.1 in metal: the reserved IPv4 flag makes an acknowledgment bad, and REVISION reads 1

# format_bad takes field_bad at word 0 and ORs it in after, so its D pin
# gets the OR of the old D and (word_index == 1) & word_data[15]:
#   upper_zero = !(word_index[3] | word_index[2])
#   word1_even = upper_zero & word_index[0]
#   flag_low   = !(word1_even & word_data[15])   a21oi, B1 left on its tie
#   old_low    = !old D
#   D          = !((flag_low | word_index[1]) & old_low)
# The design's own NOR of word_index[3:2] gives upper_zero where it has one,
# because word_index[2] is at the fanout limit. The other gates come from
# the spare cluster nearest the flop.
set format_bad [eco_register u_ack_receiver.format_bad]
set old_d [eco_pin_net $format_bad D]
foreach bit {0 1 2 3} {
  set index($bit) [eco_output_net [eco_register "u_ack_receiver.word_index\[$bit\]"]]
}
set flag [eco_output_net [eco_register {u_ack_receiver.word_data[15]}]]
set upper_zero [eco_existing_gate sg13g2_nor2_* [list $index(3) $index(2)]]
set needs {and2 1 a21oi 1 inv 1 o21ai 1}
if {$upper_zero eq ""} { lappend needs nor2 1 }
set cluster [eco_nearest_cluster $format_bad $needs]

if {$upper_zero eq ""} {
  set upper_zero [eco_gate $cluster nor2 [list A $index(3) B $index(2)] eco_word_index_upper_zero]
}
set word1_even [eco_gate $cluster and2 [list A $upper_zero B $index(0)] eco_word_index_one_or_zero]
set flag_low [eco_gate $cluster a21oi [list A1 $word1_even A2 $flag] eco_reserved_flag_low]
set old_low [eco_gate $cluster inv [list A $old_d] eco_format_bad_next_low]
set new_d [eco_gate $cluster o21ai [list A1 $flag_low A2 $index(1) B1 $old_low] eco_format_bad_next]
eco_connect $format_bad D $new_d

# REVISION bit 0 moves from its tie-low cell to its tie-high cell
eco_move_loads [eco_output_net [eco_instance {u_revision.g_bit[0].u_low}]] \
  [eco_instance {u_revision.g_bit[0].u_high}]
