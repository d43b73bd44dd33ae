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

# result bus against the forwarded clock
# The writer refers res_data and res_frame to core_clk, whose phase at the pins is not specified,
# and gives res_clk no arc. Their arcs are replaced by arcs from the falling edge of the res_clk
# pin, and res_clk gets one from core_clk, so that a board times the bus on res_clk alone.
set result_ports [lsort -dictionary [lmap port [get_ports {res_data[*] res_frame}] { get_name $port }]]
set result [get_ports $result_ports]
set forwarded [get_ports res_clk]
set period [get_property [get_clocks res_clk_pin] period]
set loads {0 3 7 10 12 15}
set board_load 10

# Data-valid time at the pins before and after the rising res_clk edge. It keeps the derates and
# the reconvergence credit that sign-off times with, and no uncertainty.
set_output_delay 0 -clock res_clk_pin -max $result
set_output_delay 0 -clock res_clk_pin -min $result
set_clock_uncertainty 0 [get_clocks res_clk_pin]
proc window {ports} {
    set found {}
    foreach name $ports {
        foreach edge {rise fall} {
            foreach {side key} {max before min after} {
                set slack [get_property [get_ports $name] slack_${side}_$edge]
                if {![string is double -strict $slack] || abs($slack) > 1e6} { error "views: $name is not timed from res_clk" }
                dict set found $name $edge $key $slack
            }
        }
    }
    return $found
}

# The data and clock pads share no load, so each is swept alone and the two sweeps add.
foreach load $loads {
    set_load $load $result
    set_load $board_load $forwarded
    set data_side($load) [window $result_ports]
}
foreach load $loads {
    set_load $board_load $result
    set_load $load $forwarded
    set clock_side($load) [window $result_ports]
}

# The res_clk edges at the pin are taken without derates, since a board adds none.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach load $loads {
    set_load $load [get_ports [concat res_clk $result_ports]]
    set latency($load,rise) [get_property $forwarded arrival_max_rise]
    set latency($load,fall) [expr {[get_property $forwarded arrival_max_fall] - $period / 2.0}]
    foreach edge {rise fall} {
        set slew(res_clk,$load,$edge) [get_property $forwarded slew_max_$edge]
        foreach name $result_ports { set slew($name,$load,$edge) [get_property [get_ports $name] slew_max_$edge] }
    }
}

# Liberty groups
proc row {values} { return "\"[join [lmap value $values { format %.5f $value }] ,]\"" }
proc table {kind template rows} {
    return [list "        $kind\($template) \{" " values([join [lmap values $rows { row $values }] ",\\\n "]);" "        \}"]
}

# One group from core_clk. Early and late alike leave a board no reconvergence credit at the pin,
# because the window in the data arcs already holds the die's own.
set groups(res_clk) [list "      timing() \{" "        related_pin : \"core_clk\";" "        timing_type : rising_edge;"]
foreach edge {rise fall} {
    lappend groups(res_clk) {*}[table cell_$edge result_load [list [lmap load $loads { set latency($load,$edge) }]]]
    lappend groups(res_clk) {*}[table ${edge}_transition result_load [list [lmap load $loads { set slew(res_clk,$load,$edge) }]]]
}
lappend groups(res_clk) "      \}"

# Each output changes between its early and late delay after res_clk falls at the pin. With the
# high and low time of res_clk, these give back the window at the rising edges: the late delay is
# the low time less the time before, and the early delay the time after less the high time.
foreach name $result_ports {
    set groups($name) {}
    foreach {side key condition} {late before {} early after {"        sdf_cond : \"1'b1\";"}} {
        lappend groups($name) "      timing() \{" "        related_pin : \"res_clk\";" "        timing_type : falling_edge;" {*}$condition
        foreach edge {rise fall} {
            set rows {}
            foreach clock_load $loads {
                set high [expr {$period / 2.0 + $latency($clock_load,fall) - $latency($clock_load,rise)}]
                set row {}
                foreach data_load $loads {
                    set margin [expr {[dict get $data_side($data_load) $name $edge $key]
                                      + [dict get $clock_side($clock_load) $name $edge $key]
                                      - [dict get $data_side($board_load) $name $edge $key]}]
                    lappend row [expr {$side eq "late" ? $period - $high - $margin : $margin - $high}]
                }
                lappend rows $row
            }
            lappend groups($name) {*}[table cell_$edge result_skew $rows]
            lappend groups($name) {*}[table ${edge}_transition result_load [list [lmap load $loads { set slew($name,$load,$edge) }]]]
        }
        lappend groups($name) "      \}"
    }
}

# Rewrite the model with the new templates and groups.
set model $out_dir/sfm_chip_$corner.lib
set channel [open $model]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set templates [list "  lu_table_template(result_load) \{" "    variable_1 : total_output_net_capacitance;" \
    "    index_1([row $loads]);" "  \}" "  lu_table_template(result_skew) \{" \
    "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
    "    index_1([row [lmap load $loads { set slew(res_clk,$load,fall) }]]);" "    index_2([row $loads]);" "  \}"]
set written {}
set pending [array names groups]
set at 0
while {$at < [llength $lines]} {
    set line [lindex $lines $at]
    incr at
    if {[string match "  cell (*" $line]} { lappend written {*}$templates }
    if {![regexp {^    pin\("([^"]+)"\) \{$} $line -> name] || $name ni $pending} {
        lappend written $line
        continue
    }

    # pin group without its old timing groups
    set pending [lsearch -all -inline -not -exact $pending $name]
    lappend written $line
    set depth 1
    set dropping 0
    while {$depth > 0} {
        set line [lindex $lines $at]
        incr at
        if {$depth == 1 && [string match "      timing() \{" $line]} { set dropping 1 }
        set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend written {*}$groups($name) $line
        } elseif {!$dropping} {
            lappend written $line
        }
        if {$dropping && $depth == 1} { set dropping 0 }
    }
}
if {[llength $pending]} { error "views: no pin group in the model for [join [lsort $pending] {, }]" }
set channel [open $model w]
puts $channel [join $written \n]
close $channel
