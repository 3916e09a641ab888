# Set-up shared by every stage: paths, settings, libraries and wire values

# The level's name sets folders, settings, limits and pins. Its top module
# and SRAM masters come from its design description, through make.
set level $::env(LEVEL)
set design_top $::env(DESIGN_TOP)
set sram_masters $::env(SRAMS)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
source flow/settings/$level.tcl

# Options beyond OpenROAD's come from a hook of the tool set, if it has one
set tool_options [dict create]
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }

proc tool_options {command} {
  global tool_options
  if {[dict exists $tool_options $command]} { return [dict get $tool_options $command] }
  return {}
}

# Kit names of the corners, stdcell and SRAMs
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  dict lappend corner_libs slow $sram_ref/lib/${master}_slow_1p08V_125C.lib
  dict lappend corner_libs typical $sram_ref/lib/${master}_typ_1p20V_25C.lib
  dict lappend corner_libs fast $sram_ref/lib/${master}_fast_1p32V_m55C.lib
}
set sram_lefs [lmap master $sram_masters {string cat $sram_ref/lef/$master.lef}]

proc read_physical {} {
  global platform sram_lefs
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef $sram_lefs { read_lef $lef }
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

# The level's SRAM instances. Where the design description lists SRAMs and
# the netlist has none of them, the step stops: it would otherwise take the
# macros for hardened blocks, or skip their clock lead and hold margin.
proc sram_insts {} {
  global sram_masters level
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} { lappend insts $inst }
  }
  if {[llength $sram_masters] && ![llength $insts]} {
    error "$level lists the SRAM masters $sram_masters in its design description, and the layout has none of them"
  }
  return $insts
}

proc is_sram_master {name} {
  global sram_masters
  return [expr {[lsearch -exact $sram_masters $name] >= 0}]
}

# SRAM cells for the timer
proc sram_cells {} {
  global sram_masters
  sram_insts
  set cells {}
  foreach master $sram_masters {
    set cells [concat $cells [get_cells -quiet -filter "ref_name == $master" *]]
  }
  return $cells
}

# Hardened blocks have one timing view per corner, named NAME.CORNER.lib
proc read_timing {corner} {
  global corner_libs
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
  foreach block_lef $::env(BLOCK_LEFS) {
    read_liberty [file rootname $block_lef].$corner.lib
  }
}

# Every stage from the clock tree on times both modes at the slow and the
# fast corner, one scene each
set scenes {}
foreach mode {func shift} {
  foreach corner {slow fast} { lappend scenes ${mode}_$corner }
}

proc read_corner_libraries {} {
  global corner_libs
  foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    foreach block_lef $::env(BLOCK_LEFS) { read_liberty [file rootname $block_lef].$corner.lib }
  }
}

proc read_modes {} {
  global sdc_func sdc_shift
  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
}

proc define_scenes {} {
  global corner_libs
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set libs [dict get $corner_libs $corner]
      foreach block_lef $::env(BLOCK_LEFS) { lappend libs [file rootname $block_lef].$corner.lib }
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
}

# Timing set-up of every stage behind the clock tree. Port budgets follow
# the tree, and the SRAM clock pins take a wider hold uncertainty, which is
# how the hold margin into the SRAMs is set.
proc read_timing_behind_tree {} {
  global hold_uncertainty sram_hold_margin
  set ::clock_tree_built 1
  read_modes
  define_scenes
  set_propagated_clock [all_clocks]
  set_sram_hold_margin
  set_wire_values
}

proc set_sram_hold_margin {} {
  global hold_uncertainty sram_hold_margin
  set pins [get_pins -quiet -of_objects [sram_cells] -filter "name =~ *_CLK"]
  if {![llength $pins]} return
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $pins
  }
}

# Extracted parasitics as sign-off reads them: its slow corner takes the
# rules' capacitance 12% up (max RC) and its fast corner 12% down (min RC).
# The flow extracted at nominal until release 1.3, so its clock balance
# read the top's registers 0.12 ns earlier than sign-off did.
set extraction_scale [dict create slow 1.12 typical 1.0 fast 0.88]

