# Flat timing of a level with its blocks linked in, one mode at one corner

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)

# Behind a tree the SDC's port budgets count from the mean clock arrival
set tree [expr {$::env(TREE) eq "1"}]
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$tree} { set_propagated_clock [all_clocks] }

set report [open $::env(REPORT) w]
proc note {text} {
  global report
  puts $report $text
  puts $text
}
set faults {}

note "design $::env(TOP), mode $::env(MODE), corner $::env(CORNER)"
note "netlists $::env(NETLISTS)"
note "clocks [expr {$tree ? {propagated through the tree} : {ideal, since the netlists have no clock tree yet}}]"

# The level's own parasitics, then each block's on every instance of it
set parasitics $::env(PARASITICS)
if {$parasitics eq "none"} {
  note "parasitics none"
} else {
  read_spef $::env(SPEF)
  set spef_list "$::env(SPEF)"
  foreach {master spef} $::env(BLOCK_SPEFS) {
    set instances [get_cells -filter "ref_name==$master" *]
    if {![llength $instances]} { lappend faults "no instance of $master to take $spef" }
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
      append spef_list ", $spef on [get_full_name $instance]"
    }
  }
  note "parasitics $parasitics: $spef_list"

  # Every driver with loads must be annotated. Tie cells and outputs that
  # drive nothing are the only ones a SPEF may leave out.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "partial"} {
      lappend missing "$name (partly)"
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      if {[string match $::env(TIE_CELLS) [get_property [get_cells -of_objects $driver] ref_name]]} continue
    } else {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} continue
    lappend missing $name
  }
  if {$section eq ""} { lappend faults "the parasitic annotation report was not read" }
  if {[llength $missing]} {
    lappend faults "[llength $missing] drivers lack parasitics, e.g. [join [lrange $missing 0 4] {, }]"
  }
}

# Worst slack of the whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {side value} [list setup $setup hold $hold] {
  if {abs($value) > 1e6} { lappend faults "no $side path is timed" }
}
note [format "worst setup slack %.3f ns, total negative %.3f ns" $setup [total_negative_slack -max]]
note [format "worst hold slack %.3f ns, total negative %.3f ns" $hold [total_negative_slack -min]]

# Long buses, each found by the registers and pins of its segments
proc bus_paths {segment side} {
  set arguments {}
  dict for {key patterns} $segment {
    switch $key {
      from { lappend arguments -from [get_cells $patterns] }
      through { lappend arguments -through [get_pins $patterns] }
      to { lappend arguments -to [get_pins $patterns] }
      default { error "unknown key $key in a bus segment" }
    }
  }
  find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack
}

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

if {$::env(BUSES) ne ""} {
  source $::env(BUSES)
  note ""
  note [format "%-20s %-5s %9s  %s" bus side "slack ns" "worst path"]
  foreach {bus segments} $buses {
    set worst {max {} min {}}
    set where {max - min -}
    foreach segment $segments {
      foreach side {max min} {
        if {[catch {bus_paths $segment $side} paths]} {
          lappend faults "bus $bus: query {$segment} failed: $paths"
          continue
        }
        if {![llength $paths]} {
          lappend faults "bus $bus: query {$segment} finds no $side path"
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
          dict set worst $side $slack
          dict set where $side [path_ends $path]
        }
      }
    }
    foreach side {max min} label {setup hold} {
      set value -
      if {[dict get $worst $side] ne ""} { set value [format %.3f [dict get $worst $side]] }
      note [format "%-20s %-5s %9s  %s" $bus $label $value [dict get $where $side]]
    }
  }
}

# Port groups of a block, on its own or on every instance of it. A group
# without a timed path passes only where each of its pins is held constant,
# by a tie cell in the level above or by case analysis on the block.
proc group_pins {block patterns} {
  set instances [get_cells -quiet -filter "ref_name==$block" *]
  set pins {}
  foreach pattern $patterns {
    if {[llength $instances]} {
      set found {}
      foreach instance $instances {
        lappend found {*}[get_pins -quiet [get_full_name $instance]/$pattern]
      }
    } elseif {$::env(TOP) eq $block} {
      set found [get_ports -quiet $pattern]
    } else {
      error "no instance of $block"
    }
    if {![llength $found]} { error "no pin matches $pattern" }
    lappend pins {*}$found
  }
  return $pins
}

