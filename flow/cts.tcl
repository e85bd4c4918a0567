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
set spare_clocks {}
foreach inst [spare_insts] {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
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
proc sink_groups {iterms reach} {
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
    foreach group [sink_groups $sinks $gate_bank_reach] {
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
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -balance_levels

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

proc latest_clock {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Late gated branches
# The builder put a buffer behind nearly every inferred gate, and behind the
# wrappers' gates those branches were the latest of the tree. Where the
# flip-flops behind a gate are clocked later than gate_branch_latest and
# number eight or fewer, the gate drives them itself and the buffers go.
if {$gate_bank_reach > 0 && $gate_branch_latest > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set removed 0
  set gates [lmap inst [$block getInsts] {
    expr {[$inst getMaster] eq $gate_master && ![string match *.u_cell [$inst getName]] ? $inst : [continue]}
  }]
  foreach gate $gates {
    set bank [[$gate findITerm GCLK] getNet]
    set buffers {}
    set flops {}
    foreach iterm [$bank getITerms] {
      if {[$iterm getInst] eq $gate} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach load [[[$inst findITerm X] getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            lappend flops $load
          }
        }
      } else {
        lappend flops $iterm
      }
    }
    if {![llength $buffers] || [llength $flops] > 8} continue
    set kinds [lsort -unique [lmap load $flops {[[$load getInst] getMaster] isSequential}]]
    if {$kinds ne "1"} continue
    set pins [lmap load $flops {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    if {[latest_clock $pins] <= $gate_branch_latest} continue
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $buffer} continue
        $load disconnect
        $load connect $bank
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  estimate_parasitics -placement
  puts "buffers removed behind late inferred gates: $removed"
}

# Port register leaves
# A deeper tree clocks the registers behind the ports of port_leaf_ports
# later than the released tree did, which their neighbour's hold was
# repaired against. Each leaf buffer that clocks one of them, or the buffer
# above several such leaves, moves to the net of its clock, within
# port_leaf_reach, that brings its registers to at most port_leaf_latest and
# no more than port_leaf_spread earlier, to spare the skew, and stays where it
# is. Buffers that share a net slow each other, so a second pass takes the
# single leaves that ended late.

# Buffers that clock port registers: each leaf that clocks one, or the
# buffer above such leaves when it drives nothing else, with the clock pins
# of the port registers below it
proc port_leaves {climb} {
  global block port_registers
  set found [dict create]
  foreach leaf [$block getInsts] {
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set output [[$leaf findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set clock_pins {}
    foreach load [$output getITerms] {
      set name [string map {\\ {}} [[$load getInst] getName]]
      if {[dict exists $port_registers $name]} {
        lappend clock_pins [dict get $port_registers $name]
      }
    }
    if {[llength $clock_pins]} {
      dict set found $leaf $clock_pins
    }
  }
  set climbing $climb
  while {$climbing} {
    set climbing 0
    foreach leaf [dict keys $found] {
      if {![dict exists $found $leaf]} continue
      set input [[$leaf findITerm A] getNet]
      set parent [lindex [lmap pin [$input getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
      if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} continue
      set loads [lmap load [$input getITerms] {expr {[$load getInst] ne $parent ? [$load getInst] : [continue]}}]
      if {[llength [lmap load $loads {expr {[dict exists $found $load] ? [continue] : $load}}]]} continue
      set clock_pins {}
      foreach load $loads {
        lappend clock_pins {*}[dict get $found $load]
        dict unset found $load
      }
      dict set found $parent $clock_pins
      set climbing 1
    }
  }
  return $found
}

if {[llength $port_leaf_ports]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port_registers [dict create]
  foreach pin [get_fanout -from [get_ports $port_leaf_ports] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    dict set port_registers [string map {\\ {}} [get_full_name $cell]] [get_pins -of_objects $cell -filter "name == CLK"]
  }
  set earliest [expr {$port_leaf_latest - $port_leaf_spread}]
  set port_buffers 0
  foreach pass {1 2} {
    foreach {leaf clock_pins} [port_leaves [expr {$pass == 1}]] {
      set latest [latest_clock $clock_pins]
      if {$latest <= $port_leaf_latest} continue

      set own_delay [expr {$latest - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
      set below [tree_buffers [[$leaf findITerm X] getNet]]
      set middle [expr {$port_leaf_latest - $port_leaf_spread / 2}]
      lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
      set direct {}
      set buffered {}
      foreach buffer [tree_buffers [$block findNet core_clk]] {
        if {$buffer eq $leaf || $buffer in $below} continue
        set net [[$buffer findITerm X] getNet]
        if {[input_loads $net] >= 8} continue
        lassign [centre_of [$buffer getBBox]] x y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance > [dbu $port_leaf_reach]} continue
        set promise [expr {[output_arrival $buffer] + $own_delay}]
        if {abs($promise - $middle) <= $port_leaf_spread} {
          lappend direct [list $distance $net]
        }
        if {abs($promise + $port_leaf_buffer_delay - $middle) <= $port_leaf_spread} {
          lappend buffered [list $distance $net]
        }
      }

      # The promise leaves out the new wire, so each candidate is measured,
      # nearest first, since a long new wire ran later than its estimate once
      # routed, and more so at the fast corner. Where no net is near enough in
      # time, a new leaf buffer beside the leaf takes it from an earlier net.
      set parent [[$leaf findITerm A] getNet]
      set best [list $parent $latest [expr {$latest - $port_leaf_latest}] {}]
      set tries {}
      foreach candidate [lrange [lsort -real -index 0 $direct] 0 7] {
        lappend tries [lindex $candidate 1] direct
      }
      foreach candidate [lrange [lsort -real -index 0 $buffered] 0 7] {
        lappend tries [lindex $candidate 1] buffered
      }
      foreach {net kind} $tries {
        set extra {}
        if {$kind eq "buffered"} {
          set name port_clock_[incr port_buffers]
          set extra [odb::dbInst_create $block $leaf_master ${name}_buffer]
          set extra_net [odb::dbNet_create $block $name]
          $extra_net setSigType CLOCK
          [$extra findITerm A] connect $net
          [$extra findITerm X] connect $extra_net
          $extra setLocation {*}[$leaf getLocation]
          $extra setPlacementStatus PLACED
          $extra setSourceType TIMING
          set net $extra_net
        }
        hang_leaf $leaf $net [$leaf getLocation]
        set now [latest_clock $clock_pins]
        set miss [expr {$now > $port_leaf_latest ? $now - $port_leaf_latest : ($now < $earliest ? $earliest - $now : 0.0)}]
        if {$miss < [lindex $best 2]} {
          if {[llength [lindex $best 3]]} {
            lassign [lindex $best 3] old_buffer old_net
            odb::dbInst_destroy $old_buffer
            odb::dbNet_destroy $old_net
          }
          set best [list $net $now $miss [expr {$kind eq "buffered" ? [list $extra $net] : {}}]]
        } elseif {$kind eq "buffered"} {
          hang_leaf $leaf [lindex $best 0] [$leaf getLocation]
          odb::dbInst_destroy $extra
          odb::dbNet_destroy $net
        }
        if {$miss == 0.0} break
      }
      hang_leaf $leaf [lindex $best 0] [$leaf getLocation]
      puts [format "port register leaf, pass %d: %-26s %d registers from %.3f to %.3f ns" $pass [$leaf getName] \
        [llength $clock_pins] $latest [latest_clock $clock_pins]]
    }
  }
  if {$port_leaf_master ne ""} {
    set master [[ord::get_db] findMaster $port_leaf_master]
    foreach {leaf clock_pins} [port_leaves 0] {
      $leaf swapMaster $master
    }
    detailed_placement
    estimate_parasitics -placement
  }
  foreach {leaf clock_pins} [port_leaves 0] {
    puts [format "port register leaf: %-26s %d registers at %.3f ns" [$leaf getName] [llength $clock_pins] [latest_clock $clock_pins]]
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

# Repair against the built tree
# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 {*}$setup_repair_options
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db  $results/cts.odb
write_def $results/cts.def

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
