#==============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed outline
#==============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
set outline $::env(OUTLINE)

read_kit_lefs
read_corner slow
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]

set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

set aspect            1.6
set base_utilization  {48.0 49.0}
set narrow_limit      56.0
set density_window    5.0
set back_gap          2.0
set pin_keepout       $row_height
set end_keepout       2.0
set stack {
  u_plane_0.u_line.u_lb0  u_plane_0.u_line.u_lb1
  u_plane_0.u_acc.u_sums  u_plane_1.u_acc.u_sums
  u_plane_1.u_line.u_lb0  u_plane_1.u_line.u_lb1
  u_plane_2.u_line.u_lb0  u_plane_2.u_line.u_lb1
  u_plane_2.u_acc.u_sums  u_pred.u_height0
  u_pred.u_height1        u_pred.u_swath
}
set window_channel {0 2 3}
set core_chains 7
set limits_file signoff/focus_est.limits.toml

#------------------------------------------------------------------------------
# Base outline from its DEF
#------------------------------------------------------------------------------

# Die, core (the extent of the rows), macros and pins of a DEF, read as text
proc read_def_outline {path} {
  global db
  set channel [open $path]
  set text [read $channel]
  close $channel
  regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x1 y1 x2 y2
  set outline [dict create die [list $x1 $y1 $x2 $y2]]
  set core {}
  foreach {-> x y count step} [regexp -all -inline {\nROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
    set box [list $x $y [expr {$x + $count * $step}] [expr {$y + [dbu $::row_height]}]]
    if {$core eq {}} {
      set core $box
    }
    set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
                   [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
  }
  dict set outline core $core
  set sram_area 0.0
  foreach {-> name master} [regexp -all -inline {\n    - (\S+) (RM_IHPSG13_\S+) } $text] {
    set sram_area [expr {$sram_area + [master_area [$db findMaster $master]]}]
  }
  dict set outline sram_area $sram_area
  set pins {}
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
    if {[regexp {USE (POWER|GROUND)} $entry]} continue
    if {[regexp {^(\S+) .*\+ LAYER (\S+) (\([^)]*\) \([^)]*\)).*\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)} \
          [string map {"\n" " "} $entry] -> name layer shape x y orient]} {
      dict set pins $name [list $layer $shape $x $y $orient]
    }
  }
  dict set outline pins $pins
  return $outline
}

proc box_area {box} {
  return [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / 1e6}]
}

set this [read_def_outline $::env(DEF)]
if {$outline eq "base"} {
  set base $this
} else {
  set base [read_def_outline $::env(BASE_DEF)]
}
set base_free [expr {[box_area [dict get $base core]] - [dict get $base sram_area]}]
set base_die [dict get $base die]
set strip [expr {ceil($base_free / 8.0 / [um [lindex $base_die 3]] / $site_width) * $site_width}]
set strip_edge [expr {[lindex $base_die 2] - [dbu $strip]}]

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------

set die [dict get $this die]
set core [dict get $this core]
set die_width [um [lindex $die 2]]
set die_height [um [lindex $die 3]]
if {$outline eq "base"} {
  set ratio [expr {$die_height / $die_width}]
  verdict [expr {abs($ratio - $aspect) <= 0.005 * $aspect}] outline \
    [format "die %.2f x %.2f um, height %.4f times the width" $die_width $die_height $ratio]
} elseif {$outline eq "grade"} {
  verdict [expr {$die eq $base_die && $core eq [dict get $base core]}] outline \
    [format "die %.2f x %.2f um and core as the base's" $die_width $die_height]
} else {
  set expected [expr {[um [lindex $base_die 2]] - $strip}]
  verdict [expr {abs($die_width - $expected) < 0.001 && [lindex $die 3] == [lindex $base_die 3]}] outline \
    [format "die %.2f x %.2f um, base less a %.2f um strip (%.0f um2 of %.0f um2 free)" \
      $die_width $die_height $strip [expr {$strip * [um [lindex $base_die 3]]}] $base_free]
}

