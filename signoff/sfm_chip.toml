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
