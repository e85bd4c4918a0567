#==============================================================================
# flow.sdc : layout constraints, function clocks with free straps
#==============================================================================

# The core period is 7.299 ns (137 MHz) for the released levels. The 150 MHz speed grade's build and
# sign-off give theirs in CORE_PERIOD_NS, which make passes to nothing else
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.299
}
set motion_period 20.0

# scan_en and test_mode stay free, so that shift paths are timed and get hold repair at the function clocks
set mode_straps {}

set pixel_delay 2.6
set tag_delay   3.3
set z_delay     9.0

source [file join [file dirname [info script]] common.sdc]

# scan_en and test_mode reach registers of both clocks. Both are static while either clock runs, so they get
# the one-period bound of the resets in place of a launch on core_clk, and no hold check
set strap_inputs [get_ports {scan_en test_mode}]
set_max_delay $core_period -ignore_clock_latency -from $strap_inputs
set_false_path -hold -from $strap_inputs
