# Picture of a level from its DEF, about WIDTH pixels wide

set platform $::env(PLATFORM_DIR)
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_ref/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set microns [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $::env(WIDTH)}] $::env(IMAGE)