# Copy of a SPEF with its capacitance unit scaled for one corner
proc corner_spef {spef corner} {
  global extraction_scale
  set scale [dict get $extraction_scale $corner]
  set copy [file rootname $spef].$corner.spef
  set in [open $spef]
  set out [open $copy w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} { error "$spef has no *C_UNIT line" }
  fcopy $in $out
  close $in
  close $out
  return $copy
}

# Nets whose wires a clock balance pass changed, for rerouting
set ::balance_touched [dict create]

# Extraction of the routed layout in OpenROAD, as sign-off extracts. The
# router's own extraction read the top's clock trunk 0.025 to 0.08 ns
# faster than sign-off at the typical corner (release-8 and a trial of
# release 1.4), which is more than the clock balance may be off. The
# layout goes across as DEF.
proc extract_layout {spef} {
  global build platform sram_lefs
  write_def $build/extract.def
  set ::env(EXTRACT_DEF) $build/extract.def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat $sram_lefs $::env(BLOCK_LEFS)]
  exec openroad -no_splash -no_init -threads $::env(THREADS) -exit flow/extract.tcl > $build/extract.log 2>@1
  file delete $build/extract.def
  read_extraction $spef
}

# One extraction, read by every scene at its own corner's scale
proc read_extraction {spef} {
  global scenes
  foreach corner {slow fast} {
    set copy [corner_spef $spef $corner]
    foreach scene [lsearch -all -inline $scenes *_$corner] { read_spef -corner $scene $copy }
  }
}

# Clock balance between the levels and through the clock gates. Arrivals
# are the midpoint of early and late at the slow corner, as sign-off counts
# latency. A hardened block's registers sit at its pin's arrival plus the
# mean latency that its timing view records, and a gated group's at the
# mean of its registers; both are brought to the level's own mean.
proc slow_arrival {pin} {
  set times [scene_arrivals $pin]
  if {![dict exists $times func_slow]} { return "" }
  return [dict get $times func_slow]
}

# Driver instance of a net, or empty
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# Delay of a buffer of the tree in place, input to output
proc buffer_delay {buffer} {
  set name [$buffer getName]
  expr {[slow_arrival [get_pins $name/X]] - [slow_arrival [get_pins $name/A]]}
}

# Balance buffers of an earlier pass in front of a load pin come out, and
# the pin goes back on the tree's net. Returns their count and delay. The
# nets whose wires change are kept for rerouting.
proc remove_balance_buffers {inst term_name} {
  set removed 0
  set delay 0.0
  while 1 {
    set net [[$inst findITerm $term_name] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set delay [expr {$delay + [buffer_delay $driver]}]
    set input_net [[$driver findITerm A] getNet]
    [$inst findITerm $term_name] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    [$inst findITerm $term_name] connect $input_net
    dict set ::balance_touched [$input_net getName] 1
    incr removed
  }
  return [list $removed $delay]
}

# Buffers in front of a clock load pin while its group is early by more
# than the tolerance; early is the group's lead in ns. Each step tries
# every size in clock_balance_buffers and keeps the one whose delay lands
# closest, and stops when no size brings the group closer. A buffer's own
# delay is what counts, because a net whose pins changed has lost its
# extracted wire until the next extraction.
proc delay_clock_pin {inst term_name name early} {
  global clock_balance_buffers clock_balance_limit clock_balance_tolerance
  set count 0
  set sizes {}
  while {$count < $clock_balance_limit && $early > $clock_balance_tolerance} {
    set pin [get_pins [$inst getName]/$term_name]
    insert_buffer -load_pins $pin -buffer_cell [lindex $clock_balance_buffers 0] \
      -buffer_name clock_balance_${name}_$count -net_name clock_balance_${name}_${count}_net
    # The names given get a number appended, so the buffer is found as the pin's new driver
    set net [[$inst findITerm $term_name] getNet]
    $net setSigType CLOCK
    set buffer [net_driver $net]
    set box [[$inst findITerm $term_name] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}] [$box yMax]
    $buffer setPlacementStatus PLACED
    set best ""
    foreach master $clock_balance_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set after [expr {$early - [buffer_delay $buffer]}]
      if {$best eq "" || abs($after) < abs([lindex $best 1])} { set best [list $master $after] }
    }
    lassign $best master after
    if {abs($after) >= abs($early)} {
      set input_net [[$buffer findITerm A] getNet]
      [$inst findITerm $term_name] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      [$inst findITerm $term_name] connect $input_net
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    dict set ::balance_touched [[[$buffer findITerm A] getNet] getName] 1
    lappend sizes [regsub {^sg13g2_} $master {}]
    set early $after
    incr count
  }
  return [list $early $sizes]
}

