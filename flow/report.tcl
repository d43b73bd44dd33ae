# Timing, design rule and area figures of a stage, at the slow and fast corners

proc report_stage {stage} {
    set folder $::env(BUILD_DIR)/reports
    file mkdir $folder

    # constraints
    # check_setup also lists endpoints that only a set_max_delay bounds, and output ports that
    # carry a generated clock. Those are taken as constrained; any other is reported.
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
        > $folder/${stage}_check_setup.txt
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
    }
    set channel [open $folder/${stage}_check_setup.txt]
    set listing ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Warning: (.*)} $line -> listing]} {
            puts "Constraint check: $listing"
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {[string match "*unconstrained endpoint*" $listing]} {
            if {$name in $clock_sources} continue
            set escaped [string map {[ \\[ ] \\]} $name]
            set endpoint [get_pins -quiet $escaped]
            if {$endpoint eq ""} { set endpoint [get_ports -quiet $escaped] }
            if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} continue
            puts "Unconstrained endpoint: $name"
        } else {
            puts "Constraint finding: $name ($listing)"
        }
    }
    close $channel

    # supplies
    # Every supply pin of every cell must sit on a supply net, cells added by repair included.
    set open_supplies 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
            if {[incr open_supplies] <= 20} {
                puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "Supply pins left open: $open_supplies"

    # paths
    report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        > $folder/${stage}_setup_slow.txt
    report_checks -scenes fast -path_delay min -group_path_count 20 -fields {slew cap fanout} \
        > $folder/${stage}_hold_fast.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt

    # figures
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} continue
        set cell_area [expr {$cell_area + double([$master getArea]) / ($dbu * $dbu)}]
        incr cells
    }
    set core [$block getCoreArea]
    set figures [list stage $stage \
        setup_wns_slow_ns [format %.3f [worst_slack -max -scene slow]] \
        setup_tns_slow_ns [format %.2f [total_negative_slack -max -scene slow]] \
        setup_wns_fast_ns [format %.3f [worst_slack -max -scene fast]] \
        hold_wns_slow_ns [format %.3f [worst_slack -min -scene slow]] \
        hold_wns_fast_ns [format %.3f [worst_slack -min -scene fast]] \
        hold_tns_fast_ns [format %.2f [total_negative_slack -min -scene fast]] \
        slew_violations [sta::max_slew_violation_count] \
        capacitance_violations [sta::max_capacitance_violation_count] \
        fanout_violations [sta::max_fanout_violation_count] \
        cells $cells \
        cell_area_um2 [format %.0f $cell_area] \
        core_area_um2 [format %.0f [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]]]
    set channel [open $folder/${stage}_figures.txt w]
    foreach {key value} $figures {
        puts $channel "$key $value"
        puts "Figure: $key $value"
    }
    close $channel
}
