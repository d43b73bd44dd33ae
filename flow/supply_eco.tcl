# Supply grid corrections on the routed database, in TopVia2 and TopMetal2 alone
#
# The grid generator's core ring and the pad straps of the power grid script leave two faults
# that the kit's rules forbid, both where the die's grid meets the pad ring or runs round it:
#
# 1. A core supply pad carries its VDD pin on TopMetal2 over its TopMetal1 rail, joined to the
#    rail by a TopVia2 array of its own. The VDD strap that lands there on TopMetal2 also got a
#    via array onto the rail, whose cuts meet the pad's (TV2.a, TV2.b). The strap already covers
#    the pin on TopMetal2, so that via array goes.
# 2. The two 10 um TopMetal2 lines of the ring run 3 um apart along the north and south sides,
#    where the kit asks 5 um for lines over 5 um wide that run together for more than 50 um
#    (TM2.bR). The outer line gives up the missing 2 um on its inner side. The via arrays on it
#    lose the rows that no longer fit, and TopMetal2 straps that run into it end at its new edge.
#
# Both are made here, after routing, so that the layers below TopVia2, which placement, routing
# and the metal revisions read, stay as they were (section Power grid of the specification).

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2 [$tech findLayer TopVia2]
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

proc box_via {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return $via
}

proc is_topvia2 {box} {
    if {![$box isVia]} { return 0 }
    set via [box_via $box]
    return [expr {[$via getBottomLayer] eq $::topmetal1 && [$via getTopLayer] eq $::topmetal2}]
}

proc rect {x0 y0 x1 y1} {
    set r [odb::Rect]
    $r init $x0 $y0 $x1 $y1
    return $r
}

# 1. via arrays on the pads' own TopMetal2 supply pins
set pins {}
foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ni $supply_nets} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $topmetal2} continue
                set pin [$shape getBox]
                $transform apply $pin
                lappend pins [list [$iterm getNet] $pin [$inst getName]]
            }
        }
    }
}
if {[llength $pins] == 0} { error "supply eco: no pad has a supply pin on TopMetal2" }

set removed 0
foreach net $supply_nets {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![is_topvia2 $box]} continue
            foreach pin $pins {
                lassign $pin pin_net pin_rect pad
                if {$pin_net ne $net || ![[$box getBox] overlaps $pin_rect]} continue
                # The strap must cover the pin on TopMetal2, or the via was its only joint.
                set covered 0
                foreach other [$wire getWires] {
                    if {![$other isVia] && [$other getTechLayer] eq $topmetal2 && [[$other getBox] overlaps $pin_rect]} { set covered 1 }
                }
                if {!$covered} { error "supply eco: the via at ([um [$box xCenter]], [um [$box yCenter]]) on $pad joins no TopMetal2 strap" }
                puts "Supply eco: [$net getName] via array [[box_via $box] getName] at ([um [$box xCenter]], [um [$box yCenter]]) removed from the TopMetal2 pin of $pad"
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}

# 2. TopMetal2 ring lines too close for their width and run
set space [expr {round(5.0 * $dbu)}]
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set rings {}
foreach net $supply_nets {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2 && [$box getWireShapeType] eq "RING"} {
                lappend rings [list $net $wire $box]
            }
        }
    }
}
proc inside {box area} {
    return [expr {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]}]
}

