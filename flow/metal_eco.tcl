# Metal-only ECO: the change list's edits of spare cells, routed again on the final layout of the
# revision before

source flow/setup.tcl
source flow/report.tcl
set base $::env(ECO_BASE_DIR)
set folder $::env(BUILD_DIR)
set reports $folder/reports
file mkdir $reports
load_stage $base/6_final.odb 1
set block [ord::get_db_block]

# Names may be given as in the netlist or as in the database, which escapes brackets.
proc plain {name} { return [string map {\\ {}} $name] }
proc escaped {name} { return [string map {[ \\[ ] \\]} [plain $name]] }

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    return $net
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

# spare map: instance cell x_um y_um island, "hook" for the hook ties
set spares [dict create]
set channel [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    dict set spares [plain [lindex $words 0]] [lindex $words 4]
}
close $channel
puts "Spare map: [dict size $spares] instances in $::env(ECO_SPARE_MAP)"

# spares that earlier revisions used: instance cell island revision
# The revision tie pairs are edited by every revision, so only they may be used again.
set revision $::env(ECO_REVISION)
set used_before {}
if {[info exists ::env(ECO_USED_SPARES)] && $::env(ECO_USED_SPARES) ne ""} {
    set channel [open $::env(ECO_USED_SPARES)]
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match #* [lindex $words 0]]} continue
        if {[llength $words] != 4} { error "metal_eco: $::env(ECO_USED_SPARES): '$line' is not instance cell island revision" }
        lappend used_before $words
    }
    close $channel
    puts "Used spares: [llength $used_before] entries of earlier revisions in $::env(ECO_USED_SPARES)"
}
set used_earlier [dict create]
foreach entry $used_before {
    lassign $entry name - - earlier
    if {$earlier >= $revision} { error "metal_eco: $name is listed as used by revision $earlier, not before $revision" }
    dict set used_earlier [plain $name] $earlier
}
proc revision_tie {name} { return [regexp {\.g_revision\[[0-9]+\]\.u_revision\.u_(high|low)$} $name] }

# change list
# Every line is checked against the database as the edits above it leave it, and any fault
# stops the stage before the first edit. Spare pins are edited with disconnect and connect. A
# base cell may only have an input pin moved onto a net that spares drive, and only by a move
# line, which names it.

# net of a pin as the edits so far leave it
proc pin_net {inst pin} {
    set key [plain [$inst getName]]/$pin
    if {[dict exists $::pins $key]} { return [dict get $::pins $key] }
    return [net_name [$inst findITerm $pin]]
}

proc check_edit {words} {
    set command [lindex $words 0]
    switch -- $command {
        net {
            if {[llength $words] != 2} { return "net takes one name" }
            set name [plain [lindex $words 1]]
            if {[regexp {[][\\]} $name]} { return "new net $name: a new name takes no brackets" }
            if {[find_net $name] ne "NULL" || [dict exists $::created $name]} { return "net $name exists already" }
            dict set ::created $name 1
        }
        connect -
        disconnect {
            set count [expr {$command eq "connect" ? 4 : 3}]
            if {[llength $words] != $count} { return "$command takes [expr {$count - 1}] names" }
            lassign $words - inst_name pin net_name
            set inst [find_inst $inst_name]
            if {$inst eq "NULL"} { return "unknown instance $inst_name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                return "unknown pin $pin of $inst_name ([[$inst getMaster] getName])"
            }
            if {![dict exists $::spares [plain [$inst getName]]]} {
                return "$inst_name ([[$inst getMaster] getName]) is not in the spare map, so it may not be edited"
            }
            set spare [plain [$inst getName]]
            if {[dict exists $::used_earlier $spare] && ![revision_tie $spare]} {
                return "$inst_name was used by revision [dict get $::used_earlier $spare], so it may not be edited again"
            }
            dict set ::used_now $spare 1
            set key [plain [$inst getName]]/$pin
            set now [pin_net $inst $pin]
            if {$command eq "disconnect"} {
                if {$now eq ""} { return "$inst_name/$pin is on no net" }
                dict set ::pins $key ""
                dict set ::listed_nets $now 1
            } else {
                dict set ::listed_nets [plain $net_name] 1
                set net [find_net $net_name]
                if {$net eq "NULL" && ![dict exists $::created [plain $net_name]]} { return "unknown net $net_name" }
                if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { return "$net_name is a supply net" }
                if {$now ne ""} { return "$inst_name/$pin is on $now: disconnect it first" }
                dict set ::pins $key [plain $net_name]
            }
        }
        move {
            if {[llength $words] != 4} { return "move takes 3 names" }
            lassign $words - inst_name pin net_name
            set inst [find_inst $inst_name]
            if {$inst eq "NULL"} { return "unknown instance $inst_name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                return "unknown pin $pin of $inst_name ([[$inst getMaster] getName])"
            }
            if {[dict exists $::spares [plain [$inst getName]]]} {
                return "$inst_name is a spare: edit it with disconnect and connect"
            }
            if {![$iterm isInputSignal]} {
                return "$inst_name/$pin is not an input pin, and only input pins of base cells may move"
            }
            set net [find_net $net_name]
            if {$net eq "NULL" && ![dict exists $::created [plain $net_name]]} { return "unknown net $net_name" }
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { return "$net_name is a supply net" }
            set key [plain [$inst getName]]/$pin
            set now [pin_net $inst $pin]
            if {$now eq ""} { return "$inst_name/$pin is on no net" }
            if {$now eq [plain $net_name]} { return "$inst_name/$pin is on $net_name already" }
            dict set ::pins $key [plain $net_name]
            dict set ::listed_nets $now 1
            dict set ::listed_nets [plain $net_name] 1
            lappend ::moves [list $inst_name $pin $now [plain $net_name]]
        }
        default { return "unknown edit '$command'" }
    }
    return ""
}