proc held_by {pin} {
  if {[get_property $pin is_port]} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $pin]]
    return [expr {$value in {0 1} ? "case $value" : ""}]
  }
  set drivers {}
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if {![get_property [get_cells -of_objects $driver] is_hierarchical]} { lappend drivers $driver }
  }
  if {[llength $drivers] != 1} { return "" }
  set master [get_property [get_cells -of_objects $drivers] ref_name]
  if {[string match $::env(TIE_CELLS) $master]} { return $master }
  set value [sta::pin_sim_logic_value $drivers]
  return [expr {$value in {0 1} ? "case $value" : ""}]
}

if {$::env(PORTS) ne ""} {
  source $::env(PORTS)
  note ""
  note [format "%-20s %-3s %-5s %9s  %s" "port group" way side "slack ns" "worst path"]
  foreach {group way patterns} $port_groups {
    if {[catch {group_pins $port_block $patterns} pins]} {
      lappend faults "port group $group $way: $pins"
      continue
    }
    set held {}
    set free {}
    foreach pin $pins {
      set how [held_by $pin]
      if {$how eq ""} { lappend free $pin } else { dict lappend held $how [get_full_name $pin] }
    }
    foreach side {max min} label {setup hold} {
      set paths {}
      if {[llength $free]} {
        set paths [find_timing_paths -through $free -path_delay $side -group_path_count 1 -sort_by_slack]
      }
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set text [format %9.3f [get_property $path slack]]
        set where [path_ends $path]
      } elseif {![llength $free]} {
        set text held
        set where [join [lsort [dict keys $held]] ", "]
      } else {
        lappend faults "port group $group $way: no $label path through [get_full_name [lindex $free 0]] and [expr {[llength $free] - 1}] more pins that are not held"
        set text -
        set where -
      }
      note [format "%-20s %-3s %-5s %9s  %s" $group $way $label $text $where]
    }
    set unreached {}
    foreach pin $free {
      if {![llength [find_timing_paths -through $pin -path_delay max -group_path_count 1]]} { lappend unreached [get_full_name $pin] }
    }
    if {[llength $unreached] && [llength $unreached] < [llength $free]} {
      lappend faults "port group $group $way: no setup path through [join [lrange $unreached 0 4] {, }] ([llength $unreached] pins)"
    }
    if {[llength $free] && [dict size $held]} {
      note [format "%-20s %-3s held  %9s  %s" $group $way "" [join [lmap {how names} $held {string cat "[llength $names] pins by $how"}] ", "]]
    }
  }
}

# Scan enable, from its port through its buffer tree to the enable pin of
# every scan flop. A net that enters a block continues on the block's net of
# the same name as its pin, as in a netlist written by the layout tool.
proc owner_of {name} {
  if {[regexp {^([^/]+)/} $name -> instance] && [get_property [get_cells $instance] is_hierarchical]} {
    return $instance
  }
  return $::env(TOP)
}

proc latest_arrival {pin} {
  return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

proc earliest_arrival {pin} {
  return [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

proc enable_tree {port} {
  set buffers {}
  set loads {}
  set entries {}
  set levels 0
  set widest 0
  set front [get_nets -of_objects $port]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set pins [get_pins -quiet -of_objects $net -filter "direction==input"]
      set widest [expr {max($widest, [llength $pins])}]
      while {[llength $pins]} {
        set pin [lindex $pins 0]
        set pins [lrange $pins 1 end]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical]} {
          set inner [get_nets -quiet [get_full_name $pin]]
          if {![llength $inner]} { error "no net [get_full_name $pin] inside the block" }
          set inside [get_pins -quiet -of_objects $inner -filter "direction==input"]
          dict set entries [get_full_name $pin] $inside
          lappend pins {*}$inside
          continue
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {![llength $outputs]} continue
        set master [get_lib_cells -quiet */[get_property $cell ref_name]]
        if {[llength $outputs] == 1 && [llength $master]
            && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
          lappend buffers $cell
          lappend next [get_nets -of_objects $outputs]
        } else {
          lappend loads $pin
        }
      }
    }
    if {[llength $next]} { incr levels }
    set front $next
  }
  return [list $buffers $loads $entries $levels $widest]
}

