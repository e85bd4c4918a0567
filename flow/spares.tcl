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

#------------------------------------------------------------------------------
# Clusters of a level's spare plan
#------------------------------------------------------------------------------

# These are sited first, and the cover below counts the bins that they reach
set seeds {}

# Fix cells of the spare groups, covered greedily, each site taken at the
# cell that brings the most others within reach
# The detailed placement stage first puts the cells on each SRAM read pin's
# single-load chain, up to the first register, beside the pin when they lie
# more than 60 um from it (flow/place_detail.tcl), which moved some of the
# read multiplexer's fix cells by 200 to 300 um. Their places are taken as
# that stage will give them.
proc sram_read_places {} {
  global row_height
  set places [dict create]
  set read_reach [dbu 60.0]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach pin [$macro getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] <= [$macro_box yMin]} {
        set y [expr {[$macro_box yMin] - [dbu [expr {2 * $row_height}]]}]
      } else {
        set y [expr {[$macro_box yMax] + [dbu $row_height]}]
      }
      set net [$pin getNet]
      for {set depth 0} {$depth < 4} {incr depth} {
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {[[$cell getMaster] isBlock] || [$cell isFixed]} break
        set box [$cell getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $read_reach} {
          set width [expr {[$box xMax] - [$box xMin]}]
          set height [expr {[$box yMax] - [$box yMin]}]
          dict set places [$cell getName] [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        }
        set output [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        if {[llength $output] != 1 || [[$cell getMaster] isSequential]} break
        set net [[lindex $output 0] getNet]
        if {$net eq "NULL"} break
      }
    }
  }
  return $places
}

# A cell that global placement left over an SRAM is legalized beside it, so
# it is taken at the nearer side of the SRAM and its keep-out. The SRAMs
# stand in one column with back gaps under a row, so only the sides count.
proc off_macros {x y} {
  set clearance [dbu 2.5]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [list [expr {[$box xMin] - $clearance}] $y [expr {$x - [$box xMin]}]] \
      [list [expr {[$box xMax] + $clearance}] $y [expr {[$box xMax] - $x}]]]
    lassign [lindex [lsort -integer -index 2 $moves] 0] x y
  }
  return [list $x $y]
}

