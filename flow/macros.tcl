# SRAM placement

# Every macro sits in its wrapper as u_sram, so a wrapper instance name finds it.
proc find_macro {wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_sram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macros: [llength $found] macros found for $wrapper" }
    return [lindex $found 0]
}

# Pins lie on the macro's bottom edge, so R0 turns them down and MX up.
proc put_macro {wrapper x y pins} {
    set inst [find_macro $wrapper]
    set orientation [expr {$pins eq "down" ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set ::macro_pins([$inst getName]) $pins
    return [expr {[$master getHeight] / double($::dbu)}]
}

# A wrapper band of 140 um lies between the pin edges of each facing pair. Its registers and
# BIST collar take about 300 nets out of each edge, and at 100 um the mouth of the u_st0/u_st1
# band overflowed in global routing even with the full track capacity.
set band 140.0

# filter memories, top to bottom, near the west edge
# The stack keeps a channel of 48 um from the west core edge. Wires from the main band into the
# u_st0/u_st1 band go round the west end of u_st1, and with no channel, or one of 24 um, they
# overflowed the gcells at its corners.
set west_channel 48.0
set top $core_top
foreach {wrapper pins gap} {
    u_cov0 down 1   u_cov1 up 0   u_cov2 down 1
    u_noise up 0    u_st0 down 1  u_st1 up 0
} {
    set height [expr {[[[find_macro $wrapper] getMaster] getHeight] / double($dbu)}]
    set top [expr {$top - $height}]
    put_macro $wrapper [expr {$core_left + $west_channel}] $top $pins
    if {$gap} { set top [expr {$top - $band}] }
}
set filter_stack_bottom $top

# tables along the south edge
# u_bes32 stands eight sites (3.84 um) east of u_bes64, on the vertical tracks. Abutted, the two
# layouts broke the well rules across the seam (NW.b1, NBL.c at 3.2 um), and at 3.84 um the
# rows between them are cut away with the 2 um halos.
set table_height [put_macro u_bes64 $core_left $core_bottom up]
set bes64_width [expr {[[[find_macro u_bes64] getMaster] getWidth] / double($dbu)}]
set bes32_x [expr {$core_left + $site_width * (ceil($bes64_width / $site_width) + 8)}]
put_macro u_bes32 $bes32_x $core_bottom up
put_macro u_harm $core_left [expr {$core_bottom + $table_height + $band}] down

# The south pads' signals and core_clk enter the core beside u_bes32.
set bes32_width [expr {[[[find_macro u_bes32] getMaster] getWidth] / double($dbu)}]
set entry_gap [expr {$core_right - $bes32_x - $bes32_width}]
puts [format "Macros: filter stack down to %.2f um, main band %.1f um tall, south-east entry %.1f um wide" \
    $filter_stack_bottom [expr {$filter_stack_bottom - $core_bottom - $table_height - $band \
    - [[[find_macro u_harm] getMaster] getHeight] / double($dbu)}] $entry_gap]
if {$entry_gap < 50.0} { error "macros: the south-east entry is only $entry_gap um wide" }
