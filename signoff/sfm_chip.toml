# Sign-off configuration of the die; the limits are the specification's
include = "signoff/sfm_chip.limits.toml"
design = "design.json"

[files]
synth = "build/sfm_chip/1_synth.v"
def = "build/sfm_chip/6_final.def"
gds = "build/sfm_chip/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# pad ring views, with the 3.3 V I/O supply at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_frame/pad", "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The 10 pF board load is above the 16 mA output pad's own Liberty limits (2.1 pF and 1.2 ns at the slow corner); its delay tables reach 15 pF and the port budgets use the delay at 10 pF."
