# Pad ring

# The west and east lists run north to south, the rows south to north.
set pad_row(west) IO_WEST
set pad_row(east) IO_EAST
set pad_row(south) IO_SOUTH
set pad_row(north) IO_NORTH
set pad_from_low_end(west) 0
set pad_from_low_end(east) 0
set pad_from_low_end(south) 1
set pad_from_low_end(north) 1

set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Supply pads are taken by their cell, those whose name carries the side's letter first, in
# the order of their names.
proc supply_pad {kind side} {
    set letter [string index $side 0]
    set candidates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::supply_master($kind) || [info exists ::placed_pad([$inst getName])]} continue
        set name [$inst getName]
        lappend candidates [list [expr {![regexp "_${letter}\[0-9\]*\$" $name]}] $name $inst]
    }
    if {![llength $candidates]} { error "pad ring: no $kind pad left for the $side side" }
    return [lindex [lsort -integer -index 0 [lsort -dictionary -index 1 $candidates]] 0 2]
}

# pads at an even pitch, centred on each side
set die [$block getDieArea]
foreach side {west east south north} {
    set pads {}
    foreach name $pad_order($side) {
        set inst [expr {[info exists supply_master($name)] ? [supply_pad $name $side] : [signal_pad $name]}]
        set placed_pad([$inst getName]) $side
        lappend pads $inst
    }
    if {!$pad_from_low_end($side)} { set pads [lreverse $pads] }
    set side_length [expr {($side eq "west" || $side eq "east" ? [$die dy] : [$die dx]) / double($dbu)}]
    set span [expr {$side_length - 2.0 * ($pad_offset + $pad_depth)}]
    set count [llength $pads]
    set pitch [expr {floor($span / $count)}]
    if {$pitch < $pad_pitch} { error "pad ring: $count pads on the $side side at a pitch of $pitch um" }
    set position [expr {$pad_offset + $pad_depth + floor(($span - $count * $pitch) / 2.0 + ($pitch - 80.0) / 2.0)}]
    foreach inst $pads {
        place_pad -row $pad_row($side) -location $position [$inst getName]
        set position [expr {$position + $pitch}]
    }
    puts "Pad ring: $count pads on the $side side at a pitch of $pitch um"
}

# Every pad cell must have found its place.
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] && $type ne "PAD_SPACER" && ![info exists placed_pad([$inst getName])]} {
        error "pad ring: [$inst getName] is in no side's pad order"
    }
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {west east south north} {
    place_io_fill -row $pad_row($side) {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [array names placed_pad]
remove_io_rows
