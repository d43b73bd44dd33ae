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

# pad straps on the north and south sides
# pdngen joins the ring to the pads' supply rails only on the west and east sides, where its
# TopMetal2 straps pass over the rails. In the north and south rows the rails run along the row,
# the vss rail nearest the core, and a TopMetal1 strap of VDD would short it. Each pad there gets
# a VDD strap on TopMetal2 from the outer ring onto its vdd rail, and a VSS strap on TopMetal1
# from the inner ring, under the outer one, into its vss rail.
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set pad_via [odb::dbVia_create $block pad_strap_via]
set via_params [odb::dbViaParams]
$via_params setBottomLayer $topmetal1
$via_params setCutLayer [$tech findLayer TopVia2]
$via_params setTopLayer $topmetal2
$via_params setXCutSize 900
$via_params setYCutSize 900
$via_params setXCutSpacing 1060
$via_params setYCutSpacing 1060
$via_params setXBottomEnclosure 500
$via_params setYBottomEnclosure 500
$via_params setXTopEnclosure 550
$via_params setYTopEnclosure 550
$via_params setNumCutRows 5
$via_params setNumCutCols 5
$pad_via setViaGenerateRule [$tech findViaGenerateRule viagen67]
$pad_via setViaParams $via_params

proc ring_segment {net side} {
    set core [$::block getCoreArea]
    set row [expr {$side in {north south}}]
    set layer [if {$row} { set ::topmetal2 } else { set ::topmetal1 }]
    set segment ""
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$row ? [$box getDX] < [$core dx] : [$box getDY] < [$core dy]} continue
            if {($side eq "north" && [$box yMin] >= [$core yMax]) || ($side eq "south" && [$box yMax] <= [$core yMin])
                || ($side eq "west" && [$box xMax] <= [$core xMin]) || ($side eq "east" && [$box xMin] >= [$core xMax])} {
                set segment $box
            }
        }
    }
    if {$segment eq ""} { error "power grid: no $net ring on the $side side" }
    return $segment
}

# The straps must keep clear of the core's own TopMetal1 straps, which run out to the ring, and
# of their vias. A strap takes the first slot in front of its pad that keeps 2 um from every
# supply shape on its layer between the ring and the pad.
proc blocks_layer {box layer} {
    if {![$box isVia]} { return [expr {[$box getTechLayer] eq $layer}] }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
}

proc free_slot {layer x_low x_high y_low y_high width} {
    set clearance [expr {round(2.0 * $::dbu)}]
    set taken {}
    foreach net {VDD VSS} {
        foreach wire [[$::block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
                if {[blocks_layer $box $layer]} { lappend taken [list [$box xMin] [$box xMax]] }
            }
        }
    }
    set step [expr {round(0.48 * $::dbu)}]
    for {set x $x_low} {$x + $width <= $x_high} {incr x $step} {
        set clear 1
        foreach span $taken {
            if {$x - $clearance < [lindex $span 1] && [lindex $span 0] < $x + $width + $clearance} { set clear 0; break }
        }
        if {$clear} { return $x }
    }
    error "power grid: no room for a strap between [expr {$x_low / double($::dbu)}] and [expr {$x_high / double($::dbu)}] um"
}

set pad_strap_width [expr {round(12.0 * $dbu)}]
set pad_straps 0
foreach side {north south} {
    set vdd_ring [ring_segment VDD $side]
    set vss_ring [ring_segment VSS $side]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {($side eq "north" && [$box yMin] < [$core yMax]) || ($side eq "south" && [$box yMax] > [$core yMin])} continue

        # The rails lie 2 to 20 um (vss) and 22 to 40 um (vdd) from the pad's core edge.
        set sign [expr {$side eq "north" ? 1 : -1}]
        set edge [expr {$side eq "north" ? [$box yMin] : [$box yMax]}]
        set vss_rail [lsort -integer [list [expr {$edge + $sign * round(2.0 * $dbu)}] [expr {$edge + $sign * round(20.0 * $dbu)}]]]
        set vdd_rail [lsort -integer [list [expr {$edge + $sign * round(22.0 * $dbu)}] [expr {$edge + $sign * round(40.0 * $dbu)}]]]

        set x_low [expr {[$box xMin] + round(4.0 * $dbu)}]
        set x_high [expr {[$box xMax] - round(4.0 * $dbu)}]
        set y0 [expr {$side eq "north" ? [$vdd_ring yMin] : [lindex $vdd_rail 0]}]
        set y1 [expr {$side eq "north" ? [lindex $vdd_rail 1] : [$vdd_ring yMax]}]
        set outside [expr {$side eq "north" ? [list [$vdd_ring yMax] $y1] : [list $y0 [$vdd_ring yMin]]}]
        set x0 [free_slot $topmetal2 $x_low $x_high {*}$outside $pad_strap_width]
        set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $wire $topmetal2 $x0 $y0 [expr {$x0 + $pad_strap_width}] $y1 STRIPE
        odb::dbSBox_create $wire $pad_via [expr {$x0 + $pad_strap_width / 2}] [expr {([lindex $vdd_rail 0] + [lindex $vdd_rail 1]) / 2}] STRIPE

        set y0 [expr {$side eq "north" ? [$vss_ring yMin] : [lindex $vss_rail 0]}]
        set y1 [expr {$side eq "north" ? [lindex $vss_rail 1] : [$vss_ring yMax]}]
        set x0 [free_slot $topmetal1 $x_low $x_high $y0 $y1 $pad_strap_width]
        set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $wire $topmetal1 $x0 $y0 [expr {$x0 + $pad_strap_width}] $y1 STRIPE
        odb::dbSBox_create $wire $pad_via [expr {$x0 + $pad_strap_width / 2}] [expr {([$vss_ring yMin] + [$vss_ring yMax]) / 2}] STRIPE
        incr pad_straps
    }
}
puts "Power grid: $pad_straps pads in the north and south rows joined to the ring"

