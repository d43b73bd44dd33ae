# Physical hand-off views of the signed-off die

set out_dir $::env(HANDOFF_DIR)
read_db $::env(BUILD_DIR)/6_final.odb

# abstract
write_abstract_lef -bloat_occupied_layers $out_dir/sfm_chip.lef

# netlists
# Bond pads, corners and fillers carry no logic and are left out of both, as in every stage's
# netlist. The supply netlist then holds the same cells, with their supply pins connected.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(bondpad|sg13g2_Corner|sg13g2_Filler|sg13g2_fill_)} $master]} { lappend physical $master }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $out_dir/sfm_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/sfm_chip_supply.v

# SDC of the timing models
# The models are written from the functional constraints without the board's input drivers,
# because the driver's delay would otherwise be counted into every arc of the model.
set channel [open constraints/common.sdc]
set common [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*\n} $common "" common
set channel [open constraints/func.sdc]
set func [read $channel]
close $channel
if {[string first "\nsource constraints/common.sdc\n" $func] < 0} {
    error "handoff: constraints/func.sdc no longer sources constraints/common.sdc"
}
set func [string map [list "\nsource constraints/common.sdc\n" "\n$common"] $func]
if {[string match *set_driving_cell* $func]} { error "handoff: a driving cell is left in the model's SDC" }
set channel [open $out_dir/sfm_chip_func_model.sdc w]
puts -nonewline $channel $func
close $channel
