# Layout picture from a stage's DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {64x64 512x64 512x32 256x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(PICTURE_DEF)

# The supply nets are left out, so that the placed cells show.
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