# The scan netlist before any repair, counted from its own text
proc netlist_area {path} {
  set area 0.0
  set channel [open $path]
  foreach {-> master} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} [read $channel]] {
    set area [expr {$area + [master_area [[ord::get_db] findMaster $master]]}]
  }
  close $channel
  return $area
}
set netlist_area [netlist_area $::env(NETLIST)]
set free_area [expr {[box_area $core] - [dict get $this sram_area]}]
set utilization [expr {100.0 * $netlist_area / $free_area}]
if {$outline eq "grade"} {
  set base_figure [expr {100.0 * [netlist_area $::env(BASE_NETLIST)] / $free_area}]
  verdict [expr {$utilization <= $narrow_limit}] utilization \
    [format "%.2f%% (%.0f um2 of scan netlist over %.0f um2 free), base %.2f%%, at most %.1f%%" \
      $utilization $netlist_area $free_area $base_figure $narrow_limit]
} elseif {$outline eq "base"} {
  lassign $base_utilization low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.2f%% (%.0f um2 of scan netlist over %.0f um2 free), target %.1f to %.1f%%" \
      $utilization $netlist_area $free_area $low $high]
} else {
  verdict [expr {$utilization <= $narrow_limit}] utilization \
    [format "%.2f%% (%.0f um2 of scan netlist over %.0f um2 free), at most %.1f%%" \
      $utilization $netlist_area $free_area $narrow_limit]
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$path.*" [string map {/ .} [$inst getName]]]} {
      return $inst
    }
  }
  return NULL
}

proc pins_face {inst} {
  set master [$inst getMaster]
  set bottom 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [[$mterm getBBox] yMax] < [$master getHeight] / 2} {
      set bottom 1
    }
  }
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  return [expr {$bottom != $flipped ? "south" : "north"}]
}

proc hard_blockage_covers {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

set macros [lmap path $stack {find_macro $path}]
set found [llength [lsearch -all -not -exact $macros NULL]]
set block_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
verdict [expr {$found == 12 && $block_count == 12}] macros "$found of 12 found by instance path, $block_count blocks in all"
if {$found != 12} {
  puts "check_floorplan: $failures failed"
  exit 1
}

set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
verdict [expr {[llength [lsearch -all -not -regexp $orients {^(R0|MX)$}]] == 0}] orientation "orientations $orients"

set ordered 1
set facing 1
set inside 1
set column_west [lindex $core 2]
set column_east [lindex $core 0]
foreach inst $macros index [lsearch -all $macros *] {
  set box [$inst getBBox]
  if {$index > 0 && [$box yMax] > [[[lindex $macros [expr {$index - 1}]] getBBox] yMin]} {
    set ordered 0
  }
  set want [expr {$index % 2 == 0 ? "south" : "north"}]
  if {[pins_face $inst] ne $want} {
    set facing 0
  }
  if {[$box xMin] < [lindex $core 0] || [$box yMin] < [lindex $core 1] || [$box xMax] > [lindex $core 2] || [$box yMax] > [lindex $core 3]} {
    set inside 0
  }
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}
verdict $ordered stack_order "one column, north to south in the planned order"
verdict $facing pins_face "each pair's pins face the channel between them"
verdict $inside macros_in_core "every macro inside the core"
verdict [expr {$column_east <= $strip_edge}] macros_clear_strip \
  [format "column %.2f to %.2f um, strip from %.2f um" [um $column_west] [um $column_east] [um $strip_edge]]

set gaps {}
set gaps_ok 1
for {set pair 0} {$pair < 5} {incr pair} {
  set lower [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
  set upper [[lindex $macros [expr {2 * $pair + 2}]] getBBox]
  set gap [um [expr {[$lower yMin] - [$upper yMax]}]]
  lappend gaps [format %.2f $gap]
  set x1 [expr {min([$lower xMin], [$upper xMin])}]
  set x2 [expr {max([$lower xMax], [$upper xMax])}]
  if {$gap < $back_gap || ![hard_blockage_covers $x1 [$upper yMax] $x2 [$lower yMin]]} {
    set gaps_ok 0
  }
}
verdict $gaps_ok back_gaps "gaps $gaps um, at least $back_gap um, each under a hard blockage"

# Keep-outs: pin side and both ends of every macro
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set ends [list [expr {[$box xMin] - [dbu $end_keepout]}] [expr {[$box xMax] + [dbu $end_keepout]}]]
  if {[pins_face $inst] eq "south"} {
    lappend keepouts [list [lindex $ends 0] [expr {[$box yMin] - [dbu $pin_keepout]}] [lindex $ends 1] [$box yMax]]
  } else {
    lappend keepouts [list [lindex $ends 0] [$box yMin] [lindex $ends 1] [expr {[$box yMax] + [dbu $pin_keepout]}]]
  }
}
set covered 1
foreach keepout $keepouts {
  if {![hard_blockage_covers {*}$keepout]} {
    set covered 0
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {$covered && [llength $intruders] == 0}] keepouts \
  [format "%.2f um on the pin side, %.2f um at the ends: %s, %d cells inside%s" $pin_keepout $end_keepout \
    [expr {$covered ? "all under hard blockages" : "not all under hard blockages"}] [llength $intruders] \
    [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

#------------------------------------------------------------------------------
# Region densities
#------------------------------------------------------------------------------

set densities [region_densities $column_east]
set west [dict get $densities west]
set east [dict get $densities east]
set overall [dict get $densities overall]
verdict [expr {abs($west - $overall) <= $density_window && abs($east - $overall) <= $density_window}] densities \
  [format "west column and channels %.1f%%, east column %.1f%%, overall %.1f%% as placed" $west $east $overall]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

proc expected_side {name} {
  switch -glob $name {
    pixel_* { return west }
    tag_*   { return east }
    z_*     { return south }
    default { return north }
  }
}

set channels {}
for {set pair 0} {$pair < 6} {incr pair} {
  lappend channels [list [[[lindex $macros [expr {2 * $pair + 1}]] getBBox] yMax] [[[lindex $macros [expr {2 * $pair}]] getBBox] yMin]]
}

set side_faults {}
set over_column {}
set channel_faults {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend side_faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == [lindex $die 2]} {
    set side east
    lappend east_pins [list $name [$box yMin]]
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    set side north
  }
  set want [expected_side $name]
  if {$side ne $want || $layer ne [dict get $pin_layer_sides $want]} {
    lappend side_faults "$name on $side $layer"
  }
  if {$side in {north south}} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x > $column_west && $x < $column_east) || $x >= $strip_edge} {
      lappend over_column $name
    }
  }
  if {[regexp {^pixel_data\[(\d+)\]$} $name -> bit]} {
    set channel [lindex $window_channel [expr {$bit / 32}]]
  } elseif {[string match pixel_* $name]} {
    set channel 2
  } else {
    continue
  }
  lassign [lindex $channels $channel] low high
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $low || $y > $high} {
    lappend channel_faults $name
  }
}
verdict [expr {[llength $side_faults] == 0}] pin_sides \
  "pixels west and tags east on Metal3, z south and the rest north on Metal2, supplies on TopMetal1[expr {[llength $side_faults] ? ": [lrange $side_faults 0 3]" : ""}]"
