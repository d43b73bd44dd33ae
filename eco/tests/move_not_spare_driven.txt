# fails with: not by a spare
# A moved pin may only join a net that a spare drives, not a net of the base.

move _58046_ A1 u_core.u_ctrl.u_regs.table_start