# Hardened blocks' registers to the level's own mean: earlier balance
# buffers out, then new ones sized to the remaining lead
proc balance_block_clocks {stage} {
  global clock_balance_tolerance
  set block [ord::get_db_block]
  set changes 0
  foreach block_lef $::env(BLOCK_LEFS) {
    set latency_file [open [file rootname $block_lef].slow.latency]
    set ::balance_internal [string trim [read $latency_file]]
    close $latency_file
    set master_name [file rootname [file tail $block_lef]]
    # Where the gated groups were just aimed, the level's mean is their aim,
    # because nets that the gate pass changed have lost their wires until
    # the next extraction
    if {[info exists ::clock_aim]} {
      set ::balance_own $::clock_aim
    } else {
      set ::balance_own [mean_clock_arrival clk func_slow]
    }
    set instances [lsearch -all -inline -not [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $master_name ? $inst : ""}
    }] {}]
    foreach inst $instances {
      set name [$inst getName]
      set ::balance_pin [get_pins $name/clk]
      set measure {expr {$::balance_own - $::balance_internal - [slow_arrival $::balance_pin]}}
      set start [uplevel #0 $measure]
      set removed 0
      set early $start
      set sizes {}
      if {abs($start) > $clock_balance_tolerance} {
        lassign [remove_balance_buffers $inst clk] removed removed_delay
        lassign [delay_clock_pin $inst clk ${stage}_$name [expr {$start + $removed_delay}]] early sizes
      }
      incr changes [expr {$removed + [llength $sizes]}]
      puts [format "clock balance: %s registers %.3f ns early against the level's own, %d buffers out, %s in, %.3f ns after" \
        $name $start $removed [expr {[llength $sizes] ? [join $sizes { }] : {none}}] $early]
    }
  }
  return $changes
}

# True-phase nets of a clock's tree, reached from its port through buffers
# and inverters alone, each with its driver's slow arrival, place and loads
proc clock_tree_taps {port} {
  set block [ord::get_db_block]
  set taps {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
        set output [driven_net $inst]
        if {$output eq ""} continue
        lappend next $output
        # A net into a macro or a balance buffer's net keeps the load that
        # its own balance counted
        if {[string match clock_balance_* [$inst getName]]} continue
        set macro 0
        foreach load [$output getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$macro} continue
        set arrival [slow_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
        if {$arrival eq ""} continue
        lappend taps [list $output $arrival {*}[$inst getLocation] [expr {[llength [$output getITerms]] - 1}]]
      }
    }
    set front $next
  }
  return $taps
}