# pairs first, edits after, since an edit replaces the shapes
set core [$block getCoreArea]
set fixes {}
foreach a $rings {
    foreach b $rings {
        lassign $a net_a wire_a box_a
        lassign $b net_b wire_b box_b
        if {$net_a eq $net_b} continue
        # both horizontal, one wide, side by side over more than the run
        if {[$box_a getDX] <= [$box_a getDY] || [$box_b getDX] <= [$box_b getDY]} continue
        if {[$box_a getDY] <= $wide && [$box_b getDY] <= $wide} continue
        set overlap [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        if {$overlap <= $run} continue
        # box_a is the outer line: farther from the core than box_b, on the same side
        set below [expr {[$box_a yMax] <= [$box_b yMin] && [$box_b yMax] <= [$core yMin]}]
        set above [expr {[$box_a yMin] >= [$box_b yMax] && [$box_b yMin] >= [$core yMax]}]
        if {!$below && !$above} continue
        set gap [expr {$below ? [$box_b yMin] - [$box_a yMax] : [$box_a yMin] - [$box_b yMax]}]
        if {$gap < $space} { lappend fixes [list $net_a $wire_a $box_a $below $gap [$net_b getName]] }
    }
}

set narrowed 0
set replaced 0
set trimmed 0
foreach fix $fixes {
    lassign $fix net wire_ring box_ring below gap other
    set cut [expr {$space - $gap}]
    set old [list [$box_ring xMin] [$box_ring yMin] [$box_ring xMax] [$box_ring yMax]]
    lassign $old x0 y0 x1 y1
    if {$below} { set y1 [expr {$y1 - $cut}] } else { set y0 [expr {$y0 + $cut}] }
    if {$y1 - $y0 <= $wide} { error "supply eco: the outer ring line at [um [$box_ring yCenter]] would be too narrow" }
    set band [rect [lindex $old 0] [expr {$below ? $y1 : [lindex $old 1]}] [lindex $old 2] [expr {$below ? [lindex $old 3] : $y0}]]
    odb::dbSBox_destroy $box_ring
    odb::dbSBox_create $wire_ring $topmetal2 $x0 $y0 $x1 $y1 RING
    puts "Supply eco: [$net getName] ring line on TopMetal2 at [um [expr {($y0 + $y1) / 2}]] narrowed from [um [expr {[lindex $old 3] - [lindex $old 1]}]] to [um [expr {$y1 - $y0}]] um, [um $space] um from $other"
    incr narrowed

    # the net's shapes in the band given up
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![inside $box $band]} continue
            set type [$box getWireShapeType]
            if {[is_topvia2 $box]} {
                # fewer rows of the same array, centred on the narrowed line
                set via [box_via $box]
                if {![$via hasParams]} { error "supply eco: via [$via getName] has no array parameters" }
                set params [$via getViaParams]
                set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
                set enclosure [expr {round(0.5 * $dbu)}]
                set rows [expr {($y1 - $y0 - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
                if {$rows < 1} { error "supply eco: no row of [$via getName] fits the narrowed line" }
                set name "[$via getName]_r$rows"
                set new [$block findVia $name]
                if {$new eq "NULL"} {
                    set new [odb::dbVia_create $block $name]
                    $new setViaGenerateRule [$via getViaGenerateRule]
                    set span [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
                    $params setNumCutRows $rows
                    $params setYTopEnclosure [expr {($y1 - $y0 - $span) / 2}]
                    $new setViaParams $params
                }
                set x [$box xCenter]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $wire $new $x [expr {($y0 + $y1) / 2}] $type
                incr replaced
            } elseif {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
                # a strap that runs into the line from outside ends at its new edge
                if {[$box getDY] <= [$box getDX]} { error "supply eco: a horizontal TopMetal2 shape lies in the band at [um [$box yCenter]]" }
                set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
                if {$below} { set by1 [expr {min($by1, $y1)}] } else { set by0 [expr {max($by0, $y0)}] }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $wire $topmetal2 $bx0 $by0 $bx1 $by1 $type
                incr trimmed
            } elseif {[$box isVia] && [[box_via $box] getTopLayer] eq $topmetal2} {
                error "supply eco: a via onto TopMetal2 other than TopVia2 lies in the band"
            }
        }
    }
}

puts "Supply eco: $removed via arrays removed from pad pins, $narrowed ring lines narrowed, $replaced via arrays cut to fewer rows, $trimmed straps trimmed"
if {$removed == 0 && $narrowed == 0} { puts "Supply eco: nothing to correct" }
foreach net $supply_nets { check_power_grid -net [$net getName] }
