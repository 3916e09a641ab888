# Clock gate clones, one for each leaf cluster of registers. Sourced by the
# placement stage after global placement and repair, before legalization.

set block [ord::get_db_block]

# Halves a list of {pin x y} along its wider side until each part fits one
# leaf. Each part gets a share of the pins in proportion to its leaves.
proc split_sinks {sinks leaves} {
  if {$leaves <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_leaves [expr {$leaves / 2}]
  set count [expr {round(double([llength $sinks]) * $first_leaves / $leaves)}]
  return [concat [split_sinks [lrange $sorted 0 $count-1] $first_leaves] \
    [split_sinks [lrange $sorted $count end] [expr {$leaves - $first_leaves}]]]
}

proc cluster_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Enable slack of each gate on the placement estimate
estimate_parasitics -placement
proc enable_slack {gate} {
  set pin [get_pins -quiet [$gate getName]/GATE]
  if {![llength $pin]} { error "clock gates: no enable pin on [$gate getName]" }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

set gates_before 0
set clones 0
set kept 0
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} { lappend gates [list [$inst getName] $inst] }
}
foreach entry [lsort -index 0 $gates] {
  set gate [lindex $entry 1]
  incr gates_before
  set output [$gate findITerm $clock_gate_output]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach term [$net getITerms] {
    if {$term eq $output || ![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list $term $x $y]
  }
  if {[llength $sinks] <= $gate_cluster_size || [llength [$net getBTerms]]} continue
  if {[lsearch -exact $clock_gates_whole [$gate getName]] >= 0} {
    puts "clock gates: [$gate getName] kept whole with [llength $sinks] registers, as the settings ask"
    continue
  }
  set slack [enable_slack $gate]
  if {$slack >= $gate_clone_slack} {
    incr kept
    continue
  }
  puts [format "clock gates: %s cloned, %d registers, enable slack %.3f ns" [$gate getName] [llength $sinks] $slack]

  # The gate keeps the cluster nearest to it and moves to its centre
  set leaves [expr {([llength $sinks] + $gate_cluster_size - 1) / $gate_cluster_size}]
  set clusters [split_sinks $sinks $leaves]
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set best ""
  set index 0
  foreach cluster $clusters {
    lassign [cluster_centre $cluster] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set clusters [linsert [lreplace $clusters $nearest $nearest] 0 [lindex $clusters $nearest]]

  set name [$gate getName]
  set master [$gate getMaster]
  set number 0
  foreach cluster $clusters {
    lassign [cluster_centre $cluster] x y
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block $master ${name}_clone$number]
    foreach term [$gate getITerms] {
      if {$term eq $output || [$term getNet] eq "NULL"} continue
      [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_clone${number}_clk]
    $clone_net setSigType CLOCK
    [$clone findITerm $clock_gate_output] connect $clone_net
    foreach sink $cluster {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr clones
  }
}
puts "clock gates: $gates_before before cloning, $kept kept whole with enable slack to spare,\
  $clones clones added, [expr {$gates_before + $clones}] after"
