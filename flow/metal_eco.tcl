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

# Its wires and vias too, since the ECO's masks are drawn against them
if {[catch {exec python3 scripts/wiring_digest.py $results/start.def $::env(START_WIRING)} verdict]} {
  puts $verdict
  puts "metal_eco: the start wiring is not the released one"
  exit 1
}
puts "metal_eco: start wiring matches ([lindex [split $verdict \n] end])"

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

set gained [dict create]
proc reconnect {iterm net} {
  global cut gained
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    dict set cut [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
  dict lappend gained [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

#------------------------------------------------------------------------------
# Spare inventory
#------------------------------------------------------------------------------

# Free spares by kind, each with its cluster and place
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
set used_names {}

proc mean_place {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

#------------------------------------------------------------------------------
# Group anchors
#------------------------------------------------------------------------------

# West end of the channel between the SRAM rows above and below a place
proc channel_mouth {place} {
  global macro_boxes
  lassign $place px py
  set below ""
  set above ""
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > $px || $x1 < $px} {
      continue
    }
    if {$y1 <= $py && ($below eq "" || $y1 > [lindex $below 3])} {
      set below $box
    }
    if {$y0 >= $py && ($above eq "" || $y0 < [lindex $above 1])} {
      set above $box
    }
  }
  if {$below eq "" || $above eq ""} {
    puts "metal_eco: no channel between SRAM rows at ($px, $py)"
    exit 1
  }
  set west [expr {min([lindex $below 0], [lindex $above 0])}]
  return [list $west [expr {([lindex $below 3] + [lindex $above 1]) / 2.0}]]
}

set anchors [dict create]
dict for {group spec} $change_groups {
  if {[dict exists $spec cells]} {
    set points {}
    foreach name [dict get $spec cells] {
      lappend points [location [find_inst $name]]
    }
    dict set anchors $group [mean_place $points]
  }
}
dict for {group spec} $change_groups {
  if {[dict exists $spec mouth]} {
    dict set anchors $group [channel_mouth [dict get $anchors [dict get $spec mouth]]]
  }
}

# Rule: a gate takes the free spare of its kinds nearest its group's anchor,
# led round the SRAMs, with the lower cluster number and the first kind
# listed on a tie. Gates of one group so share a cluster until its spares of
# a kind run out, and multi-bit terms stay beside the bank that they read.
proc take_spare {name kinds group anchor} {
  global free used used_names
  set best ""
  foreach kind $kinds {
    if {![dict exists $free $kind]} {
      continue
    }
    set index 0
    foreach entry [dict get $free $kind] {
      set d [route_distance [lindex $entry 2] $anchor]
      if {$best eq "" || $d < [lindex $best 0] - 1e-6 ||
          (abs($d - [lindex $best 0]) <= 1e-6 && [lindex $entry 1] < [lindex $best 3])} {
        set best [list $d $kind $index [lindex $entry 1]]
      }
      incr index
    }
  }
  if {$best eq ""} {
    puts "metal_eco: no free spare of kinds $kinds"
    exit 1
  }
  lassign $best d kind index cluster
  set entry [lindex [dict get $free $kind] $index]
  dict set free $kind [lreplace [dict get $free $kind] $index $index]
  set inst [lindex $entry 0]
  lappend used [list [$inst getName] $kind $group $cluster [format %.1f $d]]
  lappend used_names $name
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
  return $inst
}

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
# Flip-flops
#------------------------------------------------------------------------------

# Each new register takes, in the order listed, the spare flip-flop of
# core_clk on a free-running leaf nearest its group's anchor, led round the
# SRAMs. Packets are decoded while the gated clocks are stopped.
set outputs [dict create]
set places [dict create]
set flops [dict create]
set candidates {}
foreach entry [dict get $free sdfrbp] {
  set clock [[[lindex $entry 0] findITerm CLK] getNet]
  set free_running [clock_free_running $clock core_clk]
  puts [format "spare flop %-20s leaf %-28s %s" [[lindex $entry 0] getName] [$clock getName] \
          [expr {$free_running ? "free-running" : "gated"}]]
}
foreach spec $change_flops {
  set name [dict get $spec name]
  set group [dict get $spec group]
  set anchor [dict get $anchors $group]
  set best ""
  foreach entry [dict get $free sdfrbp] {
    if {![clock_free_running [[[lindex $entry 0] findITerm CLK] getNet] core_clk]} {
      continue
    }
    set d [route_distance [lindex $entry 2] $anchor]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d [lindex $entry 1] [lindex $entry 0]]
    }
  }
  if {$best eq ""} {
    puts "metal_eco: no spare flip-flop on a free-running core_clk leaf for $name"
    exit 1
  }
  lassign $best flop_distance flop_cluster flop
  set index [lsearch -exact -index 0 [dict get $free sdfrbp] $flop]
  dict set free sdfrbp [lreplace [dict get $free sdfrbp] $index $index]
  lappend used [list [$flop getName] sdfrbp $group $flop_cluster [format %.1f $flop_distance]]
  lappend used_names $name
  $flop setDoNotTouch 0
  set leaf [[$flop findITerm CLK] getNet]
  puts [format "metal_eco: %s is %s on leaf %s, %d loads, %.1f um from group %s" $name [$flop getName] \
          [$leaf getName] [load_count $leaf] $flop_distance $group]
  if {[load_count $leaf] > $spare_tie_fanout} {
    puts "metal_eco: leaf [$leaf getName] has more than $spare_tie_fanout loads"
    exit 1
  }
  set net [odb::dbNet_create $block eco_$name]
  touch $net
  [$flop findITerm Q] connect $net
  dict set outputs $name $net
  dict set places $name [location $flop]
  dict set flops $name $flop
}

