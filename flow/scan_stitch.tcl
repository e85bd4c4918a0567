#==============================================================================
# scan_stitch.tcl : scan chains by location and scan_en tree
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set outline $::env(OUTLINE)

read_db $results/place_global.odb
read_corner slow
read_sdc $::env(SDC)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Procedures
#------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
}

proc first_stage {inst} {
  return [string match *.first_stage* [string map {/ .} [$inst getName]]]
}

# A chain never ends on the first stage of a synchronizer, which would leave
# that flop driving a port. Each first stage is followed by its own second
# stage where both are in the chain, so its output gains no load outside the
# synchronizer.
proc keep_synchronizers {chain} {
  foreach inst $chain {
    if {![first_stage $inst]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set second [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $chain $second] >= 0} {
        set chain [lsearch -all -inline -not -exact $chain $second]
        set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $second]
      }
    }
  }
  while {[first_stage [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  return $chain
}

# scan_out is tied low through constant cells in the netlist. Once the port
# has moved to its chain, cells that drive nothing are removed, back to the tie.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Loads are cut across the longer side of their spread into groups of at
# most the fanout limit
proc split_loads {loads fanout} {
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [centre [$load getInst]] 0}]
  set ys [lmap load $loads {lindex [centre [$load getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [centre [$load getInst]] $axis]}]]
  set cut [expr {[llength $loads] * ($groups / 2) / $groups}]
  return [concat \
    [split_loads [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}] $fanout] \
    [split_loads [lmap entry [lrange $sorted $cut end] {lindex $entry 0}] $fanout]]
}

# A level in the narrowed outline with a netlist of its own (own_chains in
# its settings) stitches its chains anew, as the base does
if {![info exists own_chains]} {
  set own_chains 0
}

if {$outline ne "narrow" || $own_chains} {
  #----------------------------------------------------------------------------
  # Chains
  #----------------------------------------------------------------------------

  set core_chains 7
  set core_flops [scan_flops_of core_clk]
  set motion_flops [scan_flops_of motion_clk]
  foreach inst $motion_flops {
    if {[lsearch -exact $core_flops $inst] >= 0} {
      error "[$inst getName] is clocked by both clocks"
    }
  }

  # Core chains take equal counts in vertical strips from west to east. Each
  # runs south along the west half of its strip and back north along the east
  # half, so that it starts and ends near the scan pins on the north edge.
  set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]]
  set count [llength $by_x]
  set chains {}
  for {set i 0} {$i < $core_chains} {incr i} {
    set strip [lrange $by_x [expr {$i * $count / $core_chains}] [expr {($i + 1) * $count / $core_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lmap entry [lrange $strip 0 [expr {$half - 1}]] {
      list [lindex $entry 0] [lindex [centre [lindex $entry 0]] 1]
    }]]
    set north [lsort -integer -index 1 [lmap entry [lrange $strip $half end] {
      list [lindex $entry 0] [lindex [centre [lindex $entry 0]] 1]
    }]]
    lappend chains [keep_synchronizers [lmap entry [concat $south $north] {lindex $entry 0}]]
  }

  # Motion chain, nearest neighbour first from its scan input
  set port_box [[lindex [[$block findBTerm {scan_in[7]}] getBPins] 0] getBBox]
  set here [list [$port_box xMin] [$port_box yMin]]
  set left $motion_flops
  set chain {}
  while {[llength $left] > 0} {
    set best {}
    foreach inst $left {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    set inst [lindex $best 0]
    lappend chain $inst
    set left [lsearch -all -inline -not -exact $left $inst]
    set here [centre $inst]
  }
  lappend chains [keep_synchronizers $chain]

  #----------------------------------------------------------------------------
  # Stitching
  #----------------------------------------------------------------------------

  set chain_rows {}
  foreach chain $chains index [lsearch -all $chains *] {
    set clock [expr {$index < $core_chains ? "core_clk" : "motion_clk"}]
    set previous [$block findNet "scan_in\[$index\]"]
    foreach inst $chain position [lsearch -all $chain *] {
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm Q] getNet]
      lappend chain_rows [dict create chain $index position $position instance [$inst getName] clock $clock]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead_drivers $tied
    puts [format "chain %d: %d flops on %s" $index [llength $chain] $clock]
  }

  #----------------------------------------------------------------------------
  # scan_en tree
  #----------------------------------------------------------------------------

  # Each group of loads gets a buffer at its centre, and the buffers are
  # grouped again until no more than the fanout limit remain on the port
  set tree_buffer [[ord::get_db] findMaster $scan_leaf_buffer]
  set scan_enable [$block findNet scan_en]
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $scan_fanout} {
    set next {}
    set groups [split_loads $loads $scan_fanout]
    foreach group $groups index [lsearch -all $groups *] {
      set name "scan_en_tree_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $tree_buffer "${name}_buffer"]
      set x 0
      set y 0
      foreach load $group {
        lassign [centre [$load getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $scan_enable
      lappend next [$buffer findITerm A]
    }
    puts [format "scan_en level %d: %d buffers" $level [llength $next]]
    set tree_buffer [[ord::get_db] findMaster $scan_tree_buffer]
    set loads $next
    incr level
  }
} else {
  # The narrowed outline re-places the base's frozen netlist: its chains are
  # checked link by link against the base's list and kept as they are
  set chain_rows [read_csv $::env(BASE_RESULTS)/scan_chains.csv]
  set previous {}
  foreach row $chain_rows {
    set inst [$block findInst [dict get $row instance]]
    if {$inst eq "NULL"} {
      error "chain [dict get $row chain] lost [dict get $row instance]"
    }
    if {[dict get $row position] == 0} {
      set source [$block findNet "scan_in\[[dict get $row chain]\]"]
    } else {
      set source [[$previous findITerm Q] getNet]
    }
    if {[[$inst findITerm SCD] getNet] ne $source} {
      error "chain [dict get $row chain] is broken before [dict get $row instance]"
    }
    set previous $inst
  }
  puts "scan chains: [llength $chain_rows] flops kept from the base"
}

write_csv $results/scan_chains.csv {chain position instance clock} $chain_rows
global_connect

write_verilog $results/scan.v
write_db  $results/scan_stitch.odb
write_def $results/scan_stitch.def
