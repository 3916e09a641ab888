# Writes the buffer tree of a port from a saved database, one line a cell,
# net or load: DB, PORT and OUT in the environment

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm $::env(PORT)]
if {$port eq "NULL"} { error "enable tree: no port $::env(PORT) in $::env(DB)" }

set out [open $::env(OUT) w]
set front [list [list [$port getNet] 0 port]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net depth driver
    set xs {}
    set ys {}
    set count 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      incr count
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set box [$term getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
      set output ""
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
        }
      }
      if {$output ne ""} {
        puts $out "cell [expr {$depth + 1}] [$inst getName] $master $driver"
        lappend next [list $output [expr {$depth + 1}] [$inst getName]]
      } else {
        puts $out "load $depth [$inst getName] $master [[$term getMTerm] getName] $driver"
      }
    }
    if {$count} {
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      puts $out [format "net %d %s %d %.1f" $depth $driver $count $span]
    }
  }
  set front $next
}
close $out
