#==============================================================================
# func.sdc : function mode constraints
#==============================================================================

set core_period   7.299
set motion_period 20.0
set mode_straps   {scan_en 0 test_mode 0}

set pixel_delay 2.6
set tag_delay   3.3
set z_delay     9.0

source [file join [file dirname [info script]] common.sdc]
