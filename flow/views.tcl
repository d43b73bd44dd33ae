# Hand-off views of the routed die: abstract LEF, and a timing model for one corner per session

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEW_CORNER)
set out_dir $::env(BUILD_DIR)/views
file mkdir $out_dir

# one corner's Liberty only, so that every arc of the model is that corner's
# The SRAMs' fast view is characterized at -55 C, the only fast view the kit ships.
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(BUILD_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final.spef

write_timing_model -library_name sfm_chip_$corner $out_dir/sfm_chip_$corner.lib
if {$corner eq "typ_1p20V_25C"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/sfm_chip.lef
}
