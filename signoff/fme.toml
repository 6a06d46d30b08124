include = ["signoff/fme.limits.toml", "signoff/fme.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/fme/synth.v"
odb = "build/fme/final.odb"
gds = "build/fme/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/fme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fme_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds both test inputs low"
