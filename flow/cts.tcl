#==============================================================================
# cts.tcl : clock trees, SRAM clock leaves and repair
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/place_detail.odb
read_corners
read_sdc $::env(SDC)
level_repair_settings
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_*}
set block [ord::get_db_block]

# Spare flip-flops held aside
# On the root nets the spare flip-flops, spread over the whole core, took the
# narrowed outline's latency from 1.68 to 1.95 ns and added 12 mm of clock
# wire. They are taken off the clock nets here and put on the nearest leaf
# of their own clock afterwards. The tree builder also stops on a dont_touch
# sink, so they are free until then.
hold_spares 0

# A level's spare plan holds clusters within reach of the cells that a metal
# fix joins (spare_target_groups). Legalization round the tree's new cells
# moved such cells by up to 23 um, so they stand firm through this stage.
set firm_fix_cells {}
foreach {group patterns} $spare_target_groups {
  foreach inst [dict values [fix_cells $patterns]] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend firm_fix_cells $inst
    }
  }
}
if {[llength $firm_fix_cells]} {
  puts "spare plan: [llength $firm_fix_cells] fix cells firm through the tree stage"
}

# A level's spare plan may keep spare flip-flops on the free-running leaves
# of the clocks of spare_ungated_clocks: in each strip, those of the clusters
# nearest the registers on the clock's root net, spare_strip_flops of them
# and every other within 40 um of such a register, stay on the root net, so
# that the builder clusters them with those registers at leaf depth
proc free_running_flops {} {
  global spare_ungated_clocks spare_strip_flops spare_flop_clocks spare_prefix
  set kept {}
  if {[llength $spare_ungated_clocks] == 0} {
    return $kept
  }
  set column [sram_column]
  foreach clock $spare_ungated_clocks {
    set net [[ord::get_db_block] findNet $clock]
    set registers {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ${spare_prefix}* [$inst getName]]} {
        if {[dict exists $spare_flop_clocks [spare_kind $inst]]} {
          lappend flops $iterm
        }
      } elseif {![[$inst getMaster] isBlock] && [is_register [$inst getMaster]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set ranked [dict create west {} column {} east {}]
    foreach iterm $flops {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest 1e30
      foreach register $registers {
        lassign $register rx ry
        set nearest [expr {min($nearest, abs($x - $rx) + abs($y - $ry))}]
      }
      dict lappend ranked [strip_of $x $column] [list $nearest $iterm]
    }
    dict for {strip entries} $ranked {
      set rank 0
      foreach entry [lsort -real -index 0 $entries] {
        lassign $entry distance iterm
        if {[incr rank] <= $spare_strip_flops || $distance <= [dbu 40.0]} {
          lappend kept $iterm
          puts [format "spare flip-flop on %s through the tree: %s, %s strip, %.1f um from a register" \
            $clock [[$iterm getInst] getName] $strip [um $distance]]
        }
      }
    }
  }
  return $kept
}
set free_running [free_running_flops]

set spare_clocks {}
foreach inst [spare_insts] {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $iterm ni $free_running} {
    lappend spare_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# SRAM clock pins held aside
# The tree builder puts macro clock pins on a shallow tree of their own,
# which clocked the SRAMs a nanosecond before the flops. They are taken off
# the clock nets here and hung on leaves of the register tree afterwards.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend held $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Inferred gates by place
# Synthesis groups register bits by enable, and the bits of one bank can lie
# a millimetre apart, so the tree behind each gate added up to two levels to
# every branch. With gate_bank_reach above 0, each inferred gate is copied for
# every group of its flip-flops that fits in that half-perimeter, and the
# copy is placed among them.
proc sink_groups {iterms reach {limit 0}} {
  set groups [lmap iterm $iterms {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    list $x $y $x $y [list $iterm]
  }]
  while {[llength $groups] > 1} {
    set best {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $i] ax0 ay0 ax1 ay1
        lassign [lindex $groups $j] bx0 by0 bx1 by1
        if {$limit > 0 && [llength [lindex $groups $i 4]] + [llength [lindex $groups $j 4]] > $limit} continue
        set size [expr {max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)}]
        if {$size <= [dbu $reach] && ($best eq {} || $size < [lindex $best 0])} {
          set best [list $size $i $j]
        }
      }
    }
    if {$best eq {}} break
    lassign $best size i j
    lassign [lindex $groups $i] ax0 ay0 ax1 ay1 a
    lassign [lindex $groups $j] bx0 by0 bx1 by1 b
    set groups [lreplace $groups $j $j]
    lset groups $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] \
      [expr {max($ay1, $by1)}] [concat $a $b]]
  }
  return $groups
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$gate_bank_reach > 0} {
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    if {[string match *.u_cell [$inst getName]]} continue
    incr gates
    set bank [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$bank getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set count 0
    foreach group [sink_groups $sinks $gate_bank_reach $gate_group_limit] {
      lassign $group x0 y0 x1 y1 members
      set gate $inst
      if {[incr count] > 1} {
        set name "[$inst getName]_copy[expr {$count - 1}]"
        set gate [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $net
        }
        $gate setSourceType TIMING
        incr copies
      }
      $gate setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $gate setPlacementStatus PLACED
    }
  }
  detailed_placement
  puts "inferred clock gates: $gates, copies by place: $copies"
}

