#==============================================================================
# metal_eco.tcl : functional change on spare cells, metal only
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
file mkdir $results

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

#------------------------------------------------------------------------------
# Start
#------------------------------------------------------------------------------

# The new masks must fit the released base masks, so the placement of the
# start, fill included, must be the released one
write_def $results/start.def
set digest [exec python3 scripts/placement_digest.py $results/start.def]
set expected [string trim [exec grep -v {^#} $::env(START_DIGEST)]]
if {$digest ne $expected} {
  puts "metal_eco: the start placement is not the released one"
  puts "  start:    $digest"
  puts "  released: $expected"
  exit 1
}
puts "metal_eco: start placement matches ($digest)"

source $::env(CHANGE)

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Manhattan distance led round the SRAMs: where macros lie between the two
# places, the way goes round the nearer end of those macros
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc route_distance {a b} {
  global macro_boxes
  lassign $a ax ay
  lassign $b bx by
  set low [expr {min($ay, $by)}]
  set high [expr {max($ay, $by)}]
  set west ""
  set east ""
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $low && $y1 <= $high && $x0 < max($ax, $bx) && $x1 > min($ax, $bx)} {
      set west [expr {$west eq "" ? $x0 : min($west, $x0)}]
      set east [expr {$east eq "" ? $x1 : max($east, $x1)}]
    }
  }
  set d [distance $a $b]
  if {$west ne ""} {
    set round_west [expr {abs($ax - $west) + abs($bx - $west) + $high - $low}]
    set round_east [expr {abs($ax - $east) + abs($bx - $east) + $high - $low}]
    set d [expr {max($d, min($round_west, $round_east))}]
  }
  return $d
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts "metal_eco: no net $name"
    exit 1
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "metal_eco: no instance $name"
    exit 1
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "metal_eco: [$inst getName] has no pin $pin"
    exit 1
  }
  return $iterm
}

# Driver of a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# A clock net is free-running when its buffers and inverters lead back to
# the port with no clock gate on the way
proc clock_free_running {net port} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $port} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Nets that gain a pin keep their wires and are extended; nets that lose one
# lose their wires, since those run onto a pin of another net now
set touched [dict create]
set cut [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  global cut
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    dict set cut [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

#------------------------------------------------------------------------------
# Spare inventory
#------------------------------------------------------------------------------

# Free spares by kind, each with its cluster, place and tie-low net
set free [dict create]
foreach inst [spare_insts] {
  if {[$inst getName] in $blocked_spares} {
    continue
  }
  set kind [spare_kind $inst]
  regexp {^spare_(c\d+)_} [$inst getName] -> cluster
  dict lappend free $kind [list $inst $cluster [location $inst]]
}
set used {}

# Rule: the spare of the kind with the least mean distance to the cells that
# the gate connects, each led round the SRAMs, with the lower cluster number
# on a tie. A cluster
# that already holds a gate or flip-flop linked to this one counts
# cluster_affinity um nearer, so that linked gates share clusters rather
# than cross the SRAM column between them.
set cluster_affinity 100.0
proc take_spare {kind points {linked {}}} {
  global free used cluster_affinity
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    puts "metal_eco: no free spare of kind $kind"
    exit 1
  }
  set best -1
  set best_score 0
  set best_distance 0
  set index 0
  foreach entry [dict get $free $kind] {
    set d 0.0
    foreach point $points {
      set d [expr {$d + [route_distance [lindex $entry 2] $point]}]
    }
    set d [expr {$d / [llength $points]}]
    set score $d
    if {[lindex $entry 1] in $linked} {
      set score [expr {$d - $cluster_affinity}]
    }
    if {$best < 0 || $score < $best_score} {
      set best $index
      set best_score $score
      set best_distance $d
    }
    incr index
  }
  set entry [lindex [dict get $free $kind] $best]
  dict set free $kind [lreplace [dict get $free $kind] $best $best]
  lappend used [list [[lindex $entry 0] getName] $kind [lindex $entry 1] [format %.1f $best_distance]]
  set inst [lindex $entry 0]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
  return $inst
}

#------------------------------------------------------------------------------
# HOLD_Z flip-flop
#------------------------------------------------------------------------------

# Among the spare flip-flops of core_clk on a free-running leaf, the one
# nearest the mean place of the cells that the register's logic joins
set x 0.0
set y 0.0
foreach name $hold_anchors {
  lassign [location [find_inst $name]] ax ay
  set x [expr {$x + $ax}]
  set y [expr {$y + $ay}]
}
set decode [list [expr {$x / [llength $hold_anchors]}] [expr {$y / [llength $hold_anchors]}]]
puts [format "metal_eco: HOLD_Z logic centred at (%.1f, %.1f)" {*}$decode]
set candidates {}
foreach entry [dict get $free sdfrbp] {
  set clock [[[lindex $entry 0] findITerm CLK] getNet]
  set free_running [clock_free_running $clock core_clk]
  puts [format "spare flop %-20s leaf %-28s %-12s %7.1f um from the centre" \
          [[lindex $entry 0] getName] [$clock getName] [expr {$free_running ? "free-running" : "gated"}] \
          [distance [lindex $entry 2] $decode]]
  if {$free_running} {
    lappend candidates [list [distance [lindex $entry 2] $decode] [lindex $entry 0]]
  }
}
if {[llength $candidates] == 0} {
  puts "metal_eco: no spare flip-flop on a free-running core_clk leaf"
  exit 1
}
set flop_inst [lindex [lsort -real -index 0 $candidates] 0 1]
set flop [take_spare sdfrbp [list [location $flop_inst]]]
if {$flop ne $flop_inst} {
  puts "metal_eco: spare rule and flip-flop query disagree"
  exit 1
}
set flop_place [location $flop]
set leaf [[$flop findITerm CLK] getNet]
puts "metal_eco: HOLD_Z is [$flop getName] on leaf [$leaf getName], [load_count $leaf] loads"

set hold_net [odb::dbNet_create $block eco_hold_z]
[$flop findITerm Q] connect $hold_net
touch $hold_net
set outputs [dict create hold $hold_net]
set places [dict create hold $flop_place]

# Root of a buffer tree and the count of inverters on the way to it
proc tree_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list [$net getName] $inversions]
    }
    incr inversions [string match sg13g2_inv_* $master]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# Nearest net with room for one more load in the buffer tree that drives the
