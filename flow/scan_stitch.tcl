# Scan insertion, second half: chains stitched by location after the first
# global placement. Sourced by the placement stage.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  set seen 0
  while {$seen < 50} {
    incr seen
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "scan_[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "scan: no clock port found behind [$inst getName]" }
  dict lappend flops_by_clock $clock $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_clocks $clock]} { error "scan: flops on $clock, which has no chains" }
}

# Each clock's flops in vertical strips, one a chain, and each strip in
# bands of 20 um walked east and west in turn from the north
set band [expr {20.0 * $dbu}]
set chains {}
dict for {clock count} $scan_clocks {
  set flops {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set rows [dict create]
    foreach flop $strip { dict lappend rows [expr {-int([lindex $flop 2] / $band)}] $flop }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set walk [lsort -integer -index 1 [dict get $rows $row]]
      if {!$eastward} { set walk [lreverse $walk] }
      foreach flop $walk { lappend order [lindex $flop 0] }
      set eastward [expr {!$eastward}]
    }

    # A chain may not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      set name [[lindex $order $i] getName]
      set first_stage 0
      foreach pattern $sync_first_stages { if {[string match $pattern $name]} { set first_stage 1 } }
      if {!$first_stage} break
    }
    if {$i < 0} { error "scan: chain $k of $clock holds only synchronizer first stages" }
    if {$i != $last} {
      set moved [lindex $order $i]
      set order [linsert [lreplace $order $i $i] end $moved]
    }
    lappend chains $order
  }
}

# Chain k runs from scan_in[k] through chain k of every hardened block in
# name order, then through its own flops, to scan_out[k]. The blocks come
# first so that the first block's scan inputs stay on the scan_in ports, as
# in the RTL, and the functional netlist comparison needs no exception there.
set blocks {}
foreach inst [$block getInsts] {
  if {[string match $scan_block_pattern [$inst getName]] && [[$inst getMaster] isBlock]} { lappend blocks $inst }
}
set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]

for {set k 0} {$k < [llength $chains]} {incr k} {
  set in_port [$block findBTerm "$scan_in_port\[$k\]"]
  set out_port [$block findBTerm "$scan_out_port\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan: chain $k has no scan_in or scan_out port" }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$k\]"]
    $in_port connect $net
  }

  if {$k < $block_chains} {
    foreach sub $blocks {
      set pin [$sub findITerm "$scan_in_port\[$k\]"]
      $pin disconnect
      $pin connect $net
      set net [output_net [$sub findITerm "$scan_out_port\[$k\]"]]
    }
  }
  foreach inst [lindex $chains $k] {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
    set net [output_net [$inst findITerm Q]]
  }

  # The port was tied low until now
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    # A net that keeps the port's name but not the port reads as a second
    # driver of the port in a netlist written from the DEF
    if {[$old getName] eq [$out_port getName]} { $old rename "scan_chain_${k}_blocks" }
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  $out_port connect $net
  puts "scan: chain $k has [llength [lindex $chains $k]] flops"
}
