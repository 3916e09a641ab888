# Set-up shared by every stage: paths, settings, libraries and wire values

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set_thread_count $::env(THREADS)
source flow/settings/$level.tcl

# Kit names of the corners, stdcell and SRAM
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_ref/lib/${sram_master}_slow_1p08V_125C.lib] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_ref/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_ref/lib/${sram_master}_fast_1p32V_m55C.lib]]

proc read_physical {} {
  global platform sram_ref sram_master
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_ref/lef/$sram_master.lef
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

# Hardened blocks have one timing view per corner, named NAME.CORNER.lib
proc read_timing {corner} {
  global corner_libs
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
  foreach block_lef $::env(BLOCK_LEFS) {
    read_liberty [file rootname $block_lef].$corner.lib
  }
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