# same pin of the reference flip-flop. Flip-flops without a reset in the RTL
# have their reset pin tied high, so the tree is told by its root.
proc net_with_room {pin reference place} {
  global spare_tie_fanout spare_prefix
  set root [tree_root [[find_pin [find_inst $reference] $pin] getNet]]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [load_count $net] >= $spare_tie_fanout || [tree_root $net] ne $root} {
      continue
    }
    # The new branch leaves the net's wire at its nearest pin
    set d ""
    foreach member [$net getITerms] {
      set span [distance [location [$member getInst]] $place]
      if {$d eq "" || $span < $d} {
        set d $span
      }
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    puts "metal_eco: no $pin net of the tree of $reference with room"
    exit 1
  }
  puts [format "metal_eco: %s joins %s (%d loads, nearest pin %.1f um away, tree of %s)" $pin [$best getName] \
          [load_count $best] $best_distance [lindex $root 0]]
  return $best
}

#------------------------------------------------------------------------------
# Gates
#------------------------------------------------------------------------------

proc input_net {value} {
  global outputs
  if {[string index $value 0] eq "@"} {
    set name [string range $value 1 end]
    if {![dict exists $outputs $name]} {
      puts "metal_eco: $name is used before it is made"
      exit 1
    }
    return [dict get $outputs $name]
  }
  return [find_net $value]
}

