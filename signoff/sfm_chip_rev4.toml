# Sign-off configuration of metal revision 4, the die that ships, at the 115 MHz grade (core_clk
# 8.695 ns). Revision 4's change list edits revision 3's final layout, so this run covers all three
# changes. The limits are the specification's; the settings that hold at every grade are in the
# included signoff/sfm_chip_rev4.common.toml, which the 120 MHz grade's configuration
# (signoff/sfm_chip_rev4_120.toml) includes as well.
include = ["signoff/sfm_chip.limits.toml", "signoff/sfm_chip.sources.toml", "signoff/sfm_chip_rev4.common.toml"]
design = "build/eco/rev4/src/design.json"
# tool time-outs times four: the netlist-against-RTL check had no verdict after 55 minutes at one
patience = 4

# bench run whose activity the power check reads: -D power_run=idle measures the idle window
[vars]
power_run = "workload"

# The functional constraints take the default core period, 8.695 ns.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM power in the workload's sustained window, from the counted accesses of each instance at the
# typical corner's access energy (an estimate: the kit gives that energy at typical only), as the
# mean over the instances of each macro (make rev4-power)
[power]
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 1.166
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.99
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.518
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 2.141
