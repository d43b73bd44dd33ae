# Setup slack of the final layout at the slow corner on several sets of parasitics, one per session:
#   RC_PROBE_STEP = extract   the router's nominal extraction of the final database (flow.spef),
#                             as the layout stages of release 1.1 timed both corners with, and a
#                             copy whose capacitance unit is 1.12 pF (flow_max.spef), the factor
#                             that sign-off applies to the same rules for its slow corner
#   RC_PROBE_STEP = time      timing with RC_PROBE_SPEF, one line of RC_PROBE_OUT per endpoint
# The endpoints are the ten worst of the slow corner with sign-off's parasitics, so that every
# session reports the same paths.

source flow/setup.tcl
source flow/report.tcl
set folder $::env(RC_PROBE_DIR)
file mkdir $folder
load_stage $::env(BUILD_DIR)/6_final.odb 1

if {$::env(RC_PROBE_STEP) eq "extract"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $folder/flow.spef
    set input [open $folder/flow.spef]
    set output [open $folder/flow_max.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line {*C_UNIT 1.12 PF}
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} { error "rc_probe: no *C_UNIT 1 PF line in $folder/flow.spef" }
    exit
}

set spef $::env(RC_PROBE_SPEF)
if {![file exists $spef]} { error "rc_probe: no parasitics file $spef" }
read_core_spef $spef
set endpoints_file $folder/endpoints.txt
if {![file exists $endpoints_file]} {
    # first session (sign-off's parasitics): the ten worst endpoints
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        lappend paths [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set channel [open $endpoints_file w]
    foreach entry [lrange [lsort -real -index 0 $paths] 0 9] { puts $channel [lindex $entry 1] }
    close $channel
}
set channel [open $endpoints_file]
set endpoints [split [string trim [read $channel]] "\n"]
close $channel
set output [open $::env(RC_PROBE_OUT) w]
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $output "worst\t[format %.3f [get_property $worst slack]]"
foreach name $endpoints {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_ports [string map {[ \\[ ] \\]} $name]] }
    set path [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0]
    if {![llength $path]} { error "rc_probe: no path to $name" }
    puts $output "$name\t[format %.3f [get_property $path slack]]"
}
close $output