# own strap of every core supply pad
# pdngen can lay a strap of the other net in front of a supply pad, as it does with a 20 um VSS
# strap in front of u_pad_vdd_w, whose current then runs along the pad rail to a neighbour's
# strap. A core supply pad with no strap of its net between its rail and the ring gets a 12 um
# one here, on the first top metal that has room for it in front of the pad. It keeps 5 um from
# every other supply shape, the kit's spacing for lines over 5 um wide that run side by side
# for more than 50 um (TM2.bR).
set clearance [expr {round(5.0 * $dbu)}]
set step [expr {round(0.48 * $dbu)}]
set supply_pads 0
set added_straps 0
foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $supply_master($net)} continue
        incr supply_pads
        set box [$inst getBBox]
        if {[$box xMax] <= [$core xMin]} {
            set side west
        } elseif {[$box xMin] >= [$core xMax]} {
            set side east
        } elseif {[$box yMax] <= [$core yMin]} {
            set side south
        } else {
            set side north
        }

        # The rail is the pad's TopMetal1 pin of the net nearest the core. Pins of other nets
        # are kept clear of.
        set rail ""
        set pins {}
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set rect [$shape getBox]
                    $transform apply $rect
                    if {[$iterm getNet] ne $supply_net} {
                        lappend pins [list [$shape getTechLayer] $rect]
                    } elseif {[$shape getTechLayer] eq $topmetal1} {
                        set distance [expr {abs([$rect xCenter] - [$core xCenter]) + abs([$rect yCenter] - [$core yCenter])}]
                        if {$rail eq "" || $distance < $rail_distance} {
                            set rail $rect
                            set rail_distance $distance
                        }
                    }
                }
            }
        }
        if {$rail eq ""} { error "power grid: [$inst getName] has no $net pin on TopMetal1" }

        set ring_box [ring_segment $net $side]
        set ring [$ring_box getBox]
        set own 0
        foreach wire [$supply_net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ni [list $topmetal1 $topmetal2]} continue
                if {[[$shape getBox] overlaps $rail] && [[$shape getBox] overlaps $ring]} { set own 1 }
            }
        }
        if {$own} continue

        # The strap crosses the ring and covers the rail, and slides along the pad.
        if {$side in {north south}} {
            set low [expr {min([$rail yMin], [$ring yMin])}]
            set high [expr {max([$rail yMax], [$ring yMax])}]
            set first [expr {[$box xMin] + round(4.0 * $dbu)}]
            set last [expr {[$box xMax] - round(4.0 * $dbu)}]
        } else {
            set low [expr {min([$rail xMin], [$ring xMin])}]
            set high [expr {max([$rail xMax], [$ring xMax])}]
            set first [expr {[$box yMin] + round(4.0 * $dbu)}]
            set last [expr {[$box yMax] - round(4.0 * $dbu)}]
        }
        set placed ""
        foreach layer [list $topmetal2 $topmetal1] {
            set zones {}
            foreach pin $pins {
                if {[lindex $pin 0] eq $layer} { lappend zones [lindex $pin 1] }
            }
            foreach other {VDD VSS} {
                foreach wire [[$block findNet $other] getSWires] {
                    foreach shape [$wire getWires] {
                        if {$shape ne $ring_box && [blocks_layer $shape $layer]} { lappend zones [$shape getBox] }
                    }
                }
            }
            set zones [lmap rect $zones {
                set zone [odb::Rect]
                $rect bloat $clearance $zone
                set zone
            }]
            for {set along $first} {$along + $pad_strap_width <= $last} {incr along $step} {
                set strap [odb::Rect]
                if {$side in {north south}} {
                    $strap init $along $low [expr {$along + $pad_strap_width}] $high
                } else {
                    $strap init $low $along $high [expr {$along + $pad_strap_width}]
                }
                set clear 1
                foreach zone $zones {
                    if {[$zone overlaps $strap]} { set clear 0; break }
                }
                if {$clear} {
                    set placed $layer
                    break
                }
            }
            if {$placed ne ""} break
        }
        if {$placed eq ""} { error "power grid: no room for a $net strap in front of [$inst getName]" }

        set wire [odb::dbSWire_create $supply_net ROUTED]
        odb::dbSBox_create $wire $placed [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] STRIPE
        foreach end [list $rail $ring] end_layer [list $topmetal1 [$ring_box getTechLayer]] {
            if {$end_layer eq $placed} continue
            set crossing [odb::Rect]
            $strap intersection $end $crossing
            odb::dbSBox_create $wire $pad_via [$crossing xCenter] [$crossing yCenter] STRIPE
        }
        puts [format "Power grid: %s strap for %s on %s at %.2f um" $net [$inst getName] [$placed getName] \
            [expr {($along + $pad_strap_width / 2) / double($dbu)}]]
        incr added_straps
    }
}
puts "Power grid: $supply_pads core supply pads, $added_straps given a strap of their own net"
