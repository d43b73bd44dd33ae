# Scan flops in place of every flip-flop

# The swap runs before the power grid is built, since the kit's scan replacement crashes after it.
# A scan flop has two more pins than its plain twin, so each one is made anew under the old
# name and takes over the old connections.
set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2]

set scan_enable [[[signal_pad scan_en] findITerm p2c] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $plain]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flip-flops swapped for scan flops"
