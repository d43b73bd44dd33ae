# Setup slack into the enable pin of every clock gate, on the final database and its extraction

source flow/setup.tcl
load_stage $::env(BUILD_DIR)/6_final.odb 1
foreach corner {slow fast} { read_core_spef $::env(BUILD_DIR)/6_final.$corner.spef $corner }

set report [open $::env(BUILD_DIR)/reports/6_final_gate_enables.txt w]
puts $report [format "%-9s %-9s %s" "slow (ns)" "fast (ns)" "clock gate enable pin"]
set count 0
set worst ""
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set pin [get_pins [get_full_name $gate]/GATE]
    set slow [get_property [lindex [find_timing_paths -to $pin -scenes slow -path_delay max] 0] slack]
    set fast [get_property [lindex [find_timing_paths -to $pin -scenes fast -path_delay max] 0] slack]
    if {$slow eq "" || $fast eq ""} { error "gate enables: no setup path to [get_full_name $pin]" }
    lappend rows [list $slow $fast [get_full_name $pin]]
    incr count
}
foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%9.3f %9.3f %s" {*}$row]
}
puts $report "\n$count clock gates, worst enable setup slack [format %.3f [lindex [lsort -real -index 0 $rows] 0 0]] ns at the slow corner"
close $report
puts "Gate enables: $count clock gates reported"