# Groups placed beside a new flip-flop
dict for {group spec} $change_groups {
  if {[dict exists $spec flop]} {
    dict set anchors $group [dict get $places [dict get $spec flop]]
  }
}
dict for {group place} $anchors {
  puts [format "metal_eco: group %-18s anchored at (%.1f, %.1f)" $group {*}$place]
}

#------------------------------------------------------------------------------
# Gates
#------------------------------------------------------------------------------

set gate_inputs [dict create]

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

foreach gate $change_gates {
  set name [dict get $gate name]
  set group [dict get $gate group]
  set pins [dict get $gate pins]
  set inst [take_spare $name [dict get $gate kind] $group [dict get $anchors $group]]
  regexp {^spare_(c\d+)_} [$inst getName] -> cluster
  set output_pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]

  # Inputs
  set inputs {}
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
      lappend inputs [list insert [$driver getInst]]
      continue
    }
    reconnect $iterm [input_net $value]
    lappend inputs [list $value [input_net $value]]
  }
  dict set gate_inputs $name $inputs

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
  puts [format "gate %-22s %-18s %-6s %-22s at (%.1f, %.1f)" $name $group [spare_kind $inst] [$inst getName] \
          {*}[location $inst]]
}

#------------------------------------------------------------------------------
# Pins tied low
#------------------------------------------------------------------------------

# A term that the change removes has its pin moved onto the nearest spare
# tie-low net with room, led round the SRAMs
set trimmed {}
if {[info exists change_ties]} {
  foreach pin $change_ties {
    lassign [split $pin /] inst_name pin_name
    set inst [find_inst $inst_name]
    set place [location $inst]
    set best ""
    foreach tie [spare_insts] {
      if {[[$tie getMaster] getName] ne $spare_tie_cell} {
        continue
      }
      set net [[$tie findITerm $spare_tie_pin] getNet]
      if {$net eq "NULL" || [load_count $net] >= $spare_tie_fanout} {
        continue
      }
      set d [route_distance [location $tie] $place]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $net]
      }
    }
    if {$best eq ""} {
      puts "metal_eco: no spare tie-low net with room for $pin"
      exit 1
    }
    [lindex $best 1] setDoNotTouch 0
    set old [[find_pin $inst $pin_name] getNet]
    reconnect [find_pin $inst $pin_name] [lindex $best 1]

    # The old net keeps its released wire less the branch to the pin
    # (flow/eco_wires.py), since routed anew a long decode net took other
    # ways round the SRAMs and met the held wires there
    dict unset cut [$old getName]
    dict unset touched [$old getName]
    set box [$inst getBBox]
    lappend trimmed [list [$old getName] $inst_name $pin_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "tie %-24s onto %-22s %.1f um away" $pin [[lindex $best 1] getName] [lindex $best 0]]
  }
}