# Register trees
# Leaves and every level above them drive at most eight pins, the kit's
# fanout limit, which binds clock nets too.
# A level may bound the wire between two cells of the tree
# (tree_buffer_distance, um), which the builder then balances with the rest
if {![info exists tree_buffer_distance]} {
  set tree_buffer_distance 0.0
}
set tree_options {}
if {$tree_buffer_distance > 0} {
  lappend tree_options -distance_between_buffers $tree_buffer_distance
}
# and the span of a leaf's sinks (tree_cluster_diameter, um)
if {[info exists tree_cluster_diameter] && $tree_cluster_diameter > 0} {
  lappend tree_options -sink_clustering_max_diameter $tree_cluster_diameter
}
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -balance_levels {*}$tree_options

# SRAM clock leaves
# Each SRAM clock pin gets a leaf buffer of its own at the pin, driven from
# the nearest net of its own clock that feeds leaf buffers, so that it sits
# at the depth of the flops around it.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [tree_leaves [[$inst findITerm X] getNet]]
      lappend leaves {*}[expr {[llength $below] ? $below : [list $inst]}]
    }
  }
  return $leaves
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
set sram_leaves {}
foreach {iterm net} $held {
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set best [list $net {}]
  foreach leaf [tree_leaves $net] {
    set parent [[$leaf findITerm A] getNet]
    set loads [llength [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    if {$loads >= 8} continue
    set driver [lindex [lmap pin [$parent getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    lassign [centre_of [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[lindex $best 1] eq {} || $distance < [lindex $best 1]} {
      set best [list $parent $distance]
    }
  }
  set name sram_clock_[incr count]
  set leaf_net [odb::dbNet_create $block $name]
  set leaf [odb::dbInst_create $block $leaf_master ${name}_buffer]
  [$leaf findITerm A] connect [lindex $best 0]
  [$leaf findITerm X] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation $pin_x [expr {$pin_y + ([[$iterm getInst] getOrient] eq "R0" ? -[dbu 8.0] : [dbu 4.0])}]
  $leaf setPlacementStatus PLACED
  $leaf setSourceType TIMING
  $leaf_net setSigType CLOCK
  lappend sram_leaves $leaf [lindex $best 0] $net
}
puts "sram clock leaves: $count"

# SRAM clock advance
# With sram_leaf_advance above 0, each SRAM read port's leaf buffer moves to
# the net of its own tree, within sram_leaf_reach um, that clocks the SRAM
# that much ahead of the mean of the registers that capture its read data,
# and no more than sram_leaf_limit ahead of the latest of them, so that the
# read data gains the time. Write-only ports keep their depth.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}

proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}

proc input_loads {net} {
  return [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
}

# Clock pin of the SRAM port that a leaf drives, and the clock pins of the
# registers that capture that port's read data
proc sram_port {leaf} {
  global register_clocks
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set port [string index [[$iterm getMTerm] getName] 0]
    set clock_pin [get_pins "[$inst getName]/${port}_CLK"]
    set data_pins [get_pins -quiet "[$inst getName]/${port}_DOUT*"]
    set captures {}
    if {[llength $data_pins]} {
      foreach pin [get_fanout -from $data_pins -endpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clocks $cell]} {
          dict set captures $cell [dict get $register_clocks $cell]
        }
      }
    }
    return [list $clock_pin [dict values $captures]]
  }
  error "[$leaf getName] drives no SRAM"
}

# Mean and largest lead of the capture registers' clock over the SRAM's
proc sram_leads {clock_pin captures} {
  set arrival [get_property $clock_pin arrival_max_rise]
  set leads [lmap pin $captures {expr {[get_property $pin arrival_max_rise] - $arrival}}]
  return [list [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::max {*}$leads]]
}

proc hang_leaf {leaf net location} {
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $net
  $leaf setLocation {*}$location
  estimate_parasitics -placement
}

# Candidates go by the arrival that they promise, and the first whose
# measured leads meet the aim within 50 ps and the limit stays. A leaf that
# moves up the tree is tried beside its new driver, where it drives the long
# wire to the SRAM itself, and then at the SRAM pin, since on the weaker
# upper nets that wire slowed the whole branch.
if {$sram_leaf_advance > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $sram_masters} {
      dict set register_clocks [get_full_name $cell] $pin
    }
  }
  set starts [dict create]
  foreach {leaf parent root} $sram_leaves {
    lassign [sram_port $leaf] clock_pin captures
    if {![llength $captures]} continue
    lassign [sram_leads $clock_pin $captures] mean_lead max_lead
    dict set starts $leaf [list $mean_lead $max_lead]
    set own_delay [expr {[get_property $clock_pin arrival_max_rise] - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
    set aim [expr {[get_property $clock_pin arrival_max_rise] + $mean_lead - $sram_leaf_advance}]
    lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
    set candidates {}
    foreach buffer [tree_buffers $root] {
      if {[string match sram_clock_* [$buffer getName]]} continue
      set net [[$buffer findITerm X] getNet]
      if {[input_loads $net] >= 8} continue
      lassign [centre_of [$buffer getBBox]] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > [dbu $sram_leaf_reach]} continue
      lappend candidates [list [expr {abs([output_arrival $buffer] + $own_delay - $aim)}] $net $buffer]
    }
    set best [list $parent [$leaf getLocation] [expr {$max_lead <= $sram_leaf_limit ? abs($mean_lead - $sram_leaf_advance) : 1e9}]]
    set tries {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
      lassign $candidate -> net driver
      lappend tries $net [$driver getLocation] $net [lindex $best 1]
    }
    foreach {net location} $tries {
      hang_leaf $leaf $net $location
      lassign [sram_leads $clock_pin $captures] mean_lead max_lead
      set miss [expr {$max_lead <= $sram_leaf_limit ? abs($mean_lead - $sram_leaf_advance) : 1e9}]
      if {$miss < [lindex $best 2]} {
        set best [list $net $location $miss]
      }
      if {$miss <= 0.05} break
    }
    hang_leaf $leaf {*}[lrange $best 0 1]
  }
  foreach {leaf parent root} $sram_leaves {
    if {![dict exists $starts $leaf]} continue
    lassign [sram_port $leaf] clock_pin captures
    puts [format "sram clock advance: %-22s %s ahead of its %d capture registers by %.3f ns, at most %.3f ns, from %.3f and %.3f ns" \
      [$leaf getName] [get_full_name $clock_pin] [llength $captures] {*}[sram_leads $clock_pin $captures] {*}[dict get $starts $leaf]]
  }
}

# Spare flip-flop clocks
# Each goes on the nearest leaf net of its clock, gated or not, that has
# fewer than eight loads and drives registers only, at their depth. Ungated
# leaves alone were too far from some clusters (0.4 ns late), and a leaf that
# feeds clock gates or an SRAM sits a nanosecond or more earlier than the
# registers, which gave 1.5 ns of skew.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [$inst findITerm X]
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set below [clock_leaves [$output getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set hung 0
foreach {iterm root} $spare_clocks {
  lassign [centre_of [[$iterm getInst] getBBox]] flop_x flop_y
  set best {}
  foreach leaf [clock_leaves $root] {
    set net [[$leaf findITerm X] getNet]
    set loads 0
    set other 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      set master [[$load getInst] getMaster]
      set other [expr {$other || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"}]
    }
    if {$loads >= 8 || $other} continue
    lassign [centre_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq {}} {
    error "no clock leaf with room for [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
  incr hung
}
puts "spare flip-flops on clock leaves: $hung"
detailed_placement
hold_spares

# Far gate leaves
# The builder clusters the inferred gates' clock pins with the flip-flops,
# and left some gates 250 um and more from their leaf buffer. Routed, such
# a wire ran to three times its length and 190 ps of slew at the typical
# corner. With gate_leaf_distance above 0, each inferred gate that far from
# its driver moves to the nearest buffer of its own gated or free tree
# within that distance whose output is within 50 ps of its driver's and has
# room under the fanout limit.
# The net at the head of a net's own gated or free tree
proc domain_root {net} {
  while 1 {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

if {$gate_leaf_distance > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set moved 0
  set stayed 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match *.u_cell [$gate getName]]} continue
    set input [[$gate findITerm CLK] getNet]
    set driver [lindex [lmap pin [$input getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [centre_of [$gate getBBox]] gate_x gate_y
    lassign [centre_of [$driver getBBox]] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= [dbu $gate_leaf_distance]} continue
    set arrival [output_arrival $driver]
    set best {}
    foreach buffer [tree_buffers [domain_root $input]] {
      set net [[$buffer findITerm X] getNet]
      if {$net eq $input || [input_loads $net] >= 8} continue
      if {abs([output_arrival $buffer] - $arrival) > 0.05} continue
      lassign [centre_of [$buffer getBBox]] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance <= [dbu $gate_leaf_distance] && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $net]
      }
    }
    if {$best eq {}} {
      incr stayed
      continue
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $best 1]
    incr moved
  }
  estimate_parasitics -placement
  puts "far gate leaves: $moved moved, $stayed without a nearer net"
}

# Tree slews
# The builder left upper tree nets of 300 um and more on one buffer, whose
# far loads saw up to 280 ps of slew at the typical corner, and the SRAM and
# spare leaves lengthen some more. They are mended once every leaf hangs. With
# tree_slew_aim above 0, each clock buffer whose loads see more than that
# at the slow corner is sized up, twice at most, and a clock gate whose
# loads see more gets a buffer.
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

if {$tree_slew_aim > 0} {
  set_propagated_clock [all_clocks]

  set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set sized 0
  foreach round {1 2} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      if {[worst_load_slew $output] > $tree_slew_aim} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        incr sized
      }
    }
  }

  # A gate, of drive 1, whose loads are still too slow gets a buffer of the
  # largest size at its output
  set gate_buffers 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL" || [worst_load_slew $output] <= $tree_slew_aim} continue
    set name [string map {$ _} [$gate getName]]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    incr gate_buffers
  }
  if {$gate_buffers} {
    detailed_placement
  }

  estimate_parasitics -placement
  set above 0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [worst_load_slew $net]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $tree_slew_aim} {
      incr above
      set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
      puts [format "tree slew: %-28s %.3f ns, driven by %s" [$net getName] $slew \
        [expr {$driver eq "" ? "a port" : [[$driver getMaster] getName]}]]
    }
  }
  puts [format "tree slews: %d buffers sized up, %d gates buffered, worst %.3f ns, %d nets above %.3f ns" \
    $sized $gate_buffers $worst $above $tree_slew_aim]
}

