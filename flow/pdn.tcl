#==============================================================================
# pdn.tcl : supply grid over the cells and the SRAMs
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/scan_swap.odb

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails are fed at every crossing TopMetal1 strap by a via stack. Metal5
# straps would run parallel to the rails and feed none of them, so Metal5 is
# used only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps of either net every 50 um. A strap across the end of an
# SRAM's Metal5 straps gets TopVia1 cuts that hang over the end, so the
# offset is the one that keeps every strap furthest from the macro edges.
set strap_width 5.0
set strap_step  50.0
set block [ord::get_db_block]
set core_west [um [[$block getCoreArea] xMin]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [expr {[um [$box xMin]] - $core_west}] [expr {[um [$box xMax]] - $core_west}]
  }
}
set best_offset 0.0
set best_clearance -1.0
for {set step 0} {$step < 100} {incr step} {
  set offset [expr {$strap_step * $step / 100.0}]
  set clearance $strap_step
  foreach edge $edges {
    set distance [expr {fmod(abs($edge - $offset), $strap_step)}]
    set clearance [expr {min($clearance, $distance, $strap_step - $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_offset $offset
    set best_clearance $clearance
  }
}
puts [format "TopMetal1 straps at %.2f um from the core edge, %.2f um from the nearest macro edge" \
  $best_offset $best_clearance]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -offset $best_offset -spacing [expr {$strap_step - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Each macro's VDD!, VDDARRAY! and VSS! pins run the full height on Metal4;
# Metal5 straps across them join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db  $results/pdn.odb
write_def $results/pdn.def
