// ============================================================================
// lint.vlt : lint waivers for the models beside the RTL
// ============================================================================

`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*tb/models/*"

// Scan ports are read only after the chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/focus_est.sv" -match "*scan_*"

// Planes 1 and 2 mark their segments exactly as plane 0 does
lint_off -rule UNUSEDSIGNAL -file "*rtl/focus_est.sv" -match "*final_*"

// Port A of the line buffer only writes
lint_off -rule PINCONNECTEMPTY -file "*rtl/sram_2p_256x32.sv"
