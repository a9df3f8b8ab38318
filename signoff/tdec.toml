# Jellyfish-TDEC sign-off
include = "signoff/tdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tdec/results/ihp-sg13g2/tdec/base/1_2_yosys.v"
odb = "build/tdec/results/ihp-sg13g2/tdec/base/6_final.odb"
gds = "build/tdec/results/ihp-sg13g2/tdec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
