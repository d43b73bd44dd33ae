# Read-back of the hand-off views, one part a session, as scripts/handoff_readback.py runs them

set part $::env(READBACK_PART)
set views $::env(READBACK_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# abstract and supply netlist, in OpenROAD
if {$part eq "physical"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/sfm_chip.lef
    set master [[ord::get_db] findMaster sfm_chip]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "readback lef_size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts [format "readback lef_port %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] \
                    [$mterm getIoType] [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }

    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_verilog $views/sfm_chip_supply.v
    link_design sfm_chip
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    puts "readback supply_netlist_cells [llength [$block getInsts]]"
    puts "readback supply_pins_open $open"
    foreach name {VDD VSS IOVDD IOVSS} {
        set net [$block findNet $name]
        puts "readback supply_net $name [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]"
    }
    exit
}

# corner's libraries
set corner $::env(READBACK_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]

# one corner's timing model in a board of its own
if {$part eq "model"} {
    read_liberty $::env(READBACK_LIBERTY)
    read_verilog $::env(READBACK_BOARD)
    link_design sfm_chip_board
    set period $::env(READBACK_PERIOD)
    create_clock -name core_clk -period $period [get_ports core_clk]
    create_clock -name smp_clk -period [expr {8.0 * $period}] [get_ports smp_clk]
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
    set_propagated_clock [all_clocks]
    set_load 10.0 [all_outputs]
} else {
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
    foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
    read_verilog $views/sfm_chip.v
    link_design sfm_chip
    puts "readback cells [llength [get_cells *]]"

    # The mode files source each other by their path in the hand-off folder.
    set here [pwd]
    cd $views
    read_sdc $::env(READBACK_SDC)
    cd $here
    set_propagated_clock [all_clocks]
    puts "readback clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

    read_spef $views/sfm_chip_$corner.spef
    puts "readback setup_wns [worst_slack -max]"
    puts "readback setup_tns [total_negative_slack -max]"
    puts "readback hold_wns [worst_slack -min]"
    puts "readback hold_tns [total_negative_slack -min]"

    # Each unannotated driver is told apart by its net: a port's own net, or a net with no load.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            puts "readback unannotated port $name"
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength [get_ports -quiet -of_objects $net]]} {
            puts "readback unannotated port $name"
        } elseif {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            puts "readback unannotated unloaded $name"
        } else {
            puts "readback unannotated loaded $name"
        }
    }
    regexp {Found (\d+) unannotated drivers} $annotation -> count
    puts "readback unannotated_count $count"
}

# result bus against the forwarded clock
# The board takes res_clk at the model's pin, as a receiver does. With no output delay and no
# uncertainty each slack is the data-valid time before or after the rising res_clk edge there.
if {[info exists ::env(READBACK_RESULT)]} {
    create_generated_clock -name res_clk_pin -source [get_ports core_clk] -divide_by 4 [get_pins u_die/res_clk]
    set_propagated_clock [get_clocks res_clk_pin]
    set result [get_ports $::env(READBACK_RESULT)]
    set_output_delay 0 -clock res_clk_pin -max $result
    set_output_delay 0 -clock res_clk_pin -min $result

    # The timer ends with a segmentation fault on the first arrival read behind the generated clock
    # unless the timing has been brought up to date once, which the report does.
    report_worst_slack -max
    set forwarded [get_pins u_die/res_clk]
    puts "readback result_clock [get_property $forwarded arrival_max_rise] [get_property $forwarded arrival_max_fall]\
        [get_property [get_clocks res_clk_pin] period]"
    foreach name $::env(READBACK_RESULT) {
        set port [get_ports $name]
        puts "readback result $name [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            get_property $port $property }]"
    }
}

if {![info exists ::env(READBACK_ARCS)]} exit

# port arcs
# The model holds neither derates nor clock margins, so both are taken off before the arcs are
# timed, and each input is timed from 0 ns at its pin.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_clock_uncertainty 0 [all_clocks]
foreach {kind port clock edge} $::env(READBACK_ARCS) {
    set path_delay [expr {$kind in {hold output_early} ? "min" : "max"}]
    if {$kind in {output output_early}} {
        if {$part eq "model"} { set_output_delay 0 -clock $clock [get_ports $port] }
        puts "readback arc_begin $kind $port $clock $edge"
        report_checks -${edge}_to [get_ports $port] -path_delay $path_delay -format full -digits 6
    } else {
        set_input_delay 0 -clock $clock [get_ports $port]
        puts "readback arc_begin $kind $port $clock $edge"
        report_checks -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay -format full -digits 6
    }
    puts "readback arc_end"
}
