#==============================================================================
# sram_paths.tcl : SRAM read and write paths by class
#==============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
set corner $::env(CORNER)

read_kit_lefs
read_corner $corner
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Pin classes of the four SRAM types
set classes {
  address  {A_ADDR* B_ADDR*}
  data     {A_DIN* B_DIN*}
  control  {A_MEN A_WEN A_REN B_MEN B_WEN B_REN}
}
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]

puts [format "%-8s %-12s %-10s %10s  %s" corner class check slack_ns worst_pin]

# Paths into the SRAM inputs
foreach {class patterns} $classes {
  set pins {}
  foreach macro $macros {
    foreach pattern $patterns {
      set found [get_pins -quiet [get_full_name $macro]/$pattern]
      if {[llength $found]} {
        lappend pins {*}$found
      }
    }
  }
  foreach check {max min} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%-8s %-12s %-10s %10s  %s" $corner $class [expr {$check eq "max" ? "setup" : "hold"}] \
      [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $worst_pin]
  }
}

# Read paths from the SRAM outputs
foreach check {max min} {
  set path [find_timing_paths -from $macros -path_delay $check]
  set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  set end [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : ""}]
  puts [format "%-8s %-12s %-10s %10s  %s" $corner read [expr {$check eq "max" ? "setup" : "hold"}] $slack $end]
}
