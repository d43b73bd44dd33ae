# Database of the routed design for OpenROAD, with the pad ring's views, from the final DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {64x64 512x64 512x32 256x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(BUILD_DIR)/6_final.def
write_db $::env(BUILD_DIR)/6_final_signoff.odb
