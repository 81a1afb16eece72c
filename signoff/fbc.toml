include = "signoff/fbc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/fbc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fbc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fbc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fbc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]
vars = { MODE = "shift" }
