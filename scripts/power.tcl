# Power of the laid-out chip at the typical corner, one report for each testbench run

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set database $::env(POWER_DATABASE)
set out_dir $::env(POWER_DIR)

# design and typical views
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# parasitics
# A routed database takes the final stage's own extraction. Before routing the placement
# estimate stands in, and the clocks stay ideal because there is no tree yet.
set parasitics $::env(POWER_PARASITICS)
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc constraints/func.sdc
if {$parasitics eq "extracted"} {
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)
} elseif {$parasitics eq "estimated"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    error "power: parasitics must be extracted or estimated, not $parasitics"
}
puts "Power: $database, parasitics $parasitics, core_clk [get_property [get_clocks core_clk] period] ns"
report_parasitic_annotation

set sram_clocks {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend sram_clocks [get_pins [get_full_name $sram]/A_CLK] [get_pins [get_full_name $sram]/A_BIST_CLK]
}
if {[llength $sram_clocks] != 18} { error "power: found [expr {[llength $sram_clocks] / 2}] SRAMs, not 9" }

# per-instance table, in the columns of the sign-off command's power table so that the two can
# be compared cell by cell
proc write_instance_power {path} {
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

# one report per run
# The SRAMs' access energy hangs on their clock pins under conditions on A_MEN, A_WEN and
# A_REN, which the analysis weights by each pin's duty rather than by its state at the clock
# edge. A second report therefore leaves the SRAM clocks out, and their energy is counted from
# the simulated edges instead.
foreach run $::env(POWER_RUNS) {
    set activity $out_dir/$run.saif
    if {![file exists $activity]} { error "power: no activity for $run ($activity)" }
    read_saif -scope sfm_chip_tb/dut $activity
    report_activity_annotation > $out_dir/${run}_annotation.txt
    report_power -digits 6 > $out_dir/${run}_power.txt
    write_instance_power $out_dir/${run}_instances.tsv
    set_power_activity -pins $sram_clocks -density 0 -duty 0
    report_power -digits 6 > $out_dir/${run}_power_no_sram_clock.txt
    puts "Power: $run done"
}
