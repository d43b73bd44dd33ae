# Filler cells and the final views of the routed design

source flow/setup.tcl
source flow/report.tcl
load_stage $::env(BUILD_DIR)/5_eco_shift.odb 1

# Decap cells break the kit's Metal1 spacing rule (M1.b), so only plain fillers go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# signal ports on Metal5
# Pad placement puts each port on its bond pad's TopMetal2 plate, but signals stay on Metal1 to
# Metal5. The bond pad carries the same plate on Metal5, so the ports move there.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $bpin $metal5 {*}$box }
        $bpin setPlacementStatus $status
    }
}

# Every spare and hook tie of the map must still be there with its master, place and
# connections, and no spare tie net may have more than eight pins (review finding E3).
source flow/spares.tcl
spares_read_map
spares_check

# corrections of the supply grid's top metals where it meets the pads and along the ring
source flow/supply_eco.tcl

# The views are written ahead of extraction, which drops the router's patches.
save_stage 6_final

# timing on extracted wires
extract_corners $::env(BUILD_DIR)/6_final
report_stage 6_final