# The net that a moved pin joins must be driven by a spare once every edit is made.
proc spare_driver {net_name} {
    set drivers {}
    dict for {key net} $::pins {
        if {$net ne $net_name} continue
        set slash [string last / $key]
        set inst [find_inst [string range $key 0 [expr {$slash - 1}]]]
        if {[[$inst findITerm [string range $key [expr {$slash + 1}] end]] isOutputSignal]} {
            lappend drivers [plain [$inst getName]]
        }
    }
    set net [find_net $net_name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set key [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] && ![dict exists $::pins $key]} {
                lappend drivers [plain [[$iterm getInst] getName]]
            }
        }
        if {[llength [$net getBTerms]]} { lappend drivers "a port" }
    }
    if {[llength $drivers] != 1} { return "net $net_name has [llength $drivers] drivers after the edits" }
    if {![dict exists $::spares [lindex $drivers 0]]} {
        return "net $net_name is driven by [lindex $drivers 0], not by a spare"
    }
    return ""
}

set created [dict create]
set pins [dict create]
set used_now [dict create]
set listed_nets [dict create]
set moves {}
set edits {}
set faults 0
set channel [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set fault [check_edit $words]
    if {$fault ne ""} {
        puts "Change list fault: $::env(ECO_CHANGES) line $number: $fault"
        incr faults
    }
    lappend edits $words
}
close $channel
foreach move $moves {
    lassign $move inst_name pin - net_name
    set fault [spare_driver $net_name]
    if {$fault ne ""} {
        puts "Change list fault: $::env(ECO_CHANGES) move of $inst_name/$pin: $fault"
        incr faults
    }
}
if {$faults} { error "metal_eco: $faults faults in $::env(ECO_CHANGES), no edit made" }
if {![llength $edits]} { error "metal_eco: $::env(ECO_CHANGES) holds no edit" }
puts "Change list: [llength $edits] edits in $::env(ECO_CHANGES), [llength $moves] base pins moved"

# used spares of this revision and the earlier ones, for the next revision and the picture
set channel [open $folder/used_spares.txt w]
puts $channel "# Spare cells used by metal revisions up to $revision, written by flow/metal_eco.tcl"
puts $channel "# instance cell island revision"
foreach entry $used_before { puts $channel [join $entry " "] }
foreach name [lsort [dict keys $used_now]] {
    puts $channel [join [list $name [[[find_inst $name] getMaster] getName] [dict get $spares $name] $revision] " "]
}
close $channel
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
    puts "Change list accepted, no edit made"
    exit 0
}

