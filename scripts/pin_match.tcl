#==============================================================================
# pin_match.tcl : a level's pins against the base
#==============================================================================

# Words: base DEF, level DEF, and the mode: narrow (the default) holds the
# kept edges of the narrowed outline, same holds the die and every pin
lassign $argv base_def level_def mode
if {$mode eq ""} {
  set mode narrow
}
if {$mode ni {narrow same}} {
  puts "FAIL mode           '$mode' is neither narrow nor same"
  exit 1
}

# Signal pins of a DEF as {name {layer shape x y orient}}, with the die box
# and the supply pins as {name words}
proc read_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "$path has no UNITS"
  }
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2]} {
    error "$path has no DIEAREA"
  }
  set start [string first "\nPINS " $text]
  set stop [string first "\nEND PINS" $text]
  if {$start < 0 || $stop < 0} {
    error "$path has no PINS section"
  }
  set pins {}
  set supplies {}
  foreach entry [lrange [split [string map {"\n    - " "\x01"} [string range $text $start $stop]] "\x01"] 1 end] {
    set entry [string map {"\n" " "} $entry]
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      dict set supplies [lindex $entry 0] [regexp -all -inline {\S+} $entry]
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} \
            $entry -> name layer shape x y orient]} {
      error "$path: pin entry not understood: [string range $entry 0 80]"
    }
    dict set pins $name [list $layer $shape $x $y $orient]
  }
  return [list $units [list $x1 $y1 $x2 $y2] $pins $supplies]
}

# Side of the die edge nearest to a pin's position
proc side {die x y} {
  lassign $die x1 y1 x2 y2
  set distances [list [expr {$x - $x1}] west [expr {$x2 - $x}] east [expr {$y - $y1}] south [expr {$y2 - $y}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

if {[catch {
  lassign [read_pins $base_def] base_units base_die base_pins base_supplies
  lassign [read_pins $level_def] units level_die level_pins level_supplies
} message]} {
  puts "FAIL read           $message"
  exit 1
}

verdict [expr {$base_units == $units}] units "$units database units per micron in both"

#------------------------------------------------------------------------------
# Same die and pins as the base
#------------------------------------------------------------------------------

# Pins of a level against the base's, as a verdict and its detail
proc difference_detail {base level what} {
  set missing {}
  set changed {}
  dict for {name pin} $base {
    if {![dict exists $level $name]} {
      lappend missing $name
    } elseif {[dict get $level $name] ne $pin} {
      lappend changed $name
    }
  }
  set extra {}
  foreach name [dict keys $level] {
    if {![dict exists $base $name]} {
      lappend extra $name
    }
  }
  set detail "[dict size $base] pins, [llength $missing] missing, [llength $extra] extra, [llength $changed] changed in $what"
  set named [lrange [concat $missing $extra $changed] 0 2]
  if {[llength $named] > 0} {
    append detail ", such as $named"
  }
  return [list [expr {[dict size $base] > 0 && [llength $named] == 0}] $detail]
}

if {$mode eq "same"} {
  verdict [expr {$base_die eq $level_die}] die \
    "($level_die) against the base's ($base_die) in database units"

  lassign [difference_detail $base_pins $level_pins "layer, shape, position or orientation"] ok detail
  verdict $ok signal_pins $detail
  lassign [difference_detail $base_supplies $level_supplies "their shapes"] ok detail
  verdict $ok supply_pins $detail

  puts "pin_match: $failures failed"
  exit [expr {$failures > 0}]
}

#------------------------------------------------------------------------------
# Base pins by edge
#------------------------------------------------------------------------------

set edges {west {} north {} south {} east {}}
dict for {name pin} $base_pins {
  dict lappend edges [side $base_die {*}[lrange $pin 2 3]] $name
}

#------------------------------------------------------------------------------
# Kept edges
#------------------------------------------------------------------------------

foreach edge {west north south} {
  set count 0
  set moved {}
  foreach name [dict get $edges $edge] {
    set pin [dict get $base_pins $name]
    incr count
    if {![dict exists $level_pins $name] || [dict get $level_pins $name] ne $pin} {
      lappend moved $name
    }
  }
  verdict [expr {$count > 0 && [llength $moved] == 0}] ${edge}_pins \
    "$count pins, [llength $moved] moved or changed layer[expr {[llength $moved] ? ", such as [lrange $moved 0 2]" : ""}]"
}

#------------------------------------------------------------------------------
# Every base pin on its edge
#------------------------------------------------------------------------------

set off_edge {}
set tally {}
foreach edge {west north south east} {
  lappend tally "$edge [llength [dict get $edges $edge]]"
  foreach name [dict get $edges $edge] {
    if {![dict exists $level_pins $name] ||
        [side $level_die {*}[lrange [dict get $level_pins $name] 2 3]] ne $edge} {
      lappend off_edge $name
    }
  }
}
verdict [expr {[dict size $base_pins] > 0 && [llength $off_edge] == 0}] same_edges \
  "[dict size $base_pins] base pins ([join $tally {, }]), [llength $off_edge] missing or on another edge[expr {[llength $off_edge] ? ", such as [lrange $off_edge 0 2]" : ""}]"

# East order is judged by sign-off's frozen pin_order against the base's
# stitched DEF, so it is only reported here.
puts [format "INFO %-14s %d pins on the east edge at x = %.2f um, order left to sign-off's frozen pin_order check" \
  east_order [llength [dict get $edges east]] [expr {double([lindex $level_die 2]) / $units}]]

puts "pin_match: $failures failed"
exit [expr {$failures > 0}]
