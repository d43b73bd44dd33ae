# Timing model of the signed-off die at one corner, one corner per session

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)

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

read_sdc $out_dir/sfm_chip_func_model.sdc
set_propagated_clock [all_clocks]

# Sign-off's extraction of this corner leaves out the port nets, which then keep their pin loads
# as sign-off times them.
read_spef $out_dir/sfm_chip_$corner.spef

write_timing_model -library_name sfm_chip_$corner $out_dir/sfm_chip_$corner.lib
