# fails with: was used by revision 2, so it may not be edited again
# Revision 2 made the ENABLE_IGNORED set term from spare_6_1_nor0.

net u_core.u_ctrl.u_regs.eco_test_idle
disconnect spare_6_1_nor0 A
connect spare_6_1_nor0 A u_core.u_ctrl.u_regs.table_start