proc report_scan_enable {port_name enable_name data_name} {
  global faults
  set port [get_ports -quiet $port_name]
  if {![llength $port]} {
    lappend faults "scan enable: no port $port_name"
    return
  }
  set port_pin [sta::get_port_pin $port]
  set port_early [earliest_arrival $port_pin]
  set port_late [latest_arrival $port_pin]
  lassign [enable_tree $port] buffers loads entries levels widest

  # Every scan flop's enable must be among the loads, and each load is
  # grouped by the level that holds it
  set reached [dict create]
  foreach pin $loads { dict set reached [get_full_name $pin] $pin }
  set enables {}
  set missing {}
  set spares 0
  foreach register [all_registers -edge_triggered] {
    set names [lmap pin [get_pins -of_objects $register] { get_property $pin lib_pin_name }]
    if {$enable_name ni $names || $data_name ni $names} continue
    set name "[get_full_name $register]/$enable_name"

    # Spare flops stand outside the chains with the enable tied low
    if {[string match spare_c??_flop_* [get_property $register name]]} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"]
      if {[llength $driver] && [string match $::env(TIE_CELLS) [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr spares
        continue
      }
    }
    if {[dict exists $reached $name]} {
      lappend enables [dict get $reached $name]
      dict unset reached $name
    } else {
      lappend missing $name
    }
  }
  if {![llength $enables]} { lappend faults "scan enable: no scan flop found" }
  if {$spares} { note "spare flops: $spares held out of the scan enable, their enables tied low" }
  if {[llength $missing]} {
    lappend faults "scan enable: $port_name does not reach [llength $missing] scan flops, e.g. [join [lrange $missing 0 2] {, }]"
  }
  set hierarchical [llength [get_cells -quiet -filter "is_hierarchical==1" *]]
  set groups {}
  foreach pin $enables {
    dict lappend groups [owner_of [get_full_name $pin]] $pin
    if {$hierarchical} { dict lappend groups flat $pin }
  }
  foreach pin [dict values $reached] {
    dict lappend groups other $pin
    if {$hierarchical} { dict lappend groups flat $pin }
  }
  set owned {}
  foreach cell $buffers {
    dict incr owned [owner_of [get_full_name $cell]]
    if {$hierarchical} { dict incr owned flat }
  }

  note ""
  note "enable tree of $port_name: [llength $buffers] buffers and inverters in $levels levels, at most $widest loads a net"
  note [format "%-20s %6s %7s %9s %9s %9s %9s" "scan enable" pins buffers "setup ns" "hold ns" "min ns" "max ns"]
  set order {}
  foreach group [lsort [dict keys $groups]] { if {$group ni {other flat}} { lappend order $group } }
  foreach group {other flat} { if {[dict exists $groups $group]} { lappend order $group } }
  set untimed {}
  foreach group $order {
    set setup {}
    set hold {}
    set early {}
    set late {}
    foreach pin [dict get $groups $group] {
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          lappend untimed "[get_full_name $pin] ($side)"
        } elseif {$side eq "max"} {
          lappend setup $slack
        } else {
          lappend hold $slack
        }
      }
      lappend early [expr {[earliest_arrival $pin] - $port_early}]
      lappend late [expr {[latest_arrival $pin] - $port_late}]
    }
    if {![llength $setup] || ![llength $hold]} continue
    note [format "%-20s %6d %7d %9.3f %9.3f %9.3f %9.3f" $group [llength [dict get $groups $group]] \
      [expr {[dict exists $owned $group] ? [dict get $owned $group] : 0}] [tcl::mathfunc::min {*}$setup] \
      [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  if {[llength $untimed]} {
    lappend faults "scan enable: [llength $untimed] checks without a timed path, e.g. [join [lrange $untimed 0 2] {, }]"
  }

  # Arrival at each block's pin, taken at the first loads inside it
  if {![dict size $entries]} return
  note ""
  note [format "%-20s %9s %9s" "enable pin" "min ns" "max ns"]
  foreach name [lsort [dict keys $entries]] {
    set inside [dict get $entries $name]
    if {![llength $inside]} {
      lappend faults "scan enable: nothing loads $name inside the block"
      continue
    }
    note [format "%-20s %9.3f %9.3f" $name \
      [tcl::mathfunc::min {*}[lmap pin $inside { expr {[earliest_arrival $pin] - $port_early} }]] \
      [tcl::mathfunc::max {*}[lmap pin $inside { expr {[latest_arrival $pin] - $port_late} }]]]
  }
}

if {$::env(SCAN_ENABLE) ne ""} {
  report_scan_enable $::env(SCAN_ENABLE) {*}$::env(SCAN_PINS)
}

# Clock arrival at the registers of each level and of the flat design, the
# mean of early and late at each clock pin, with macros apart
proc arrival_groups {clock} {
  set edge 0.0
  catch { set edge [lindex [get_property $clock waveform] 0] }
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set time [expr {($late + $early) / 2.0 - $edge}]
    set name [get_full_name $pin]
    set owner $::env(TOP)
    if {[regexp {^([^/]+)/} $name -> instance] && [get_property [get_cells $instance] is_hierarchical]} {
      set owner $instance
    }
    set kind registers
    if {[string match $::env(MACRO_CELLS) [get_property [get_cells -of_objects $pin] ref_name]]} { set kind macros }
    dict lappend groups "$owner $kind" $time
    dict lappend groups "flat $kind" $time
  }
  if {![llength [get_cells -quiet -filter "is_hierarchical==1" *]]} {
    set groups [dict filter $groups key "$::env(TOP) *"]
  }
  return $groups
}

note ""
if {!$tree} {
  note "clock insertion and skew: not measured, the clocks are ideal before the tree"
} else {
  note [format "%-10s %-24s %6s %9s %9s %9s %9s" clock "registers of" pins "min ns" "mean ns" "max ns" "skew ns"]
  foreach clock [all_clocks] {
    set groups [arrival_groups $clock]
    if {![dict size $groups]} { lappend faults "no register clock pin reached by [get_name $clock]" }
    foreach key [lsort [dict keys $groups]] {
      set times [dict get $groups $key]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      note [format "%-10s %-24s %6d %9.3f %9.3f %9.3f %9.3f" [get_name $clock] $key [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  with_output_to_variable skew { report_clock_skew -setup }
  note "\nskew on timed paths, setup:\n[string trim $skew]"
  with_output_to_variable skew { report_clock_skew -hold }
  note "skew on timed paths, hold:\n[string trim $skew]"
}

# Worst paths for the reader
with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -format end }
puts $report "\n[string trim $text]"
with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -format end }
puts $report "\n[string trim $text]"

# Verdict
set label "$::env(STAGE) netlists, [expr {$parasitics eq {none} ? {no} : $parasitics}] parasitics, [expr {$tree ? {propagated} : {ideal}}] clocks"
foreach fault $faults { note "FAIL: $fault" }
if {[llength $faults]} {
  set verdict FAIL
} elseif {$::env(CLOCKS_ONLY) eq "1"} {
  set verdict DONE
} elseif {$setup < 0 || $hold < 0} {
  set verdict FAIL
} else {
  set verdict PASS
}
if {$::env(CLOCKS_ONLY) eq "1"} {
  note "clocks of $::env(TOP) $::env(MODE) $::env(CORNER): $verdict ($label)"
} elseif {![llength [get_cells -quiet -filter "is_hierarchical==1" *]]} {
  note [format "timing of %s %s %s: %s, setup %.3f ns, hold %.3f ns (%s)" $::env(TOP) $::env(MODE) $::env(CORNER) \
    $verdict $setup $hold $label]
} else {
  note [format "flat timing %s %s: %s, setup %.3f ns, hold %.3f ns (%s)" $::env(MODE) $::env(CORNER) $verdict $setup $hold $label]
}
close $report
if {$verdict eq "FAIL"} { exit 1 }
