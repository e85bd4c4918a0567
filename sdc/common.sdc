#==============================================================================
# common.sdc : clocks, ports and exceptions of every mode
#==============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name motion_clk -period $motion_period [get_ports motion_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks motion_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk motion_clk}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk motion_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Mode straps
#------------------------------------------------------------------------------

foreach {strap value} $mode_straps {
  # The tester holds scan_en and test_mode for the whole mode, so only that value is timed
  set_case_analysis $value [get_ports $strap]
}

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.020 [get_ports {tag_data* tag_valid tag_last scan_out*}]
set_load 0.030 [get_ports {z_command* z_valid}]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set motion_outside [at_mean_arrival motion_clk]

# West pixel bus
set pixel_inputs [get_ports {pixel_data* pixel_valid pixel_line_start pixel_patch_start}]
set_input_delay {*}$core_outside -max $pixel_delay $pixel_inputs
set_input_delay {*}$core_outside -min 0.0          $pixel_inputs

# East tag stream
set_input_delay  {*}$core_outside -max $tag_delay [get_ports tag_ready]
set_input_delay  {*}$core_outside -min 0.0        [get_ports tag_ready]
set tag_outputs [get_ports {tag_data* tag_valid tag_last}]
set_output_delay {*}$core_outside -max $tag_delay $tag_outputs
set_output_delay {*}$core_outside -min 0.0        $tag_outputs

# South z command
set z_outputs [get_ports {z_command* z_valid}]
set_output_delay {*}$motion_outside -max $z_delay $z_outputs
set_output_delay {*}$motion_outside -min 0.0      $z_outputs

# North scan and mode inputs, chains 0 to 6 on core_clk and chain 7 on motion_clk
set core_scan_delay   [expr {0.3 * $core_period}]
set motion_scan_delay [expr {0.3 * $motion_period}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                  scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6]}]
set_input_delay  {*}$core_outside   -max $core_scan_delay   $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0.0                $core_scan_inputs
set_output_delay {*}$core_outside   -max $core_scan_delay   $core_scan_outputs
set_output_delay {*}$core_outside   -min 0.0                $core_scan_outputs
set_input_delay  {*}$motion_outside -max $motion_scan_delay [get_ports {scan_in[7]}]
set_input_delay  {*}$motion_outside -min 0.0                [get_ports {scan_in[7]}]
set_output_delay {*}$motion_outside -max $motion_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$motion_outside -min 0.0                [get_ports {scan_out[7]}]

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n motion_rst_n}]

# Both resets are asynchronous. Their assertion must reach every register that they clear within one core
# period, far below the shortest reset of four cycles of the slower clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# The ports have no clock, so their release gets no removal check. In function mode the registers see the
# release through reset_sync, which times it. In shift mode test_mode takes the ports straight to the
# clears, so the tester must release them away from the clock edges.
set_false_path -hold -from $reset_inputs

#------------------------------------------------------------------------------
# z command crossing
#------------------------------------------------------------------------------

set request_first     [get_cells {u_z.u_request_sync.first_stage*}]
set acknowledge_first [get_cells {u_z.u_acknowledge_sync.first_stage*}]
set command_register  [get_cells {u_z.z_command*}]

# The request and the held command word cross into the motion domain. The command register loads only
# after the request has passed two motion_clk flip-flops, so one core period bounds their skew with room
# to spare.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [concat $request_first $command_register]

# The acknowledge returns to the core domain through its own two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks motion_clk] -to $acknowledge_first

# Hold between two asynchronous clocks has no meaning, so the crossing keeps only its maximum delay.
set_false_path -hold -from [get_clocks core_clk]   -to [concat $request_first $command_register]
set_false_path -hold -from [get_clocks motion_clk] -to $acknowledge_first