# Gated groups of the main clock to the level's own mean. A late group's
# gate moves to an earlier net of the tree near it; an early group's gate
# gets balance buffers in front of its clock pin. The wire to a new tap is
# estimated, and the next extraction measures it.
proc balance_gate_clocks {stage} {
  global gate_balance_tolerance gate_balance_reach gate_balance_lead gate_balance_handoff gate_balance_ratio \
    clock_wire_delay cts_cluster_size clock_gate_cell clock_eco_slew
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::balance_own [mean_clock_arrival clk func_slow]

  # The gated groups aim where the level's own mean would sit as far inside
  # the hand-off's window at the slow corner as at the fast one, given that
  # a balance buffer's delay at the slow corner is gate_balance_ratio times
  # that at the fast one
  if {[llength $gate_balance_handoff]} {
    lassign $gate_balance_handoff slow_handed fast_handed
    set own_fast [mean_clock_arrival clk func_fast]
    set aim [expr {($slow_handed + $fast_handed - $own_fast + $::balance_own / $gate_balance_ratio) \
      / (1.0 + 1.0 / $gate_balance_ratio)}]
    # The ungated registers and the groups kept within tolerance leave the
    # mean short of the groups' aim, by as much as the last pass left it
    set gated_aim $aim
    if {[info exists ::clock_gated_aim]} {
      set gated_aim [expr {$aim + $::clock_gated_aim - $::balance_own}]
    }
    puts [format "clock balance: the level's own mean is %.3f ns slow and %.3f ns fast, aimed at %.3f ns, the gated groups at %.3f ns" \
      $::balance_own $own_fast $aim $gated_aim]
    set ::balance_own $gated_aim
    set ::clock_gated_aim $gated_aim
    set ::clock_aim $aim
  }
  set taps [clock_tree_taps clk]
  set changes 0
  set lines {}
  foreach group [clock_gate_groups] {
    lassign $group gate sinks
    if {![llength $sinks]} continue
    set ::balance_sinks $sinks
    set measure {expr {$::balance_own - [mean_of [lmap pin $::balance_sinks {slow_arrival $pin}]]}}
    set early [uplevel #0 $measure]
    if {$early eq ""} continue
    set name [get_full_name $gate]
    set inst [$block findInst $name]
    if {[tree_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
    set action "kept"
    set removed 0
    if {abs($early) > $gate_balance_tolerance} {
      set arrival [slow_arrival [get_pins $name/CLK]]
      lassign [remove_balance_buffers $inst CLK] removed removed_delay
      set early [expr {$early + $removed_delay}]
      set arrival [expr {$arrival - $removed_delay}]
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$early < -$gate_balance_tolerance} {
      # Late: the latest tap of the tree near the gate that comes no later
      # than the target with its estimated wire, then balance buffers for
      # what remains
      set target [expr {$arrival + $early}]
      lassign [$inst getLocation] x y
      set best ""
      foreach tap $taps {
        lassign $tap net tap_arrival tap_x tap_y loads
        if {$net eq $clock_net || [llength [$net getITerms]] > $cts_cluster_size} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $gate_balance_reach} continue
        set estimate [expr {$tap_arrival + $distance * $clock_wire_delay}]
        if {$estimate > $target + $gate_balance_tolerance / 2 || $estimate < $target - $gate_balance_lead} continue
        # A tap whose edge is already slow would pass the clock path limit with another load
        set tap_slew 0.0
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} { set tap_slew [expr {max($tap_slew, [get_property [get_pins [$term getName]] slew_max])}] }
        }
        if {$tap_slew > $clock_eco_slew} continue
        if {$best eq "" || $estimate > [lindex $best 0]} { set best [list $estimate $net $distance] }
      }
      if {$best ne ""} {
        lassign $best estimate net distance
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
        dict set ::balance_touched [$clock_net getName] 1
        dict set ::balance_touched [$net getName] 1
        incr changes
        lassign [delay_clock_pin $inst CLK ${stage}_[regsub -all {[^A-Za-z0-9]} $name _] \
          [expr {$early + $arrival - $estimate}]] after sizes
        incr changes [llength $sizes]
        set action [format "moved to %s, %.0f um, %.3f ns ahead of its target, %s in front, %.3f ns after" \
          [$net getName] $distance [expr {$target - $estimate}] [expr {[llength $sizes] ? [join $sizes { }] : {none}}] $after]
      } elseif {$removed} {
        set action [format "%d buffers out, %.3f ns after" $removed [expr {-$early}]]
      }
    } elseif {$early > $gate_balance_tolerance} {
      # A group spread wide under its gate is delayed no further than keeps
      # its latest register within gate_balance_latest of the level's mean,
      # where the level's settings give that bound
      set delay $early
      if {[info exists ::gate_balance_latest]} {
        set latest [tcl::mathfunc::max {*}[lmap pin $sinks {slow_arrival $pin}]]
        set delay [expr {min($early, $::balance_own + $::gate_balance_latest - $latest)}]
      }
      lassign [delay_clock_pin $inst CLK ${stage}_[regsub -all {[^A-Za-z0-9]} $name _] $delay] after sizes
      if {[llength $sizes]} {
        incr changes [llength $sizes]
        set action [format "%s in front, %.3f ns after" [join $sizes { }] $after]
      }
    } elseif {$removed} {
      set action [format "%d buffers out, %.3f ns after" $removed [expr {-$early}]]
    }
    incr changes $removed
    lappend lines [format "clock balance: gate %s, %d registers, %+.3f ns against the level's own, %s" \
      $name [llength $sinks] [expr {-$early}] $action]
  }
  puts [join $lines \n]
  return $changes
}

# Port that a net of the tree comes from through buffers and inverters alone
proc tree_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { return "" }
  return $arrival
}

proc driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return ""
}

