# Power grid of the core and the SRAMs

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring joins the twelve core supply pads. Straps of 4 um at a 60 um pitch on both top metals
# keep the static drop near a fifth of the limit (see the floorplan notes).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 5.0 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM straps
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and VDDARRAY! covers only
# the 19 um strip along the back edge. Each macro gets Metal5 straps of 8 um every 24 um,
# starting with VDD 4 um inside its back edge, so that it reaches VDDARRAY!, then VSS and VDD
# in turn. pdngen places a strap by its centre, measured from the macro's bottom edge whatever
# the orientation, and keeps it one strap width clear of the top edge.
set strap_width 8.0
set strap_step 24.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set height [expr {[[$inst getBBox] getDY] / double($dbu)}]
    set grid "sram_[regsub -all {[^A-Za-z0-9]} $name _]"
    define_pdn_grid -macro -name $grid -instances [list $name] -grid_over_boundary
    set net VDD
    for {set depth $strap_width} {$depth + $strap_width <= $height} {set depth [expr {$depth + $strap_step}]} {
        set centre [expr {$macro_pins($name) eq "down" ? $height - $depth : $depth}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -offset $centre \
            -pitch $height -number_of_straps 1 -nets $net
        set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# seam straps
# Where two macros meet back to back, the metal between their back straps is filled in, so
# that the pair shares one VDD strap across the seam.
proc metal5_boxes {net} {
    set boxes {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} { lappend boxes $box }
        }
    }
    return $boxes
}
set metal5 [$tech findLayer Metal5]
set seams 0
foreach lower [$block getInsts] {
    if {![[$lower getMaster] isBlock] || $macro_pins([$lower getName]) ne "down"} continue
    foreach upper [$block getInsts] {
        if {![[$upper getMaster] isBlock] || $macro_pins([$upper getName]) ne "up"} continue
        if {[[$upper getBBox] yMin] != [[$lower getBBox] yMax] || [[$upper getBBox] xMin] != [[$lower getBBox] xMin]} continue
        set seam [[$lower getBBox] yMax]
        set below {}
        set above {}
        foreach box [metal5_boxes VDD] {
            if {[$box getDY] != round($strap_width * $dbu) || [$box xMin] < [[$lower getBBox] xMin]} continue
            if {[$box yMax] <= $seam && [$box yMax] > $seam - 2 * $strap_width * $dbu} { set below $box }
            if {[$box yMin] >= $seam && [$box yMin] < $seam + 2 * $strap_width * $dbu} { set above $box }
        }
        if {$below eq "" || $above eq ""} { error "power grid: no back straps at the seam above [$lower getName]" }
        set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $wire $metal5 [expr {max([$below xMin], [$above xMin])}] [$below yMax] \
            [expr {min([$below xMax], [$above xMax])}] [$above yMin] STRIPE
        incr seams
    }
}
puts "Power grid: $seams back-to-back seams share a VDD strap"
