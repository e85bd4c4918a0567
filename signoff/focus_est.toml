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

# Corners
# The kit's standard-cell and SRAM Liberty, the files that the layout flow
# reads at each corner. The kit's SRAM views of the fast corner are given at
# -55 C, the nearest that it ships to the cells' -40 C.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops and stitched into chains in the layout"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_z.request", "u_z.acknowledge"]
reason = "four-phase request and acknowledge of the z command, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_z.held_z"]
to     = ["u_z.z_command"]
reason = "held z command word, loaded into the motion domain only after the synchronized request rises"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["motion_rst_n"]
to     = ["u_motion_reset.first_stage", "u_motion_reset.second_stage", "u_motion_reset_core.first_stage", "u_motion_reset_core.second_stage"]
reason = "asynchronous motion reset, released through its synchronizers in both domains"

# Patch set bench
# Back-to-back patches with different noise thresholds, which the locked
# testbench never sends. It counts for coverage and mutants alone, and not at
# a release.
[[extra_bench]]
top      = "patch_set_tb"
files    = ["tb/focus_model.sv", "tests/patch_set_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Fault that only the patch set bench catches
[[fault]]
name    = "limit_every_line"
patch   = "tests/variants/limit_every_line.patch"
command = "make tests-rtl"
says    = "BENCH FAIL"
