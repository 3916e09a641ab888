# Release 1.6 in metal, each partition: a channel applies no acknowledgment
# until SESSION is written after a core reset

# session_set is the spare flop of one cluster, reset with the channel's
# registers and set by a SESSION write:
#   D = Q | SESSION's gate enable
# The gate enable is the write, or the reset, and in reset RESET_B holds Q
# low whatever D is.
set session_gate [eco_instance u_regs.u_session.u_gate.u_cell]
set session_write [eco_pin_net $session_gate GATE]

# ack_valid_q enters the window's compare of the acknowledgment's session
# with SESSION at one gate, whose other inputs come from the compared bits
# alone, and that gate takes ack_valid_q & session_set in its place. The
# drop count takes ack_valid_q elsewhere, so an acknowledgment before the
# write counts in ACK_DROPPED.
set ack_valid [eco_output_net [eco_register ack_valid_q]]
set compared {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend compared [[eco_output_net [eco_register "ack_session_q\[$bit\]"]] getName]
  lappend compared [[eco_output_net [eco_register "u_regs.u_session.value\[$bit\]"]] getName]
}
set joins {}
foreach load [$ack_valid getITerms] {
  if {![$load isInputSignal]} continue
  set gate [$load getInst]
  if {[[$gate getMaster] isSequential]} continue
  set sources {}
  foreach term [$gate getITerms] {
    if {$term eq $load || ![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach source [eco_support [$term getNet] 6] {
      if {$source ni $sources} { lappend sources $source }
    }
  }
  set inside [expr {[llength $sources] > 0}]
  foreach source $sources { if {$source ni $compared} { set inside 0 } }
  if {$inside} { lappend joins $load }
}
if {[llength $joins] != 1} { error "eco: [llength $joins] gates join ack_valid_q to the session compare" }
set join [lindex $joins 0]
set join_gate [$join getInst]
set join_pin [[$join getMTerm] getName]
puts "eco: [$join_gate getName] ([[$join_gate getMaster] getName]) joins ack_valid_q on $join_pin"

# The flag and its OR sit in the cluster nearest SESSION's gate, whose
# enable has a weak driver, and the AND in the one nearest the join gate. A
# spare buffer drives the flag to a cluster of its own.
set cluster [eco_nearest_cluster $session_gate {flop 1 or2 1 buf 1}]

# The reset that SESSION's registers take, from the buffer of its tree
# nearest the flag's cluster that has room for a load
proc reset_root {net} {
  while 1 {
    set driver [eco_driver $net]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
    set net [eco_pin_net $driver A]
  }
}
set root [reset_root [eco_pin_net [eco_register {u_regs.u_session.value[0]}] RESET_B]]
lassign [cell_centre [lindex [dict get [spare_clusters] $cluster all] 0]] cluster_x cluster_y
set reset ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set term [$inst findITerm RESET_B]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  set loads 0
  foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
  if {$loads >= $eco_max_fanout || [is_tie_net $net] || [reset_root $net] ne $root} continue
  lassign [cell_centre $inst] x y
  set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
  if {$reset eq "" || $distance < $reset_distance} {
    set reset $net
    set reset_distance $distance
  }
}
if {$reset eq ""} { error "eco: no net of the channel's reset tree has room for a load" }
puts "eco: the flag takes its reset from [$reset getName]"

set session_set [eco_gate $cluster flop [list RESET_B $reset] eco_session_set]
set flop [eco_driver $session_set]
set next [eco_gate $cluster or2 [list A $session_set B $session_write] eco_session_set_next]
eco_connect $flop D $next

# test_mode holds the reset off and no chain loads the flag, so in test its
# state is unknown and would hide the window's whole apply logic from the
# patterns. The AND therefore takes the flag or test_mode, from a net of
# test_mode's buffer tree near it that has room for a load.
set join_cluster [eco_nearest_cluster $join_gate {and2 1 or2 1}]
set session_set_at_join $session_set
if {$join_cluster ne $cluster} {
  set session_set_at_join [eco_gate $cluster buf [list A $session_set] eco_session_set_buffered]
}
set test_nets {}
set front [list [[$block findBTerm test_mode] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  lappend test_nets $net
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [driven_net $inst] ne ""} {
      lappend front [driven_net $inst]
    }
  }
}
lassign [cell_centre [lindex [dict get [spare_clusters] $join_cluster all] 0]] join_x join_y
set test_mode ""
foreach net $test_nets {
  set loads 0
  set nearest ""
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    incr loads
    lassign [cell_centre [$term getInst]] x y
    set distance [expr {abs($x - $join_x) + abs($y - $join_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$loads >= $eco_max_fanout || $nearest eq ""} continue
  if {$test_mode eq "" || $nearest < $test_distance} {
    set test_mode $net
    set test_distance $nearest
  }
}
if {$test_mode eq ""} { error "eco: no net of test_mode's tree has room for a load" }
puts "eco: the flag's test bypass takes test_mode from [$test_mode getName]"
set session_set_or_test [eco_gate $join_cluster or2 [list A $session_set_at_join B $test_mode] eco_session_set_or_test]
set valid_in_session [eco_gate $join_cluster and2 [list A $ack_valid B $session_set_or_test] eco_ack_valid_in_session]
eco_connect $join_gate $join_pin $valid_in_session