# timing of the base, on its final stage's corner copies
foreach corner {slow fast} { read_spef -corner $corner $base/6_final.$corner.spef.core }
proc read_path_slacks {} {
    set slacks [dict create]
    set sources [get_cells {u_core.u_ctrl.u_spi.request_addr*}]
    foreach pin [get_pins -of_objects [get_cells {u_core.u_ctrl.spi_read_data*}] -filter "lib_pin_name == D"] {
        foreach corner {slow fast} {
            set paths [find_timing_paths -from $sources -to $pin -path_delay max -scenes $corner]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
            dict set slacks [get_full_name $pin] $corner $slack
        }
    }
    return $slacks
}
set base_slacks [read_path_slacks]
set cell_count [llength [$block getInsts]]

# Fanout, load and slews of a net: slews are the worst over the net's pins, late at the slow
# corner and early at the fast one.
proc net_figures {name} {
    set net [find_net $name]
    set driver "-"
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    set late 0.0
    set early 0.0
    set sta_net [get_nets [escaped $name]]
    foreach pin [get_pins -of_objects $sta_net] {
        foreach edge {rise fall} {
            set late [expr {max($late, [get_property $pin slew_max_$edge])}]
            set early [expr {max($early, [get_property $pin slew_min_$edge])}]
        }
    }
    return [list $driver $fanout [get_property $sta_net capacitance] $late $early]
}

# Endpoints that the change touches: those reached through a net that the list names, before the
# edits, and through a touched net after them. Slack is setup at the slow corner and hold at the
# fast one, over every path to the endpoint.
proc endpoints_through {names} {
    set endpoints [dict create]
    foreach name $names {
        if {[find_net $name] eq "NULL"} continue
        set sta_net [get_nets [escaped $name]]
        foreach {corner delay} {slow max fast min} {
            foreach path [find_timing_paths -through $sta_net -path_delay $delay -scenes $corner \
                    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                dict set endpoints [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
    return [dict keys $endpoints]
}

proc endpoint_slacks {endpoints} {
    set slacks [dict create]
    foreach name $endpoints {
        set pin [get_pins -quiet [escaped $name]]
        if {$pin eq ""} { set pin [get_ports [escaped $name]] }
        foreach {corner delay} {slow max fast min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
            dict set slacks $name $corner [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
        }
    }
    return $slacks
}

set base_nets [dict create]
foreach name [dict keys $listed_nets] {
    if {[find_net $name] ne "NULL"} { dict set base_nets $name [net_figures $name] }
}
set base_endpoints [endpoints_through [dict keys $listed_nets]]
set endpoint_base [endpoint_slacks $base_endpoints]

# router markers of the base, such as the supply pads' own shorts on TopMetal2
proc read_markers {file} {
    set markers {}
    if {![file exists $file]} { return $markers }
    set channel [open $file]
    set type ""
    set nets {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^violation type: (.*)} $line -> type]} { set nets {} }
        if {[regexp {^\s*srcs: (.*)} $line -> sources]} {
            set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
        }
    }
    close $channel
    return $markers
}

# signal nets with a wire shape within REACH um of a marker's box
proc nets_near {marker reach} {
    lassign $marker - - x0 y0 x1 y1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
        expr {round($value * $dbu)}
    }]
    lassign $box left bottom right top
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bounds [$wire getBBox]
        if {[$bounds xMax] < $left || [$bounds xMin] > $right || [$bounds yMax] < $bottom || [$bounds yMin] > $top} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

drt::check_drc -output_file $reports/6_base_drc.rpt
set base_markers [lmap marker [read_markers $reports/6_base_drc.rpt] { lrange $marker 0 5 }]

# edits
# The base keeps its spare cells and their nets dont_touch through repair. The mark is lifted
# for each edit and put back once the nets are routed.
proc lift_dont_touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::untouched $object
    }
}