#------------------------------------------------------------------------------
# Flip-flop pins
#------------------------------------------------------------------------------

set chains {}
set channel [open $::env(SCAN_CHAINS)]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chains [split $line ,]
}
close $channel

foreach spec $change_flops {
  set name [dict get $spec name]
  set flop [dict get $flops $name]
  set place [dict get $places $name]
  set leaf [[$flop findITerm CLK] getNet]
  reconnect [$flop findITerm D] [input_net [dict get $spec D]]
  reconnect [$flop findITerm RESET_B] [net_with_room RESET_B [dict get $spec like] $place]
  reconnect [$flop findITerm SCE] [net_with_room SCE [dict get $spec like] $place]

  # Scan: the flip-flop goes into the chain just ahead of the nearest
  # chained flip-flop on its own leaf, so that shift sees no skew between them
  set next ""
  set next_distance 0
  foreach row $chains {
    set inst [[ord::get_db_block] findInst [lindex $row 2]]
    if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] eq $leaf} {
      set d [route_distance [location $inst] $place]
      if {$next eq "" || $d < $next_distance} {
        set next $row
        set next_distance $d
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
  reconnect [$next_inst findITerm SCD] [dict get $outputs $name]
  puts [format "metal_eco: %s enters chain %s at position %s, ahead of %s, %.1f um away" \
          $name [lindex $next 0] [lindex $next 1] [$next_inst getName] $next_distance]

  # The chain is renumbered from the new flip-flop on
  set rows {}
  foreach row $chains {
    lassign $row chain position inst clock
    if {$chain == [lindex $next 0] && $position >= [lindex $next 1]} {
      if {$position == [lindex $next 1]} {
        lappend rows [list $chain $position [$flop getName] core_clk]
      }
      incr position
    }
    lappend rows [list $chain $position $inst $clock]
  }
  set chains $rows
}

set channel [open $results/scan_chains.csv w]
puts $channel $header
foreach row $chains {
  puts $channel [join $row ,]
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

# Distance of each gate from its inputs: for a net of the release, from the
# nearest pin of that net, where a tap can join its wire
proc input_distance {inst inputs} {
  global places
  set place [location $inst]
  set total 0.0
  foreach input $inputs {
    lassign $input value net
    if {$value eq "insert"} {
      set d [route_distance $place [location $net]]
    } elseif {[string index $value 0] eq "@"} {
      set d [route_distance $place [dict get $places [string range $value 1 end]]]
    } else {
      set d ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set span [route_distance $place [location [$iterm getInst]]]
        if {$d eq "" || $span < $d} {
          set d $span
        }
      }
    }
    set total [expr {$total + $d}]
  }
  return [expr {[llength $inputs] ? $total / [llength $inputs] : 0.0}]
}

set channel [open $results/spares_used.csv w]
puts $channel "gate,instance,kind,group,cluster,anchor_distance_um,input_distance_um"
foreach spec $change_flops {
  dict set gate_inputs [dict get $spec name] [list [list [dict get $spec D] [input_net [dict get $spec D]]]]
}
foreach entry $used gate $used_names {
  set inst [find_inst [lindex $entry 0]]
  set inputs [dict get $gate_inputs $gate]
  puts $channel [join [concat $gate $entry [format %.1f [input_distance $inst $inputs]]] ,]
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
if {[info exists renew_nets]} {
  foreach name $renew_nets {
    set net [find_net $name]
    dict set cut [$net getName] $net
  }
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
# SRAM outlines in database units, which taps keep away from
set channel [open $results/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel

# Nets that keep their wires and gain pins join them at taps
# (flow/eco_wires.py), one for each cluster of new pins
set channel [open $results/taps.txt w]
foreach name [lsort [dict keys $gained]] {
  if {![dict exists $cut $name] && [[dict get $touched $name] getWire] ne "NULL"} {
    puts $channel "$name [join [dict get $gained $name] { }]"
  }
}
close $channel

set channel [open $results/nets_trimmed.txt w]
foreach row $trimmed {
  puts $channel [join $row " "]
}
close $channel

set channel [open $results/nets_changed.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
puts "metal_eco: nets changed [dict size $touched]"

write_def $results/edited.def
write_verilog $results/edited.v