proc input_place {value} {
  global places
  if {[string index $value 0] eq "@"} {
    set name [string range $value 1 end]
    if {[dict exists $places $name]} {
      return [dict get $places $name]
    }
    return ""
  }
  set driver [net_driver [find_net $value]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [location [$driver getInst]]
}

# Place asked for by each gate: the mean of the cells that it connects, its
# fixed cells first, then the estimates of the gates and flip-flop that it
# feeds or is fed by, in three passes
set fixed [dict create]
set links [dict create]
foreach gate $change_gates {
  set name [dict get $gate name]
  set points {}
  dict for {pin value} [dict get $gate pins] {
    if {$value in {tie insert}} {
      continue
    }
    if {[string index $value 0] eq "@"} {
      dict lappend links $name [string range $value 1 end]
      dict lappend links [string range $value 1 end] $name
    } else {
      lappend points [input_place $value]
    }
  }
  if {[dict exists $gate insert]} {
    set net [find_net [dict get $gate insert]]
    lappend points [location [[net_driver $net] getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [location [$iterm getInst]]
      }
    }
  }
  if {[dict exists $gate move]} {
    foreach pin [dict get $gate move] {
      lappend points [location [find_inst [lindex [split $pin /] 0]]]
    }
  }
  if {$name eq [string range [dict get $hold_flop D] 1 end] && !([dict exists $links $name] && "hold" in [dict get $links $name])} {
    dict lappend links $name hold
  }
  dict set fixed $name $points
}
set estimates [dict create hold $flop_place]
regexp {^spare_(c\d+)_} [$flop getName] -> flop_cluster
set clusters [dict create hold $flop_cluster]
foreach gate $change_gates {
  set points [dict get $fixed [dict get $gate name]]
  dict set estimates [dict get $gate name] [expr {[llength $points] ? [lindex $points 0] : $flop_place}]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach gate $change_gates {
    set name [dict get $gate name]
    set points [dict get $fixed $name]
    if {[dict exists $links $name]} {
      foreach other [dict get $links $name] {
        if {$other eq "hold_n"} {
          set other hold_n
        }
        if {[dict exists $estimates $other]} {
          lappend points [dict get $estimates $other]
        }
      }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set estimates $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

foreach gate $change_gates {
  set name [dict get $gate name]
  set kind [dict get $gate kind]
  set pins [dict get $gate pins]
  set place [dict get $estimates $name]

  # The cells that it connects, and the gates linked to it where placed or
  # else where estimated
  set points [dict get $fixed $name]
  set linked {}
  if {[dict exists $links $name]} {
    foreach other [dict get $links $name] {
      if {[dict exists $clusters $other]} {
        lappend linked [dict get $clusters $other]
        lappend points [dict get $places $other]
      } elseif {[dict exists $estimates $other]} {
        lappend points [dict get $estimates $other]
      }
    }
  }
  set inst [take_spare $kind $points $linked]
  regexp {^spare_(c\d+)_} [$inst getName] -> cluster
  dict set clusters $name $cluster
  set output_pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]

  # Inputs
  dict for {pin value} $pins {
    set iterm [find_pin $inst $pin]
    if {$value eq "tie"} {
      continue
    }
    if {$value eq "insert"} {
      set net [find_net [dict get $gate insert]]
      set driver [net_driver $net]
      set before [odb::dbNet_create $block eco_${name}_in]
      reconnect $driver $before
      reconnect $iterm $before
      continue
    }
    reconnect $iterm [input_net $value]
  }

  # Output
  if {[dict exists $gate insert]} {
    set out [find_net [dict get $gate insert]]
  } else {
    set out [odb::dbNet_create $block eco_$name]
  }
  [find_pin $inst $output_pin] connect $out
  touch $out
  if {[dict exists $gate move]} {
    foreach pin [dict get $gate move] {
      lassign [split $pin /] inst_name pin_name
      reconnect [find_pin [find_inst $inst_name] $pin_name] $out
    }
  }
  dict set outputs $name $out
  dict set places $name [location $inst]
  puts [format "gate %-16s %-6s %-22s at (%.1f, %.1f), asked (%.1f, %.1f)" $name $kind [$inst getName] \
          {*}[location $inst] {*}$place]
}

#------------------------------------------------------------------------------
# HOLD_Z flip-flop pins
#------------------------------------------------------------------------------

reconnect [$flop findITerm D] [input_net [dict get $hold_flop D]]
reconnect [$flop findITerm RESET_B] [net_with_room RESET_B {*}[lrange [dict get $hold_flop RESET_B] 1 end] $flop_place]
reconnect [$flop findITerm SCE] [net_with_room SCE {*}[lrange [dict get $hold_flop SCE] 1 end] $flop_place]

# Scan: the flip-flop goes into the chain just ahead of a chained
# flip-flop on its own leaf, so that shift sees no skew between them
set chains {}
set channel [open $::env(SCAN_CHAINS)]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chains [split $line ,]
}
close $channel
# Of those, the one whose scan input net has the fewest pins, since that net
# is cut and routed again
set next ""
set next_pins 0
foreach row $chains {
  set inst [[ord::get_db_block] findInst [lindex $row 2]]
  if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] eq $leaf} {
    set pins [llength [[[$inst findITerm SCD] getNet] getITerms]]
    if {$next eq "" || $pins < $next_pins} {
      set next $row
      set next_pins $pins
    }
  }
}
if {$next eq ""} {
  puts "metal_eco: no chained flip-flop on leaf [$leaf getName]"
  exit 1
}
set next_inst [find_inst [lindex $next 2]]
set scan_in [[$next_inst findITerm SCD] getNet]
reconnect [$flop findITerm SCD] $scan_in
reconnect [$next_inst findITerm SCD] $hold_net
puts "metal_eco: HOLD_Z enters chain [lindex $next 0] at position [lindex $next 1], ahead of [$next_inst getName]"

set channel [open $results/scan_chains.csv w]
puts $channel $header
foreach row $chains {
  lassign $row chain position inst clock
  if {$chain == [lindex $next 0] && $position >= [lindex $next 1]} {
    if {$position == [lindex $next 1]} {
      puts $channel [join [list $chain $position [$flop getName] core_clk] ,]
    }
    incr position
  }
  puts $channel [join [list $chain $position $inst $clock] ,]
}
close $channel

#------------------------------------------------------------------------------
# Spares left open
#------------------------------------------------------------------------------

# An input of a used spare that no gate named stays on its tie-low net
foreach entry $used {
  set inst [find_inst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "metal_eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
      exit 1
    }
  }
}

set channel [open $results/spares_used.csv w]
puts $channel "instance,kind,cluster,mean_distance_um"
foreach entry $used {
  puts $channel [join $entry ,]
}
close $channel
dict for {kind entries} $free {
  puts "spares left $kind [llength $entries]"
}
puts "metal_eco: spares used [llength $used]"

#------------------------------------------------------------------------------
# Edited design
#------------------------------------------------------------------------------

# Nets that the change file names are routed anew too
foreach name $renew_nets {
  set net [find_net $name]
  dict set cut [$net getName] $net
}

# flow/metal_eco_route.tcl routes the changed nets with every other wire held
foreach net [dict values $cut] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $results/nets_cut.txt w]
foreach name [lsort [dict keys $cut]] {
  puts $channel "$name [llength [[dict get $cut $name] getITerms]]"
}
close $channel
puts "metal_eco: nets cut [dict size $cut]"
set channel [open $results/nets_changed.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
puts "metal_eco: nets changed [dict size $touched]"

write_def $results/edited.def
write_verilog $results/edited.v
