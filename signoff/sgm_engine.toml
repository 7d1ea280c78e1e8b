include = "signoff/sgm_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sgm_engine/base/1_2_yosys.v"
odb = "build/flow/sgm_engine/base/6_final.odb"
gds = "build/flow/sgm_engine/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = "constraints/sgm_engine_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/sgm_engine_shift.sdc"
