include = "signoff/bta.limits.toml"
design = "design.json"

[files]
synth = "build/flow/bta/1_synth.v"
def = "build/flow/bta/6_final.def"
gds = "build/flow/bta/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bta_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the RTL ties scan_out low"