# Tree nets round the SRAM column
# The SRAMs block Metal1 to Metal4 and carry supply straps on Metal5, so a
# clock net whose loads lie across an SRAM row from its driver is routed
# round the nearer end of the column, at two to three times the length that
# the builder counted, and its far loads read the longest slews of the tree
# (up to 326 ps at slow). With tree_detour_limit above 0 (um), such a net
# whose way round is longer than that gets a buffer of its driver's size
# halfway round, which drives the loads across the row, and the nets that
# this makes are looked at again.
if {![info exists tree_detour_limit]} {
  set tree_detour_limit 0.0
}
if {$tree_detour_limit > 0} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set column_west [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
  set column_east [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
  set clearance [dbu 6.0]
  set limit [dbu $tree_detour_limit]
  proc across_row {macros x0 y0 x1 y1} {
    foreach box $macros {
      lassign $box bx0 by0 bx1 by1
      if {$by0 >= min($y0, $y1) && $by1 <= max($y0, $y1)
          && (($x0 > $bx0 && $x0 < $bx1) || ($x1 > $bx0 && $x1 < $bx1))} {
        return 1
      }
    }
    return 0
  }
  set repeaters 0
  set drivers [lmap inst [$block getInsts] {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  for {set round 1} {$round <= 3 && [llength $drivers]} {incr round} {
    set next {}
    foreach inst $drivers {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      lassign [[$inst findITerm X] getAvgXY] found dx dy
      set far {}
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {[across_row $macros $dx $dy $x $y]} {
          lappend far [list $iterm $x $y]
        }
      }
      if {[llength $far] == 0} continue
      set fx [expr {[::tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
      set fy [expr {[::tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
      set west_way [expr {abs($dx - $column_west) + abs($fx - $column_west)}]
      set east_way [expr {abs($dx - $column_east) + abs($fx - $column_east)}]
      set ex [expr {$west_way < $east_way ? $column_west - $clearance : $column_east + $clearance}]
      set out [expr {abs($ex - $dx)}]
      set along [expr {abs($fy - $dy)}]
      set in [expr {abs($fx - $ex)}]
      if {$out + $along + $in <= $limit} continue

      # Halfway round: out along the driver's channel, along the column's
      # end and in along the far loads' channel
      set half_way [expr {($out + $along + $in) / 2}]
      if {$half_way <= $out} {
        set rx [expr {$dx + ($ex > $dx ? 1 : -1) * $half_way}]
        set ry $dy
      } elseif {$half_way <= $out + $along} {
        set rx $ex
        set ry [expr {$dy + ($fy > $dy ? 1 : -1) * ($half_way - $out)}]
      } else {
        set rx [expr {$ex + ($fx > $ex ? 1 : -1) * ($half_way - $out - $along)}]
        set ry $fy
      }
      set name "[$inst getName]_round_$round"
      set repeater [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$repeater findITerm A] connect $output
      [$repeater findITerm X] connect $net
      foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      $repeater setLocation $rx $ry
      $repeater setPlacementStatus PLACED
      $repeater setSourceType TIMING
      lappend next $repeater
      incr repeaters
      puts [format "tree detour: %s, %.0f um round the column, %d loads from a repeater at %.1f %.1f um" \
        [$output getName] [um [expr {$out + $along + $in}]] [llength $far] [um $rx] [um $ry]]
    }
    set drivers $next
  }
  if {$repeaters} {
    detailed_placement
  }
  puts "tree detours: $repeaters repeaters over $tree_detour_limit um"
}

# Repair against the built tree
# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
level_parasitics_ready
repair_design
repair_timing -setup -setup_margin 0.05 {*}$setup_repair_options
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

foreach inst $firm_fix_cells {
  $inst setPlacementStatus PLACED
}
write_db  $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
