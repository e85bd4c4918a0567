#==============================================================================
# focus_est.toml : sign-off of the base outline
#==============================================================================

include = "signoff/focus_est.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/focus_est.v"
def   = "build/focus_est/final.def"
gds   = "build/focus_est/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shift.sdc"]

# Kit macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops and stitched into chains in the layout"