# Register latency, skew and the lead of every SRAM clock, at the slow
# corner. Skew and latency count the clock tree inside hardened blocks.
proc report_clock_tree {stage} {
  global build
  set latency [mean_clock_arrival clk func_slow]
  set lines [list [format "mean register latency of clk %.3f ns (func, slow)" $latency]]
  foreach pin [get_pins -quiet -of_objects [sram_cells] -filter "name =~ *A_CLK"] {
    set arrival [pin_arrival $pin]
    lappend lines [format "%s at %.3f ns, %.3f ns ahead of the registers" [get_full_name $pin] $arrival [expr {$latency - $arrival}]]
  }
  set file [open $build/reports/${stage}_clock.rpt w]
  puts $file [join $lines \n]
  close $file
  puts "$stage clock tree:\n[join $lines \n]"
  report_clock_skew -include_internal_latency >> $build/reports/${stage}_clock.rpt
  report_clock_latency -include_internal_latency >> $build/reports/${stage}_clock.rpt
}

# Worst slack, total negative slack and failing endpoints of one scene
proc scene_slack {scene side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only -digits 3}
  set worst ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^Group\s+Slack$|^-+$|^\[(INFO|WARNING) } $line]} continue
    # A group's name may hold spaces, as "path delay" does
    if {![regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} { error "slack line not read: $line" }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -format end -digits 3}
  set total 0.0
  set count 0
  foreach {- slack} [regexp -all -inline -line {\s(-[0-9.]+) \(VIOLATED\)$} $text] {
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

# Slack table of a stage, printed and kept in its report
proc report_stage_timing {stage} {
  global build scenes
  set lines [list [format "%-12s %9s %9s %6s %9s %9s %6s" scene setup_wns setup_tns fails hold_wns hold_tns fails]]
  foreach scene $scenes {
    lassign [scene_slack $scene max] setup_wns setup_tns setup_count
    lassign [scene_slack $scene min] hold_wns hold_tns hold_count
    lappend lines [format "%-12s %9s %9.3f %6d %9s %9.3f %6d" $scene $setup_wns $setup_tns $setup_count \
      $hold_wns $hold_tns $hold_count]
  }
  set file [open $build/reports/${stage}_timing.rpt w]
  puts $file [join $lines \n]
  close $file
  puts "$stage timing:\n[join $lines \n]"
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Scan twin of a flip-flop master, or empty for other cells
proc scan_twin {name} {
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q_only size]} {
    return sg13g2_sdfrbp${q_only}_$size
  }
  return ""
}

proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Rising arrival of a clock pin in each scene, in ns, midway between the
# early and the late path as sign-off counts latency; the clock's name goes
# to a variable if one is named
proc scene_arrivals {pin {clock_name ""}} {
  if {$clock_name ne ""} { upvar $clock_name clock }
  set times {}
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      dict set times $scene $side [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  foreach scene [dict keys $times] {
    dict set found $scene [expr {([dict get $times $scene min] + [dict get $times $scene max]) / 2}]
  }
  return $found
}

proc mean_of {values} {
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins behind a clock net, through the tree's buffers and
# inverters, which are counted in a variable if one is named; another
# clock gate ends the walk
proc clock_sinks {pin {buffer_count ""}} {
  global clock_gate_cell
  if {$buffer_count ne ""} { upvar $buffer_count buffers }
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {$master eq $clock_gate_cell} continue
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      if {$buffer_count ne ""} { incr buffers }
      lappend sinks {*}[clock_sinks [get_pins -of_objects $cell -filter "direction == output"] buffers]
    } elseif {[get_property $load is_clock]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Clock gates of the level, each with the register clock pins behind it
proc clock_gate_groups {} {
  global clock_gate_cell
  set groups {}
  foreach gate [get_cells -quiet -filter "ref_name == $clock_gate_cell" *] {
    set buffers 0
    set sinks [clock_sinks [get_pins -of_objects $gate -filter "direction == output"] buffers]
    lappend groups [list $gate $sinks $buffers]
  }
  return $groups
}

# How much earlier the gate's clock pin sees the edge than the mean of its registers
proc gate_lead {gate sinks scene} {
  set times {}
  foreach pin $sinks { lappend times [dict get [scene_arrivals $pin] $scene] }
  if {![llength $times]} { error "clock gates: [get_full_name $gate] drives no register" }
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  return [expr {[mean_of $times] - [dict get [scene_arrivals $clock_pin] $scene]}]
}

# Each gate's enable keeps the gate's lead in hand through setup repair,
# as extra setup uncertainty on the gate's clock pin. Without it repair
# stops at zero slack, and the report then flags the gate.
proc set_gate_enable_margins {on} {
  global setup_uncertainty
  set margins {}
  foreach group [clock_gate_groups] {
    lassign $group gate sinks
    set margin [expr {$on ? max(0.0, [gate_lead $gate $sinks func_slow]) : 0.0}]
    lappend margins [get_pins -of_objects $gate -filter "name == CLK"] $margin
  }
  foreach mode {func shift} {
    set_mode $mode
    foreach {pin margin} $margins { set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] $pin }
  }
}

# Enable setup slack at every clock gate in one scene, by gate name
proc gate_enable_slacks {gates scene} {
  global clock_gate_cell
  set pins [get_pins -of_objects $gates -filter "name == GATE"]
  with_output_to_variable text {report_checks -path_delay max -to $pins -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -digits 3 -no_line_splits}
  set slacks {}
  foreach line [split $text \n] {
    if {![regexp "^(\\S+)/GATE \\($clock_gate_cell\\)\\s+\\S+\\s+\\S+\\s+(-?\[0-9.\]+) " $line -> name slack]} continue
    dict set slacks $name $slack
  }
  return $slacks
}

# Clock gates of a level: registers behind each gate, enable slack at the
# gate, the gate's lead over its registers and their skew against the mean
# of every register on the same clock, at the slow and fast corners of
# func; with the count of clock buffers and the mean insertion delay of the
# main clock. The table goes to reports/STAGE_gates.tsv for
# scripts/clock_gates.py.
proc report_clock_gates {stage {main_clock clk}} {
  global build level
  set corners {slow fast}
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend registers $pin
  }
  set all {}
  foreach pin $registers {
    dict for {scene time} [scene_arrivals $pin clock] { dict lappend all $clock,$scene $time }
  }
  foreach key [dict keys $all] {
    if {![string match $main_clock,* $key]} continue
    set main_registers [llength [dict get $all $key]]
  }
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set net [driven_net $inst]
    if {$net ne "" && [$net getSigType] eq "CLOCK"} { incr buffers }
  }

  set groups [clock_gate_groups]
  set gates [lmap group $groups { lindex $group 0 }]
  set gated_buffers [tcl::mathop::+ 0 {*}[lmap group $groups { lindex $group 2 }]]
  set slacks {}
  foreach corner $corners { dict set slacks $corner [gate_enable_slacks $gates func_$corner] }
  set file [open $build/reports/${stage}_gates.tsv w]
  puts $file "# level $level stage $stage"
  puts $file "# registers [llength $registers] clock_buffers $buffers gated_buffers $gated_buffers clock_gates [llength $groups]"
  puts $file "# main_clock $main_clock main_registers $main_registers"
  foreach corner $corners {
    puts $file [format "# mean_insertion_%s %.3f" $corner [mean_of [dict get $all $main_clock,func_$corner]]]
  }
  puts $file [join {gate registers slack_slow slack_fast lead_slow lead_fast skew_slow skew_fast} \t]
  foreach group $groups {
    lassign $group gate sinks
    set name [get_full_name $gate]
    set row [list $name [llength $sinks]]
    foreach corner $corners {
      if {![dict exists [dict get $slacks $corner] $name]} { error "clock gates: no enable slack for $name at $corner" }
      lappend row [dict get $slacks $corner $name]
    }
    foreach corner $corners { lappend row [format %.3f [gate_lead $gate $sinks func_$corner]] }
    scene_arrivals [get_pins -of_objects $gate -filter "name == CLK"] clock
    foreach corner $corners {
      set times [lmap pin $sinks { dict get [scene_arrivals $pin] func_$corner }]
      lappend row [format %.3f [expr {[mean_of $times] - [mean_of [dict get $all $clock,func_$corner]]}]]
    }
    puts $file [join $row \t]
  }
  close $file
  puts "$stage clock gates: [llength $groups] gates, $buffers clock buffers, table in $build/reports/${stage}_gates.tsv"
}
