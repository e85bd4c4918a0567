#==============================================================================
# func.sdc : function mode constraints
#==============================================================================

# The core period is 7.299 ns (137 MHz) for the released levels. The 150 MHz speed grade's build and
# sign-off give theirs in CORE_PERIOD_NS, which make passes to nothing else
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.299
}
set motion_period 20.0
set mode_straps   {scan_en 0 test_mode 0}

set pixel_delay 2.6
set tag_delay   3.3
set z_delay     9.0

source [file join [file dirname [info script]] common.sdc]
