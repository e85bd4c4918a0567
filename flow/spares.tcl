#==============================================================================
# spares.tcl : spare-cell clusters after global placement
#==============================================================================
#
# Clusters of spare gates and one spare scan flip-flop are placed where the
# globally placed logic is, so that every standard cell has a cluster within
# spare_reach of Manhattan distance (floorplan document, section on spare
# cells). The cluster sites are chosen by querying the placement: the core
# is cut into bins, each bin that holds cells is a demand point and a
# candidate site, and sites are taken greedily, each covering the most demand
# points not yet within reach, until every point is covered.
#
# Each cluster holds the kinds of spare_kinds. Every input is tied low by the
# cluster's own tie cells (nets PREFIX cNN_tieN_low), every output is left
# open, and the instances and their tie nets are dont_touch through every
# repair. The flip-flop's clock pin is on core_clk, and that of the extra
# flip-flop of the cluster nearest the motion_clk registers on motion_clk;
# once the tree is built, each moves to the nearest leaf of its clock, and
# its dont_touch is lifted meanwhile (flow/cts.tcl).

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/scan_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

set bin_size    [dbu 40.0]
set reach       [dbu $spare_reach]

#------------------------------------------------------------------------------
# Demand points: bins of the placed standard cells
#------------------------------------------------------------------------------

set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] sx sy n
    dict set bins $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  } else {
    dict set bins $key [list $x $y 1]
  }
}

# Port buffers come in the next stage, beside their pins, so every signal
# pin counts as a cell
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  set key [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] sx sy n
    dict set bins $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  } else {
    dict set bins $key [list $x $y 1]
  }
}

# Each bin stands at the mean place of its cells
set points {}
foreach key [lsort [dict keys $bins]] {
  lassign [dict get $bins $key] sx sy n
  lappend points [list [expr {$sx / $n}] [expr {$sy / $n}] $n]
}
set count [llength $points]
puts "spares: $count demand bins of [um $bin_size] um"

# Points within reach of each candidate bin
set within {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] xi yi
  set near {}
  for {set j 0} {$j < $count} {incr j} {
    lassign [lindex $points $j] xj yj
    if {abs($xi - $xj) + abs($yi - $yj) <= $reach} {
      lappend near $j
    }
  }
  lappend within $near
}

# Greedy cover, each site taken for the most points that it brings within
# reach, ties broken by the lower index so that runs repeat
set uncovered [dict create]
for {set j 0} {$j < $count} {incr j} {
  dict set uncovered $j 1
}
set sites {}
while {[dict size $uncovered] > 0} {
  set best -1
  set best_gain -1
  for {set i 0} {$i < $count} {incr i} {
    set gain 0
    foreach j [lindex $within $i] {
      if {[dict exists $uncovered $j]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $i
      set best_gain $gain
    }
  }
  foreach j [lindex $within $best] {
    dict unset uncovered $j
  }
  lappend sites $best
}

# Sites whose points all lie within reach of other sites are dropped, the
# last taken first
set cover [dict create]
foreach i $sites {
  foreach j [lindex $within $i] {
    dict incr cover $j
  }
}
set kept {}
foreach i [lreverse $sites] {
  set needed 0
  foreach j [lindex $within $i] {
    if {[dict get $cover $j] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $i
  } else {
    foreach j [lindex $within $i] {
      dict incr cover $j -1
    }
  }
}
set sites [lmap i [lsort -integer [lreverse $kept]] {lrange [lindex $points $i] 0 1}]
puts "spares: [llength $sites] clusters for a reach of $spare_reach um"

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

set clock_nets {}
foreach {kind clock} $spare_flop_clocks {
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    error "no $clock net for the spare flip-flops"
  }
  dict set clock_nets $kind $net
}

# Site nearest the mean place of the motion_clk registers
set sx 0.0
set sy 0.0
set sinks 0
foreach iterm [[dict get $clock_nets sdfrbp_motion] getITerms] {
  if {[[$iterm getMTerm] getName] ne "CLK"} continue
  set box [[$iterm getInst] getBBox]
  set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
  set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
if {$sinks == 0} {
  error "no motion_clk register for the spare flip-flop"
}
set motion_site -1
set nearest {}
foreach site $sites {
  lassign $site x y
  set distance [expr {abs($x - $sx / $sinks) + abs($y - $sy / $sinks)}]
  if {$nearest eq {} || $distance < $nearest} {
    set nearest $distance
    set motion_site [lsearch -exact $sites $site]
  }
}
set tie_master [$db findMaster $spare_tie_cell]

# Cells of a cluster stand side by side in two rows about the site, and the
# legalization of the next stage puts them on free sites nearby
proc place_cluster {insts x y} {
  global row_height
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {$width / 2}]
  set cursor [expr {$x - $half / 2}]
  set row 0
  set used 0
  foreach inst $insts {
    set w [[$inst getMaster] getWidth]
    if {$row == 0 && $used + $w > $half} {
      set row 1
      set cursor [expr {$x - $half / 2}]
    }
    $inst setLocation $cursor [expr {$y + ($row == 0 ? 0 : [dbu $row_height])}]
    $inst setPlacementStatus PLACED
    incr cursor $w
    incr used $w
  }
}

set number 0
set placed 0
foreach site $sites {
  lassign $site x y
  set kinds $spare_kinds
  if {$number == $motion_site} {
    lappend kinds {*}$spare_motion_kinds
  }
  set prefix [format "%sc%02d" $spare_prefix [incr number]]
  set insts {}
  set inputs {}
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the library"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setSourceType DIST
    lappend insts $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect [dict get $clock_nets $kind]
      } else {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }

  # Tie cells, each driving at most the kit's fanout limit of inputs
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set name ${prefix}_tie[incr tie]
    set inst [odb::dbInst_create $block $tie_master $name]
    $inst setSourceType DIST
    set net [odb::dbNet_create $block ${name}_low]
    [$inst findITerm $spare_tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $inst
  }

  place_cluster $insts $x $y
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  incr placed [llength $insts]
  puts [format "spare cluster %s at %.1f %.1f: %d cells" $prefix [um $x] [um $y] [llength $insts]]
}
puts "spares: $placed cells in $number clusters"

write_db  $results/spares.odb
write_def $results/spares.def