verdict [expr {[llength $over_column] == 0}] pins_over_logic \
  "north and south pins over a logic column and clear of the strip[expr {[llength $over_column] ? ": [lrange $over_column 0 3]" : ""}]"
verdict [expr {[llength $channel_faults] == 0}] pixel_channels \
  "each plane's pixels at its window channel, markers at channel 3[expr {[llength $channel_faults] ? ": [lrange $channel_faults 0 3]" : ""}]"

if {$outline ne "base"} {
  set base_pins [dict get $base pins]
  set this_pins [dict get $this pins]
  set moved {}
  foreach name [dict keys $base_pins] {
    if {[expected_side $name] ne "east" && [dict get $base_pins $name] ne [dict get $this_pins $name]} {
      lappend moved $name
    }
  }
  verdict [expr {[llength $moved] == 0}] kept_pins \
    "west, north and south pins as in the base[expr {[llength $moved] ? ": [lrange $moved 0 3]" : ""}]"
  set base_order [lmap entry [lsort -integer -index 1 [lmap name [dict keys $base_pins] {
    if {[expected_side $name] ne "east"} continue
    list $name [lindex [dict get $base_pins $name] 3]
  }]] {lindex $entry 0}]
  set this_order [lmap entry [lsort -integer -index 1 $east_pins] {lindex $entry 0}]
  verdict [expr {$base_order eq $this_order}] east_order "[llength $this_order] east pins in the base order on the new edge"
}

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------

