# Picture of a level from its DEF, about WIDTH pixels wide

set platform $::env(PLATFORM_DIR)
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::env(SRAMS) { read_lef $sram_ref/lef/$master.lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# A supply pin's shapes are its straps, and the viewer marks each shape at
# its centre, so the top's full-width TopMetal2 straps stack their markers
# into a bar down the middle of the die. We drop the supply pins in this
# session only. The straps are still drawn as special wiring, and nothing
# is written back.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}

set die [$block getDieArea]
set microns [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $::env(WIDTH)}] $::env(IMAGE)
