#==============================================================================
# shift.sdc : scan shift mode constraints
#==============================================================================

set core_period   40.0
set motion_period 40.0
set mode_straps   {scan_en 1 test_mode 1}

# Every data port gets 30% of its clock's period in shift
set pixel_delay [expr {0.3 * $core_period}]
set tag_delay   [expr {0.3 * $core_period}]
set z_delay     [expr {0.3 * $motion_period}]

source [file join [file dirname [info script]] common.sdc]