set channel [open $limits_file]
regexp {top_layer\s*=\s*"(\w+)"} [read $channel] -> top_layer
close $channel
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set top_index [lsearch -exact $routing_layers $top_layer]
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[lsearch -exact $routing_layers $low] < 0 || [lsearch -exact $routing_layers $high] > $top_index} {
    lappend layer_faults $range
  }
}
# Signal wires as written in the DEF's NETS section
set channel [open $::env(DEF)]
set text [read $channel]
close $channel
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set wire_faults {}
foreach layer [lrange $routing_layers [expr {$top_index + 1}] end] {
  if {[regexp " $layer " $nets]} {
    lappend wire_faults $layer
  }
}
set top_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_supply
      }
    }
  }
}
verdict [expr {[llength $layer_faults] == 0 && [llength $wire_faults] == 0 && $top_supply == 0}] layers \
  "signals $signal_layers, clocks $clock_layers, no signal wire above $top_layer, $top_supply supply shapes on TopMetal2"

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

create_clock -name core_clk -period 10 [get_ports core_clk]
create_clock -name motion_clk -period 20 [get_ports motion_clk]
set clock_of {}
foreach clock {core_clk motion_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}

# Timing repair may put buffers or inverter pairs on scan nets
proc buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc stage_output {inst} {
  return [[$inst findITerm [expr {[buffer $inst] ? "X" : "Y"}]] getNet]
}

# Pins that a net reaches through buffers and an even count of inverters
proc reached {net pin_name {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      if {!$inverted} {
        lappend found $iterm
      }
    } elseif {[buffer $inst] || [inverter $inst]} {
      lappend found {*}[reached [stage_output $inst] $pin_name [expr {$inverted ^ [inverter $inst]}]]
    }
  }
  return $found
}

proc reaches_port {net port {inverted 0}} {
  if {!$inverted && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([buffer $inst] || [inverter $inst])
        && [reaches_port [stage_output $inst] $port [expr {$inverted ^ [inverter $inst]}]]} {
      return 1
    }
  }
  return 0
}

# Spare flip-flops stand outside the chains, inputs tied, until a metal fix uses them
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
set plain_flops [lmap inst [$block getInsts] {expr {[scan_twin [$inst getMaster]] ne "NULL" ? $inst : [continue]}}]
set lengths {}
set chain_faults {}
set seen 0
for {set i 0} {$i < $core_chains + 1} {incr i} {
  set want [expr {$i < $core_chains ? "core_clk" : "motion_clk"}]
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set last NULL
  while {![reaches_port $net "scan_out\[$i\]"]} {
    set inputs [reached $net SCD]
    if {[llength $inputs] != 1 || $length > [llength $scan_flops]} {
      lappend chain_faults "chain $i breaks after $length flops"
      break
    }
    set last [[lindex $inputs 0] getInst]
    if {![dict exists $clock_of $last] || [dict get $clock_of $last] ne $want} {
      lappend chain_faults "chain $i holds [$last getName], not on $want"
    }
    set net [[$last findITerm Q] getNet]
    incr length
  }
  if {$last ne "NULL" && [string match *.first_stage* [string map {/ .} [$last getName]]]} {
    lappend chain_faults "chain $i ends on [$last getName]"
  }
  lappend lengths $length
  incr seen $length
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {[llength $chain_faults] == 0 && $seen == [llength $scan_flops] && [llength $plain_flops] == 0 && $spread <= 2}] chains \
  "lengths $lengths, $seen of [llength $scan_flops] scan flops, [llength $plain_flops] plain flops, $spare_flops spare flops apart[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 2]" : ""}]"

# scan_en reaches every scan enable, and the test enable of every clock gate
# that synthesis inferred, through buffers and inverter pairs of fanout eight
# or less. The wrappers' gates take test_mode.
set inferred_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match *.u_cell [$inst getName]]} {
    incr inferred_gates
  }
}
set level_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set depth 0
set enables 0
set gate_enables 0
set worst_fanout 0
while {[llength $level_nets] > 0} {
  set next {}
  foreach entry $level_nets {
    lassign $entry net inverted
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gate_enables [expr {!$inverted}]
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables [expr {!$inverted}]
      } elseif {[buffer $inst] || [inverter $inst]} {
        lappend next [list [stage_output $inst] [expr {$inverted ^ [inverter $inst]}]]
      }
    }
    set worst_fanout [expr {max($worst_fanout, $loads)}]
  }
  set level_nets $next
  incr depth
}
verdict [expr {$enables == [llength $scan_flops] && $gate_enables == $inferred_gates && $worst_fanout <= $scan_fanout}] scan_enable \
  "$enables scan enables and $gate_enables of $inferred_gates inferred clock gates through $depth levels, largest fanout $worst_fanout"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
