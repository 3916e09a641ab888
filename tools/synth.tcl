# Synthesis of one level, run from tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries: cells first for the units, then hardened blocks, SRAMs last
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_BLOCK_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) { read_lef $lef }

# Scan flops are swapped in after the floorplan. Clock gates come only as
# sg13g2_slgcp_1, which the library marks dont_use, so each has a test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach block $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $block }
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { read_rtl -define $define }
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# Instantiated gates stay, enables of four bits or more get one of their own.
# Registers that the level's layout settings list as ungated keep their
# enable multiplexer. Only that one braced list is taken from the file.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
if {[info exists ::env(SYNTH_SETTINGS)]} {
  set settings_file [open $::env(SYNTH_SETTINGS)]
  set settings_text [read $settings_file]
  close $settings_file
  if {![regexp -lineanchor {^set ungated_registers \{([^\}]*)\}} $settings_text -> ungated]} {
    error "synthesis: no list of ungated registers in $::env(SYNTH_SETTINGS)"
  }
  if {[llength $ungated]} { set_clock_gating -except $ungated }
  puts "synthesis: [llength $ungated] patterns of registers left ungated"
}

read_sdc -read_dir /opt/signoff [lindex $::env(SYNTH_SDC) 0]
synthesize -effort high -stages $out/synth_stages
write_hints $out/synth_hints
report_results > $out/reports/synth.rpt
report_cell_usage > $out/reports/synth_cells.rpt
report_checks -path_count 20 -format full > $out/reports/synth_paths.rpt
write_netlist $out/1_synth.v