global_route -start_incremental
set touched {}
set untouched {}
foreach words $edits {
    lassign $words command inst_name pin net_name
    switch -- $command {
        net { odb::dbNet_create $block [plain $inst_name] }
        disconnect {
            set inst [find_inst $inst_name]
            set iterm [$inst findITerm $pin]
            lift_dont_touch $inst
            lift_dont_touch [$iterm getNet]
            lappend touched [$iterm getNet]
            $iterm disconnect
        }
        connect {
            set inst [find_inst $inst_name]
            set net [find_net $net_name]
            lift_dont_touch $inst
            lift_dont_touch $net
            [$inst findITerm $pin] connect $net
            lappend touched $net
        }
        move {
            set iterm [[find_inst $inst_name] findITerm $pin]
            set net [find_net $net_name]
            lappend touched [$iterm getNet]
            lift_dont_touch [$iterm getNet]
            $iterm disconnect
            lift_dont_touch $net
            $iterm connect $net
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]

# Each touched net must end with one driver, and a net that the list left with no pin goes.
set faults 0
set kept {}
foreach net $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        puts "Net removed: [$net getName] has no pin left"
        odb::dbNet_destroy $net
        continue
    }
    if {$drivers != 1} {
        puts "Change list fault: net [$net getName] has $drivers drivers and $loads loads"
        incr faults
    }
    lappend kept $net
}
set touched $kept
if {$faults} { error "metal_eco: $faults touched nets are not driven once" }

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# routing
# Every other routed net is held (wire type FIXED) while the router works, so that neighbours keep
# their wires. Where the router leaves a marker that the base does not have, the nets with wire
# near it are let go for the next round, in a wider window each time, and at last all of them.
# Antennas are repaired with jumpers alone, that is by a change of layer, since no diode may be
# added.
set held [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} continue
    dict set held $net [$net getWireType]
    $net setWireType FIXED
}
puts "Routing: [dict size $held] nets held, [llength $base_markers] markers in the base"
repair_antennas -jumper_only

set released {}
set rounds 0
foreach reach {2 10 all -} {
    incr rounds
    detailed_route -output_drc $reports/6_final_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    drt::check_drc -output_file $reports/6_final_drc.rpt
    set new_markers {}
    foreach marker [read_markers $reports/6_final_drc.rpt] {
        if {[lrange $marker 0 5] ni $base_markers} { lappend new_markers $marker }
    }
    set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
    puts "Routing round $rounds: [llength $new_markers] new markers, $antennas antenna violations"
    if {(![llength $new_markers] && !$antennas) || $reach eq "-"} break
    if {$reach eq "all"} {
        set free [dict keys $held]
    } else {
        set free {}
        foreach marker $new_markers { lappend free {*}[nets_near $marker $reach] }
    }
    foreach net [lsort -unique $free] {
        if {![dict exists $held $net]} continue
        $net setWireType [dict get $held $net]
        dict unset held $net
        lappend released $net
    }
    puts "Routing round $rounds: [llength $released] held nets let go so far"
    if {$antennas} { repair_antennas -jumper_only }
}
dict for {net type} $held { $net setWireType $type }
foreach object [lsort -unique $untouched] {
    if {![catch {$object getName}]} { $object setDoNotTouch 1 }
}
if {[llength [$block getInsts]] != $cell_count} {
    error "metal_eco: the design has [llength [$block getInsts]] cells after routing, not $cell_count"
}
save_stage 6_final

# timing on extracted wires
extract_corners $folder/6_final
report_stage 6_final
set eco_slacks [read_path_slacks]
set touched_names [lmap net $touched { plain [$net getName] }]
set endpoints [lsort -unique [concat $base_endpoints [endpoints_through $touched_names]]]
set endpoint_eco [endpoint_slacks $endpoints]

# endpoints and nets of the report, for the other grade's timing (flow/eco_grade.tcl)
set channel [open $reports/6_final_acceptance_points.txt w]
foreach name $endpoints { puts $channel [list endpoint $name] }
foreach net $touched { puts $channel [list net [plain [$net getName]]] }
close $channel

# acceptance report
set channel [open $reports/6_final_acceptance.txt w]
puts $channel "Metal-only ECO of $base/6_final.odb with $::env(ECO_CHANGES), written by flow/metal_eco.tcl"
puts $channel "[llength $edits] edits, [llength $touched] nets touched, [llength $released] held nets let go in $rounds routing rounds"
puts $channel "[llength $new_markers] new router markers, $antennas antenna violations"
puts $channel ""
puts $channel "At core_clk [get_property [get_clocks core_clk] period] ns"
puts $channel ""
puts $channel "Setup slack from request_addr to spi_read_data (ns)"
puts $channel [format "%-48s %9s %9s %9s %9s" endpoint slow_base slow_eco fast_base fast_eco]
dict for {pin slacks} $eco_slacks {
    set row [list $pin]
    foreach corner {slow fast} {
        foreach value [list [dict get $base_slacks $pin $corner] [dict get $slacks $corner]] {
            lappend row [expr {$value eq "-" ? "-" : [format %.3f $value]}]
        }
    }
    puts $channel [format "%-48s %9s %9s %9s %9s" {*}$row]
}

