include = "signoff/tpg.limits.toml"
design = "design.json"

[files]
synth = "build/tpg/synth.v"
odb = "build/tpg/final.odb"
gds = "build/tpg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
