# Release 1.4, metal revision 3: a table load's completion counts only when neither table_busy
# nor table_start is high, built from the last free gates of islands spare_6_1 and spare_read
#
# Nets of revision 2's netlist that the change taps, found by their function:
#   net10047  table_busy through two inverters, whose wire ends at the register file beside
#             spare_6_1
#   u_core.u_ctrl.u_regs.table_start  the command register's output, 45 um east of spare_6_1
#   net7319   table_done through rebuffer7319, which feeds the next-state gates of TABLE_VALID
#             (_58046_) and TABLE_DONE (_58249_) and the settings clock gate's enable (_30634_)
#   _28383_, _29898_  revision bit 0, used and unused

net u_core.u_ctrl.u_regs.eco_load_idle
net u_core.u_ctrl.u_regs.eco_load_restarted
net u_core.u_ctrl.u_regs.eco_table_done_n
net u_core.u_ctrl.u_regs.eco_table_completed

# neither table_busy nor table_start
disconnect spare_6_1_nor1 A
connect spare_6_1_nor1 A net10047
disconnect spare_6_1_nor1 B
connect spare_6_1_nor1 B u_core.u_ctrl.u_regs.table_start
connect spare_6_1_nor1 Y u_core.u_ctrl.u_regs.eco_load_idle

# the gated completion, table_done and the idle term, as a NOR of their inverses
disconnect spare_read_inv0 A
connect spare_read_inv0 A u_core.u_ctrl.u_regs.eco_load_idle
connect spare_read_inv0 Y u_core.u_ctrl.u_regs.eco_load_restarted
disconnect spare_read_inv1 A
connect spare_read_inv1 A net7319
connect spare_read_inv1 Y u_core.u_ctrl.u_regs.eco_table_done_n
disconnect spare_read_nor1 A
connect spare_read_nor1 A u_core.u_ctrl.u_regs.eco_table_done_n
disconnect spare_read_nor1 B
connect spare_read_nor1 B u_core.u_ctrl.u_regs.eco_load_restarted
connect spare_read_nor1 Y u_core.u_ctrl.u_regs.eco_table_completed

# The table_done inputs of the two next-state gates move onto it. The settings clock gate's
# enable stays on net7319.
move _58046_ A1 u_core.u_ctrl.u_regs.eco_table_completed
move _58249_ A_N u_core.u_ctrl.u_regs.eco_table_completed

# revision 3: bit 0 moves back from its tielo to its tiehi
disconnect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_low L_LO
disconnect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_high L_HI
connect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_high L_HI _28383_
connect u_core.u_ctrl.u_regs.g_revision[0].u_revision.u_low L_LO _29898_