puts $channel ""
puts $channel "Base input pins moved onto spare-driven nets"
puts $channel [format "%-48s %-28s %-28s" pin from to]
foreach move $moves {
    lassign $move inst_name pin from to
    puts $channel [format "%-48s %-28s %-28s" [plain $inst_name]/$pin $from $to]
}

puts $channel ""
puts $channel "Touched nets, before and after (fanout, load in pF, slew in ns)"
puts $channel [format "%-44s %-36s %6s %6s %7s %7s %9s %9s %9s %9s" net driver \
    fan_was fanout cap_was cap slow_was slew_slow fast_was slew_fast]
foreach net $touched {
    set name [plain [$net getName]]
    lassign [net_figures $name] driver fanout cap late early
    set was [expr {[dict exists $base_nets $name] ? [dict get $base_nets $name] : {- - - - -}}]
    lassign $was - fanout_was cap_was late_was early_was
    set row [list $name $driver $fanout_was $fanout]
    foreach {before after} [list $cap_was $cap $late_was $late $early_was $early] {
        lappend row [expr {$before eq "-" ? "-" : [format %.3f $before]}] [format %.3f $after]
    }
    puts $channel [format "%-44s %-36s %6s %6s %7s %7s %9s %9s %9s %9s" {*}$row]
}

puts $channel ""
puts $channel "Endpoints reached through the touched nets, worst slack before and after (ns)"
puts $channel [format "%-56s %9s %9s %9s %9s" endpoint setup_was setup hold_was hold]
foreach name $endpoints {
    set row [list $name]
    foreach corner {slow fast} {
        set before [expr {[dict exists $endpoint_base $name] ? [dict get $endpoint_base $name $corner] : "-"}]
        set after [dict get $endpoint_eco $name $corner]
        foreach value [list $before $after] {
            lappend row [expr {$value eq "-" ? "-" : [format %.3f $value]}]
        }
    }
    puts $channel [format "%-56s %9s %9s %9s %9s" {*}$row]
}

# The spare flops' clock pins against the registers on the leaf net that they branch from: the
# net of the island's clock buffer input, or the flop's own clock net where it joins a leaf
# directly. Latency is late at the slow corner and early at the fast one.
set leaves [dict create]
foreach words $edits {
    lassign $words command inst_name pin net_name
    if {$command ne "connect" || $pin ne "CLK"} continue
    set net [find_net $net_name]
    set leaf $net
    foreach driver [$net getITerms] {
        set buffer [$driver getInst]
        if {[$driver isOutputSignal] && [dict exists $spares [plain [$buffer getName]]] && [$buffer findITerm A] ne "NULL"} {
            set leaf [[$buffer findITerm A] getNet]
        }
    }
    dict lappend leaves $leaf [plain [[find_inst $inst_name] getName]]/CLK
}
puts $channel ""
puts $channel "Clock pins of the used spare flops and of the registers on the leaf that they branch from"
puts $channel [format "%-56s %12s %10s %12s %10s" pin latency_slow slew_slow latency_fast slew_fast]
dict for {leaf clock_pins} $leaves {
    puts $channel "leaf [plain [$leaf getName]]"
    foreach iterm [$leaf getITerms] {
        set name [plain [[$iterm getInst] getName]]
        if {[[$iterm getMTerm] getName] in {CLK GATE} && ![dict exists $spares $name]} {
            lappend clock_pins $name/[[$iterm getMTerm] getName]
        }
    }
    foreach name $clock_pins {
        set pin [get_pins [escaped $name]]
        puts $channel [format "%-56s %12.3f %10.3f %12.3f %10.3f" $name \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
            [get_property $pin arrival_min_rise] [get_property $pin slew_min_rise]]
    }
}

# new paths: into the touched nets' loads, setup late at slow and hold early at fast
puts $channel ""
puts $channel "Worst slack through each touched net (ns)"
puts $channel [format "%-44s %9s %9s" net setup_slow hold_fast]
foreach net $touched {
    set sta_net [get_nets [escaped [$net getName]]]
    set row [list [plain [$net getName]]]
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -through $sta_net -path_delay $delay -scenes $corner]
        lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $channel [format "%-44s %9s %9s" {*}$row]
}
close $channel
puts "Acceptance report: $reports/6_final_acceptance.txt"

if {$antennas || [llength $new_markers]} {
    error "metal_eco: [llength $new_markers] new router markers and $antennas antenna violations left after $rounds rounds"
}
