#==============================================================================
# port_check.tcl : port slacks against the base's mean clock arrival
#==============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set label  "$corner $mode"

set failures 0
proc verdict {ok name detail} {
  global failures label
  puts [format "%s %-13s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $label $detail]
  if {!$ok} {
    incr failures
  }
}

#------------------------------------------------------------------------------
# Shift of each clock from the clock arrival tables
#------------------------------------------------------------------------------

proc table_means {path} {
  global corner
  set channel [open $path]
  set means {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^insertion (\S+) +(\S+) +earliest [-0-9.]+ latest [-0-9.]+ mean ([-0-9.]+) ns, } $line -> clock line_corner mean]} {
      error "$path: unparsed line: $line"
    }
    if {$line_corner ne $corner} {
      error "$path: line of corner $line_corner in place of $corner"
    }
    dict set means $clock $mean
  }
  close $channel
  return $means
}

set level_means [table_means $::env(CLOCKS)]
set base_means  [table_means $::env(BASE_CLOCKS)]

# The demonstration moves the base's means by BASE_MEAN_SHIFT (ns)
set base_move 0.0
if {[info exists ::env(BASE_MEAN_SHIFT)] && $::env(BASE_MEAN_SHIFT) ne ""} {
  set base_move $::env(BASE_MEAN_SHIFT)
  if {![string is double -strict $base_move]} {
    error "BASE_MEAN_SHIFT is no number: $base_move"
  }
  puts [format "INFO %-13s %-10s base means moved by %+.3f ns (BASE_MEAN_SHIFT)" base_move $label $base_move]
}

set shifts {}
foreach clock {core_clk motion_clk} {
  foreach {name means} [list $::env(CLOCKS) $level_means $::env(BASE_CLOCKS) $base_means] {
    if {![dict exists $means $clock]} {
      error "$name has no $clock"
    }
  }
  set level_mean [dict get $level_means $clock]
  set base_mean  [expr {[dict get $base_means $clock] + $base_move}]
  dict set shifts $clock [expr {$level_mean - $base_mean}]
  puts [format "INFO %-13s %-10s %-10s d %+.3f ns, mean %.3f against the base's %.3f" mean $label $clock \
    [dict get $shifts $clock] $level_mean $base_mean]
}

#------------------------------------------------------------------------------
# Layout with sign-off's parasitics
#------------------------------------------------------------------------------

read_kit_lefs
read_corner [dict get {slow slow typ typical fast fast} $corner]
read_def $::env(DEF)
read_spef $::env(SPEF)

#------------------------------------------------------------------------------
# Mode constraints with shifted port budgets
#------------------------------------------------------------------------------

# Every set_input_delay and set_output_delay of the SDC goes through
# ::port_check::shift, which counts a budget on core_clk or motion_clk from
# the base's mean. The shift d comes off an input delay and is added to an
# output delay. The SDC itself is read unchanged.
set budgets {}
namespace eval ::port_check {}

# Appends to the list under two keys
proc add_entry {name first second value} {
  upvar #0 $name table
  set entries {}
  if {[dict exists $table $first $second]} {
    set entries [dict get $table $first $second]
  }
  dict set table $first $second [linsert $entries end $value]
}

rename ::set_input_delay  ::port_check::set_input_delay
rename ::set_output_delay ::port_check::set_output_delay
proc ::set_input_delay {args} {
  ::port_check::shift input $args
}
proc ::set_output_delay {args} {
  ::port_check::shift output $args
}

proc ::port_check::shift {direction words} {
  global shifts
  set clock ""
  set sides {min max}
  set positions {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-clock"} {
      incr i
      set clock [lindex $words $i]
    } elseif {$word eq "-reference_pin"} {
      incr i
    } elseif {$word in {-min -max}} {
      set sides [string range $word 1 end]
    } elseif {![regexp {^-[A-Za-z]} $word]} {
      lappend positions $i
    }
  }
  if {[llength $positions] != 2} {
    error "set_${direction}_delay: no delay and ports in: $words"
  }
  lassign $positions delay_at ports_at
  set delay [lindex $words $delay_at]

  set moved $delay
  if {[dict exists $shifts $clock]} {
    set d [dict get $shifts $clock]
    set moved [expr {$direction eq "input" ? $delay - $d : $delay + $d}]
  }
  foreach port [lindex $words $ports_at] {
    foreach side $sides {
      add_entry budgets [get_full_name $port] $side [list $direction $clock $delay $moved]
    }
  }
  ::port_check::set_${direction}_delay {*}[lreplace $words $delay_at $delay_at $moved]
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. sdc $mode.sdc]

# Clocks and analysis as in sign-off
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

foreach clock {core_clk motion_clk} {
  puts [format "INFO %-13s %-10s %-10s %.3f ns by mean_clock_arrival of this layout" own_mean $label $clock \
    [mean_clock_arrival $clock]]
}

#------------------------------------------------------------------------------
# Budgets as the timer holds them
#------------------------------------------------------------------------------

# The timer's own copy of the constraints is read back, so that a delay that
# missed the shift, or one set twice, shows as a difference
set written $::env(WORK)/ports_${corner}_$mode.sdc
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set held {}
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
      $line -> direction delay clock options port]} {
    error "$written: unparsed line: $line"
  }
  set sides {min max}
  if {[regexp {(^| )-(min|max)( |$)} $options -> - side]} {
    set sides $side
  }
  foreach side $sides {
    add_entry held $port $side [list $direction $clock $delay]
  }
}
close $channel

