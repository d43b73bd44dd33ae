# fails with: unknown net u_core.u_ctrl.u_regs.eco_table_completed
# The net is used before a net line makes it.

disconnect spare_6_2_nand0 A
connect spare_6_2_nand0 A u_core.u_ctrl.u_regs.eco_table_completed
