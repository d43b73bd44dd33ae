# Sign-off configuration of metal revision 4 at the 120 MHz grade (core_clk 8.333 ns), on the same
# layout as signoff/sfm_chip_rev4.toml and with the same included settings, frozen layers and
# goals. The limits are the specification's for this grade.
include = ["signoff/sfm_chip_120.limits.toml", "signoff/sfm_chip.sources.toml", "signoff/sfm_chip_rev4.common.toml"]
# Revision 4's design description with the grade's clocks, core_clk 8.333 ns and smp_clk 66.664 ns,
# written by scripts/design_grade.py (make grade-120-design). Every bench run, the gate-level runs,
# the goals and the power workload run at its first clock's period.
design = "build/eco/rev4/grade_120/design.json"
# tool time-outs times four: the netlist-against-RTL check had no verdict after 55 minutes at one
patience = 4

# bench run whose activity the power check reads: -D power_run=idle measures the idle window
[vars]
power_run = "workload"

# The functional constraints at the grade's core period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM power in the workload's sustained window at 8.333 ns, from the counted accesses of each
# instance at the typical corner's access energy (an estimate: the kit gives that energy at typical
# only), as the mean over the instances of each macro (make rev4-power-120)
[power]
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 1.217
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.033
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.54
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 2.234