# One budget a port and side, as the shift assumes
set missed {}
dict for {port sides} $held {
  dict for {side timed} $sides {
    if {[llength $timed] != 1 || ([dict exists $budgets $port $side] && [llength [dict get $budgets $port $side]] != 1)} {
      lappend missed "$port -$side has more than one delay"
      continue
    }
    lassign [lindex $timed 0] direction clock delay
    if {![dict exists $budgets $port $side]} {
      lappend missed "$port -$side not set through the shift"
      continue
    }
    lassign [lindex [dict get $budgets $port $side] 0] - budget_clock original moved
    if {![dict exists $shifts $clock] || $clock ne $budget_clock || abs($delay - $moved) > 1e-5} {
      lappend missed [format "%s -%s %s %.6f ns, %.6f expected" $port $side $clock $delay $moved]
    }
  }
}
dict for {port sides} $budgets {
  dict for {side -} $sides {
    if {![dict exists $held $port $side]} {
      lappend missed "$port -$side missing in the timer"
    }
  }
}

set counts {input 0 output 0}
dict for {port sides} $held {
  dict incr counts [lindex [dict values $sides] 0 0 0]
}
foreach item [lrange $missed 0 9] {
  puts "missed $item"
}
verdict [expr {[llength $missed] == 0 && [dict size $held] > 0}] budgets \
  [format "%d ports with a delay (%d inputs, %d outputs), %d delays differ from the shift" \
    [dict size $held] [dict get $counts input] [dict get $counts output] [llength $missed]]

#------------------------------------------------------------------------------
# Worst path of each port
#------------------------------------------------------------------------------

# {slack far_end} of the worst path from an input or to an output, empty
# when the timer finds none
proc worst_path {object direction side} {
  set port [get_full_name $object]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  set code [catch {report_checks $through $object -path_delay $side -format full -digits 6} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error "report_checks $through $port: $message"
  }
  if {[string match "*No paths found.*" $text]} {
    return {}
  }

  set worst {}
  set far ""
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint): (\S+)} $line -> end name]} {
      if {($direction eq "input") == ($end eq "Endpoint")} {
        set far $name
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$far eq ""} {
        error "report_checks $through $port: slack without its path end"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $far]
      }
      set far ""
    }
  }
  if {$worst eq ""} {
    error "report_checks $through $port: unparsed report"
  }
  return $worst
}

# Port groups
set groups {
  pixel_inputs {pixel_data* pixel_valid pixel_line_start pixel_patch_start}
  tag_ready    {tag_ready}
  tag_outputs  {tag_data* tag_valid tag_last}
  z_outputs    {z_command* z_valid}
  scan_inputs  {scan_in*}
  scan_outputs {scan_out*}
  straps       {scan_en test_mode}
  resets       {core_rst_n motion_rst_n}
}

# Exceptions of the SDC
# The straps are constant by case analysis in both modes, so they have no
# paths. The resets have no clock and no budget, only their maximum delay,
# and their hold is a false path.
set strap_values {}
foreach {strap value} $::mode_straps {
  dict set strap_values $strap $value
}
set reset_ports {core_rst_n motion_rst_n}

set grouped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk motion_clk} || [get_property $port direction] in {power ground}} continue
  set found ""
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $group
      }
    }
  }
  if {$found eq ""} {
    verdict 0 group "$name is in no port group"
    continue
  }
  dict lappend grouped $found [list $name $port]
}

foreach {group patterns} $groups {
  if {![dict exists $grouped $group]} {
    verdict 0 $group "no ports"
    continue
  }
  set ports [dict get $grouped $group]
  set worst {setup {} hold {}}
  set notes {}
  set used {}
  set ok 1
  foreach pair $ports {
    lassign $pair port object
    set direction [get_property $object direction]
    set clock ""
    if {[dict exists $budgets $port]} {
      set clock [lindex [dict values [dict get $budgets $port]] 0 0 1]
      if {[dict exists $shifts $clock]} {
        dict set used $clock [format %+.3f [dict get $shifts $clock]]
      }
    }
    set line [format "port %-22s %-6s %-10s" $port $direction $clock]
    foreach {check side} {setup max hold min} {
      set path [worst_path $object $direction $side]
      if {[llength $path] == 0} {
        if {[dict exists $strap_values $port]} {
          set why "constant by case analysis [dict get $strap_values $port]"
        } elseif {$port in $reset_ports && $check eq "hold"} {
          set why "hold is a false path"
        } else {
          set ok 0
          set why "$check unconstrained"
        }
        dict set notes $why 1
        append line [format "  %s none (%s)" $check $why]
        continue
      }
      lassign $path slack far
      append line [format "  %s %10.6f %s" $check $slack $far]
      set previous [dict get $worst $check]
      if {$previous eq "" || $slack < [lindex $previous 0]} {
        dict set worst $check [list $slack $port]
      }
    }
    puts $line
  }

  set figures {}
  foreach check {setup hold} {
    set pair [dict get $worst $check]
    if {$pair eq ""} {
      lappend figures [format "%-5s %7s %-20s" $check none ""]
      continue
    }
    lassign $pair slack port
    if {$slack < 0} {
      set ok 0
    }
    lappend figures [format "%-5s %7.3f %-20s" $check $slack $port]
  }
  set shift_text "no shift"
  if {[dict size $used]} {
    set shift_text "d [join [lmap clock [lsort [dict keys $used]] {dict get $used $clock}] /]"
  }
  set note_text [expr {[dict size $notes] ? " ([join [dict keys $notes] {, }])" : ""}]
  verdict $ok $group [string trimright [format "%3d ports  %-16s %s%s" [llength $ports] $shift_text [join $figures "  "] $note_text]]
}

puts "port_check $level $label: $failures failed"
exit [expr {$failures > 0}]
