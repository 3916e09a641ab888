# Scan insertion, first half: every flip-flop becomes its scan twin with the
# enable on scan_en, and every clock gate opens on test_mode. Chains are
# stitched after the first global placement.

source flow/common.tcl
read_physical
read_timing slow
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set test_mode [[$block findBTerm $test_mode_port] getNet]

# Flip-flops to scan twins. The twin has two more pins, which odb will not
# swap in place, so a new instance takes over the nets and the name.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] "${name}_scan"]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm [[$term getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped to scan twins"

# Inferred clock gates come with their test enable tied low
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $test_mode} continue
  set tied 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} { error "clock gate [$inst getName] has its test enable on [$net getName]" }
  $pin disconnect
  $pin connect $test_mode
  incr retied
}
puts "scan: $retied clock gates moved to $test_mode_port"

# Tie cells left without loads, but for the kept ones
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set net [$term getNet] } }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

save_stage 3_scan
