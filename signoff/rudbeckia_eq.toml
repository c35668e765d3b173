include = "signoff/rudbeckia_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rudbeckia_eq/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/rudbeckia_eq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rudbeckia_eq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in the flow, after synthesis
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted and stitched by the flow after synthesis"
