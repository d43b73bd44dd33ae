# Acceptance timing of a metal revision at a second speed grade
#
# The metal stage times its change at the default core period. This script times the same endpoints
# at CORE_PERIOD_NS, in one session on the layout before (ECO_GRADE_SIDE=base) and then in one on the
# revision's own layout (eco), which adds the grade's section to the acceptance report.

source flow/setup.tcl
set folder $::env(BUILD_DIR)
set reports $folder/reports
set side $::env(ECO_GRADE_SIDE)
set period $::env(CORE_PERIOD_NS)
if {$side ni {base eco}} { error "eco_grade: ECO_GRADE_SIDE is '$side', not base or eco" }
set layout [expr {$side eq "base" ? $::env(ECO_BASE_DIR) : $folder}]
load_stage $layout/6_final.odb 1
foreach corner {slow fast} { read_spef -corner $corner $layout/6_final.$corner.spef.core }
set clock_period [get_property [get_clocks core_clk] period]
if {abs($clock_period - $period) > 1e-6} {
    error "eco_grade: core_clk has $clock_period ns, not the grade's $period ns"
}

proc plain {name} { return [string map {\\ {}} $name] }
proc escaped {name} { return [string map {[ \\[ ] \\]} [plain $name]] }
proc worst {paths} {
    if {![llength $paths]} { return - }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# endpoints and touched nets of the stage's report
set endpoints {}
set nets {}
set channel [open $reports/6_final_acceptance_points.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line kind name
    if {$kind eq "endpoint"} { lappend endpoints $name } elseif {$kind eq "net"} { lappend nets $name }
}
close $channel

# slacks of this side
set rows {}
set sources [get_cells {u_core.u_ctrl.u_spi.request_addr*}]
foreach pin [get_pins -of_objects [get_cells {u_core.u_ctrl.spi_read_data*}] -filter "lib_pin_name == D"] {
    set row [list crossing [get_full_name $pin]]
    foreach corner {slow fast} {
        lappend row [worst [find_timing_paths -from $sources -to $pin -path_delay max -scenes $corner]]
    }
    lappend rows $row
}
foreach name $endpoints {
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq ""} { set pin [get_ports -quiet [escaped $name]] }
    set row [list endpoint $name]
    foreach {corner delay} {slow max fast min} {
        lappend row [if {$pin eq ""} { list - } else { worst [find_timing_paths -to $pin -path_delay $delay -scenes $corner] }]
    }
    lappend rows $row
}
if {$side eq "eco"} {
    foreach name $nets {
        set sta_net [get_nets -quiet [escaped $name]]
        set row [list net $name]
        foreach {corner delay} {slow max fast min} {
            lappend row [if {$sta_net eq ""} { list - } else { worst [find_timing_paths -through $sta_net -path_delay $delay -scenes $corner] }]
        }
        lappend rows $row
    }
}
set channel [open $reports/6_final_acceptance_${side}_$period.tsv w]
foreach row $rows { puts $channel [join $row "\t"] }
close $channel
if {$side eq "base"} { exit }

# the grade's section of the acceptance report
set before [dict create]
set channel [open $reports/6_final_acceptance_base_$period.tsv]
foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] == 4} { dict set before [lindex $fields 0]/[lindex $fields 1] [lrange $fields 2 3] }
}
close $channel
proc was {key index} {
    if {![dict exists $::before $key]} { return - }
    return [lindex [dict get $::before $key] $index]
}

set channel [open $reports/6_final_acceptance.txt a]
puts $channel ""
puts $channel "At core_clk $period ns (flow/eco_grade.tcl)"
puts $channel ""
puts $channel "Setup slack from request_addr to spi_read_data (ns)"
puts $channel [format "%-48s %9s %9s %9s %9s" endpoint slow_base slow_eco fast_base fast_eco]
foreach row $rows {
    lassign $row kind name slow fast
    if {$kind ne "crossing"} continue
    puts $channel [format "%-48s %9s %9s %9s %9s" $name [was $kind/$name 0] $slow [was $kind/$name 1] $fast]
}
puts $channel ""
puts $channel "Endpoints reached through the touched nets, worst slack before and after (ns)"
puts $channel [format "%-56s %9s %9s %9s %9s" endpoint setup_was setup hold_was hold]
foreach row $rows {
    lassign $row kind name setup hold
    if {$kind ne "endpoint"} continue
    puts $channel [format "%-56s %9s %9s %9s %9s" $name [was $kind/$name 0] $setup [was $kind/$name 1] $hold]
}
puts $channel ""
puts $channel "Worst slack through each touched net (ns)"
puts $channel [format "%-44s %9s %9s" net setup_slow hold_fast]
foreach row $rows {
    lassign $row kind name setup hold
    if {$kind eq "net"} { puts $channel [format "%-44s %9s %9s" $name $setup $hold] }
}
close $channel
puts "Acceptance report: $reports/6_final_acceptance.txt, with the section at $period ns"