if {[llength $spare_target_groups] > 0} {
  set target_reach [dbu $spare_target_site_reach]
  set targets {}
  set read_places [sram_read_places]
  foreach {group patterns} $spare_target_groups {
    set cells [fix_cells $patterns]
    if {[dict size $cells] == 0} {
      error "no cell matches the spare group $group"
    }
    set predicted 0
    foreach name [lsort [dict keys $cells]] {
      if {[dict exists $read_places $name]} {
        lappend targets [dict get $read_places $name]
        incr predicted
        continue
      }
      set box [[dict get $cells $name] getBBox]
      lappend targets [off_macros [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    puts "spares: group $group, [dict size $cells] fix cells, $predicted of them at the SRAM read pins"
  }
  set open $targets
  while {[llength $open] > 0} {
    set best {}
    set best_near {}
    foreach candidate $open {
      lassign $candidate cx cy
      set near [lmap target $open {
        lassign $target x y
        expr {abs($x - $cx) + abs($y - $cy) <= $target_reach ? $target : [continue]}
      }]
      if {[llength $near] > [llength $best_near]} {
        set best $candidate
        set best_near $near
      }
    }

    # The site goes to the middle of the cells that it serves
    set sx 0
    set sy 0
    foreach target $best_near {
      lassign $target x y
      incr sx $x
      incr sy $y
    }
    set middle [list [expr {$sx / [llength $best_near]}] [expr {$sy / [llength $best_near]}]]
    set far 0
    foreach target $best_near {
      lassign $target x y
      if {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]) > $target_reach} {
        set far 1
      }
    }
    lappend seeds [expr {$far ? $best : $middle}]
    set open [lmap target $open {expr {$target in $best_near ? [continue] : $target}}]
  }
  puts "spares: [llength $targets] fix cells, [llength $seeds] clusters within $spare_target_site_reach um"
}

# Each channel between SRAM rows is cut into equal lengths, and a length
# without a site gets one at its middle
if {$spare_channel_clusters > 0} {
  set added 0
  foreach channel [sram_channels] {
    lassign $channel x0 y0 x1 y1
    set step [expr {($x1 - $x0) / $spare_channel_clusters}]
    for {set part 0} {$part < $spare_channel_clusters} {incr part} {
      set low [expr {$x0 + $part * $step}]
      set high [expr {$low + $step}]
      set held 0
      foreach site $seeds {
        lassign $site x y
        if {$x >= $low && $x < $high && $y > $y0 && $y < $y1} {
          set held 1
          break
        }
      }
      if {!$held} {
        lappend seeds [list [expr {($low + $high) / 2}] [expr {($y0 + $y1) / 2 - [dbu $row_height]}]]
        incr added
      }
    }
  }
  puts "spares: [llength [sram_channels]] channels, $added clusters for $spare_channel_clusters in each"
}

# Greedy cover, each site taken for the most points that it brings within
# reach, ties broken by the lower index so that runs repeat
set uncovered [dict create]
for {set j 0} {$j < $count} {incr j} {
  lassign [lindex $points $j] xj yj
  set reached 0
  foreach seed $seeds {
    lassign $seed x y
    if {abs($x - $xj) + abs($y - $yj) <= $reach} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    dict set uncovered $j 1
  }
}
set uncovered_at_start $uncovered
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
for {set j 0} {$j < $count} {incr j} {
  if {![dict exists $uncovered_at_start $j]} {
    dict set cover $j 2
  }
}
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
set sites [concat $seeds $sites]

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

# A compact cluster stands in two whole rows on the site grid, FIRM, so that
# legalization moves the logic round it rather than spreading its cells. It
# takes the nearest two rows clear of SRAMs and earlier clusters.
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - [dbu 2.0]}] [expr {[$box yMin] - [dbu 2.0]}] \
      [expr {[$box xMax] + [dbu 2.0]}] [expr {[$box yMax] + [dbu 2.0]}]]
  }
}
proc compact_cluster {insts x y} {
  global taken row_height
  set block [ord::get_db_block]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {$width / 2 + [dbu 2.0]}]

  # Rows of the same extent, by their lower edge, as runs beside each other
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set origin [$row getOrigin]
    list [lindex $origin 1] [lindex $origin 0] [$row getOrient] [[$row getSite] getWidth] [[$row getBBox] xMax] [[$row getBBox] yMax]
  }]]

  # The clear box of two rows of one run whose centre lies nearest the site
  set by_place [dict create]
  foreach row $rows {
    dict set by_place [list [lindex $row 0] [lindex $row 1] [lindex $row 4]] $row
  }
  set pitch [dbu $row_height]
  set best ""
  set best_distance 1e30
  foreach lower $rows {
    lassign $lower y0 origin_x orient site row_x1
    if {$row_x1 - $origin_x < $half + [dbu 16.0]} continue
    set key [list [expr {$y0 + $pitch}] $origin_x $row_x1]
    if {![dict exists $by_place $key]} continue
    set upper [dict get $by_place $key]
    set y1 [lindex $upper 5]
    set x0 [expr {max($origin_x, min($x - $half / 2, $row_x1 - $half - [dbu 16.0]))}]
    set x0 [expr {$origin_x + (($x0 - $origin_x) / $site) * $site}]
    set box [list $x0 $y0 [expr {$x0 + $half + [dbu 16.0]}] $y1]
    set distance [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$distance >= $best_distance} continue
    set clear 1
    foreach other $taken {
      if {[lindex $box 0] < [lindex $other 2] && [lindex $box 2] > [lindex $other 0]
          && [lindex $box 1] < [lindex $other 3] && [lindex $box 3] > [lindex $other 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best [list $box $lower $upper]
      set best_distance $distance
    }
  }
  # Where no such box lies within 12 um, as beside an SRAM's corner among
  # other clusters, the cluster is laid out loose instead
  if {$best eq "" || $best_distance > [dbu 12.0]} {
    return 0
  }
  lassign $best box lower upper
  set x0 [lindex $box 0]
  lappend taken $box
  set row $lower
  set cursor $x0
  set used 0
  foreach inst $insts {
    set w [[$inst getMaster] getWidth]
    if {$row eq $lower && $used + $w > $half - [dbu 2.0]} {
      set row $upper
      set cursor $x0
    }
    lassign $row row_y origin_x orient
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor $w
    incr used $w
  }
  return 1
}

set number 0
set placed 0
set loose 0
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

  if {$spare_compact} {
    if {![compact_cluster $insts $x $y]} {
      place_cluster $insts $x $y
      incr loose
    }
  } else {
    place_cluster $insts $x $y
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  incr placed [llength $insts]
  puts [format "spare cluster %s at %.1f %.1f: %d cells" $prefix [um $x] [um $y] [llength $insts]]
}
puts "spares: $placed cells in $number clusters[expr {$spare_compact ? ", $loose of them loose" : ""}]"

write_db  $results/spares.odb
write_def $results/spares.def
