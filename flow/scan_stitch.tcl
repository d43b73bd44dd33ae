# Scan chains, stitched by location after the first global placement

# Chain k takes scan data in on smp_data[k] and ends on the result register that drives
# res_data[k]. Chains 0 to 13 hold the core_clk registers in horizontal bands, lowest band
# first, chain 14 the smp_clk registers and chain 15 the spi_sclk registers. Each chain holds
# its rising-edge registers first and its falling-edge registers after them, and the smp_clk
# and spi_sclk chains enter their result register through a lock-up latch.
set core_chains 14
set column_width 40.0

proc db_inst {sta_inst} { return [sta::sta_to_db_inst $sta_inst] }

proc is_scan_flop {inst} { return [string match sg13g2_sdf* [[$inst getMaster] getName]] }

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers go west to east in columns, up one column and down the next.
proc serpentine {insts} {
    set column [expr {round($::column_width * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set index [expr {$x / $column}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "scan_[$inst getName]"]
    }
    return [$iterm getNet]
}

# The register behind a pad's core pin, past any buffers.
proc driving_register {pad_inst pin} {
    set net [[$pad_inst findITerm $pin] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan: nothing drives [$pad_inst getName]/$pin" }
        if {[is_scan_flop $driver]} { return $driver }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend input $iterm }
        }
        if {[llength $input] != 1} { error "scan: [$driver getName] stands between a register and [$pad_inst getName]" }
        set net [[lindex $input 0] getNet]
    }
}

# registers by clock and edge
set domain_of [dict create]
foreach {clock edge domain} {
    core_clk rise core  core_clk fall core  res_clk rise core  res_clk fall core
    smp_clk rise smp    smp_clk fall smp    spi_sclk rise spi  spi_sclk fall spi
} {
    foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
        set inst [db_inst $register]
        if {![is_scan_flop $inst]} continue
        if {[dict exists $domain_of $inst] && [lindex [dict get $domain_of $inst] 0] ne $domain} {
            error "scan: [$inst getName] is clocked from two domains"
        }
        # The result registers take the falling edge of res_clk but shift on core_clk's rising
        # edge, since res_clk is inverted core_clk in test mode.
        set falling [expr {$edge eq "fall" && $clock ne "res_clk"}]
        dict set domain_of $inst [list $domain $falling]
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {![dict exists $domain_of $inst]} { error "scan: [$inst getName] has no clock of the functional mode" }
    lappend flops $inst
}

# chain ends
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_end($chain) [driving_register [signal_pad "res_data\[$chain\]"] c2p]
    if {[lindex [dict get $domain_of $chain_end($chain)] 0] ne "core"} {
        error "scan: the register behind res_data\[$chain\] is not clocked from core_clk"
    }
}
set ends [lmap chain [lsort -integer [array names chain_end]] { set chain_end($chain) }]

# members of each chain
set core_rising {}
set core_falling {}
set smp_members {}
set spi_members {}
foreach inst $flops {
    if {$inst in $ends} continue
    lassign [dict get $domain_of $inst] domain falling
    switch $domain {
        core { if {$falling} { lappend core_falling $inst } else { lappend core_rising $inst } }
        smp { lappend smp_members $inst }
        spi { lappend spi_members $inst }
    }
}

proc rising_then_falling {insts} {
    set rising {}
    set falling {}
    foreach inst $insts {
        if {[lindex [dict get $::domain_of $inst] 1]} { lappend falling $inst } else { lappend rising $inst }
    }
    return [concat [serpentine $rising] [serpentine $falling]]
}

# Registers that feed a generated clock's source cell, such as the res_clk divider, lead their
# chain. Next to a result register their scan path would race the very edge that they make.
set clock_makers {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} continue
        set source_cell [sta::sta_to_db_inst [get_cells -of_objects $source]]
        foreach iterm [$source_cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [is_scan_flop [$driver getInst]]} {
                    lappend clock_makers [$driver getInst]
                }
            }
        }
    }
}
set leaders {}
set plain {}
foreach inst $core_rising {
    if {$inst in $clock_makers} { lappend leaders $inst } else { lappend plain $inst }
}
set core_rising $plain

# core_clk bands of equal count, by height
set by_height [lmap item [lsort -integer -index 0 [lmap inst $core_rising { list [lindex [location $inst] 1] $inst }]] { lindex $item 1 }]
set band_size [expr {int(ceil(double([llength $by_height]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set members($chain) [serpentine $band]
    set band_top($chain) [lindex [location [lindex $band end]] 1]
}
foreach inst $core_falling {
    set y [lindex [location $inst] 1]
    set chain 0
    while {$chain < $core_chains - 1 && $y > $band_top($chain)} { incr chain }
    lappend falling_members($chain) $inst
}
foreach inst $leaders {
    set y [lindex [location $inst] 1]
    set chain 0
    while {$chain < $core_chains - 1 && $y > $band_top($chain)} { incr chain }
    set members($chain) [concat [list $inst] $members($chain)]
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {[info exists falling_members($chain)]} {
        set members($chain) [concat $members($chain) [serpentine $falling_members($chain)]]
    }
}
set members(14) [rising_then_falling $smp_members]
set members(15) [rising_then_falling $spi_members]

# lock-up latches
# The latch is open while the last register's clock is low, so it holds that register's data
# through the half cycle in which the result register, on core_clk, may still be taking it.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
foreach chain {14 15} {
    set last [lindex $members($chain) end]
    set end_location [location $chain_end($chain)]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}$end_location
        $inst setPlacementStatus PLACED
    }
    [$latch findITerm D] connect [output_net $last]
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set high [odb::dbNet_create $block "scan_lockup_high_$chain"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$latch findITerm Q] connect $latch_net
    set lockup($chain) $latch_net
}

# stitching
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "chain clock length scan_in scan_out first last"
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_cells [concat $members($chain) [list $chain_end($chain)]]
    set previous [[[signal_pad "smp_data\[$chain\]"] findITerm p2c] getNet]
    foreach inst $chain_cells {
        if {$inst eq $chain_end($chain) && [info exists lockup($chain)]} { set previous $lockup($chain) }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        incr stitched
    }
    set clock [expr {$chain < $core_chains ? "core_clk" : ($chain == 14 ? "smp_clk" : "spi_sclk")}]
    puts $report "$chain $clock [llength $chain_cells] smp_data\[$chain\] res_data\[$chain\] [[lindex $chain_cells 0] getName] [[lindex $chain_cells end] getName]"
}
close $report
if {$stitched != [llength $flops]} { error "scan: $stitched of [llength $flops] scan flops are in a chain" }
puts "Scan: $stitched scan flops in 16 chains"
