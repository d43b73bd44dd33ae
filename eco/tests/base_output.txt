# fails with: only input pins of base cells may move
# The output of TABLE_VALID's next-state inverter is a base output pin.

net u_core.u_ctrl.u_regs.eco_test_valid
move _58047_ Y u_core.u_ctrl.u_regs.eco_test_valid
