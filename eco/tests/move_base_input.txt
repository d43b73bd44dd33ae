# accepted
# An input pin of a base cell moves onto a net that a spare of an unused island drives.

net u_core.u_ctrl.u_regs.eco_test_done
disconnect spare_6_2_inv0 A
connect spare_6_2_inv0 A u_core.u_ctrl.u_regs.table_start
connect spare_6_2_inv0 Y u_core.u_ctrl.u_regs.eco_test_done
move _58249_ A_N u_core.u_ctrl.u_regs.eco_test_done
