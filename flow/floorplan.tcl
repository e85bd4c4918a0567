#==============================================================================
# floorplan.tcl : outline, SRAM column, pins and blockages
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set outline $::env(OUTLINE)
file mkdir $results

read_kit_lefs
read_corner slow
read_verilog $::env(NETLIST)
link_design focus_est
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Cell and SRAM area
#------------------------------------------------------------------------------

# Flops count at their scan twin's area, as they will be after the swap, and
# the scan_en tree is added, so that the area is that of the scan netlist
set cell_area 0.0
set sram_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {$flop_count > 0} {
  set cell_area [expr {$cell_area + [scan_tree_area $flop_count]}]
}
puts [format "area: %.1f um2 of cells with %d flops at scan area and their scan_en tree, %.1f um2 of SRAM" \
  $cell_area $flop_count $sram_area]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

set site   [dbu $site_width]
set row    [dbu $row_height]
set margin_x [expr {21 * $site}]
set margin_y [expr {3 * $row}]

if {$outline eq "base"} {
  # Smallest 1.6:1 die whose core, less the SRAMs, holds the cells at 49.0%
  set utilization $::env(UTILIZATION)
  set aspect 1.6
  set needed [expr {($cell_area / $utilization + $sram_area) * [dbu 1] * [dbu 1]}]
  set b [expr {2.0 * $margin_y + 2.0 * $aspect * $margin_x}]
  set c [expr {4.0 * $margin_x * $margin_y - $needed}]
  set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

  # Rounding to sites and rows: of the widths near the solution, take the one
  # whose least row count gives the highest utilization within 0.2% of 1.6:1
  set best {}
  set first [expr {int(ceil(($die_width - 2 * $margin_x) / $site)) - 8}]
  for {set sites $first} {$sites <= $first + 16} {incr sites} {
    set width [expr {$sites * $site}]
    set rows [expr {int(ceil(($cell_area / $utilization + $sram_area) / [um $width] / [um $row]))}]
    while {$cell_area / ([um $width] * [um [expr {$rows * $row}]] - $sram_area) > $utilization} {
      incr rows
    }
    set ratio [expr {double($rows * $row + 2 * $margin_y) / ($width + 2 * $margin_x)}]
    set fill [expr {$cell_area / ([um $width] * [um [expr {$rows * $row}]] - $sram_area)}]
    if {abs($ratio - $aspect) <= 0.002 * $aspect && ($best eq {} || $fill > [lindex $best 2])} {
      set best [list $width $rows $fill]
    }
  }
  lassign $best core_width core_rows
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_rows * $row + 2 * $margin_y}]
  set strip 0
} else {
  # Narrowed: the base die less an east strip of one eighth of the base free
  # area. The speed grade keeps the base die exactly.
  set base_outline $::env(BASE_RESULTS)/outline.csv
  set die_width  [dbu [outline_value $base_outline die_width]]
  set die_height [dbu [outline_value $base_outline die_height]]
  set base_free  [outline_value $base_outline free_area]
  set strip 0
  if {$outline eq "narrow"} {
    set strip [expr {int(ceil([dbu [expr {$base_free / 8.0 / [um $die_height]}]] / double($site))) * $site}]
  }
  set die_width [expr {$die_width - $strip}]
}

initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$die_width - $margin_x}]] [um [expr {$die_height - $margin_y}]]] \
  -site CoreSite

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set free_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]] - $sram_area}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, strip %.2f um, utilization %.2f%%" \
  [um $die_width] [um $die_height] [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] [um $strip] \
  [expr {100.0 * $cell_area / $free_area}]]

# Tracks on the cell grid
# The horizontal pitch is 0.42 on every layer up to Metal5 so that the tracks
# fall on the pins of the 0.48 by 3.78 um cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

#------------------------------------------------------------------------------
# SRAM column
#------------------------------------------------------------------------------

# Pairs from north to south; each pair faces its channel
set stack {
  {u_plane_0.u_line.u_lb0  u_plane_0.u_line.u_lb1}
  {u_plane_0.u_acc.u_sums  u_plane_1.u_acc.u_sums}
  {u_plane_1.u_line.u_lb0  u_plane_1.u_line.u_lb1}
  {u_plane_2.u_line.u_lb0  u_plane_2.u_line.u_lb1}
  {u_plane_2.u_acc.u_sums  u_pred.u_height0}
  {u_pred.u_height1        u_pred.u_swath}
}
set back_gap     [dbu 2.0]
set pin_keepout  $row
set end_keepout  [dbu 2.0]

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {/ .} [$inst getName]]
    if {[string match "$path.*" $name]} {
      return $inst
    }
  }
  error "no SRAM instance under $path"
}

# Every signal pin of these SRAMs lies on one long edge; find which
proc pins_on_bottom {master} {
  set below 0
  set above 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMax] < [$master getHeight] / 2} {
      incr below
    } else {
      incr above
    }
  }
  if {$below > 0 && $above > 0} {
    error "[$master getName] has signal pins on both long edges"
  }
  return [expr {$below > 0}]
}

proc floor_row {y} {
  global core_lly row
  return [expr {$core_lly + (($y - $core_lly) / $row) * $row}]
}

# Heights from the top: the facing edges of each pair lie on row boundaries,
# so that every channel holds whole rows. Returns the lower-left y of each
# macro, or nothing when the column does not fit.
proc stack_column {channel_rows} {
  global stack core_ury core_lly back_gap row
  set top $core_ury
  set placement {}
  foreach pair $stack channel $channel_rows {
    lassign $pair upper_path lower_path
    set upper [find_macro $upper_path]
    set lower [find_macro $lower_path]
    set upper_y [floor_row [expr {$top - [[$upper getMaster] getHeight]}]]
    set lower_top [expr {$upper_y - $channel * $row}]
    set lower_y [expr {$lower_top - [[$lower getMaster] getHeight]}]
    lappend placement $upper_y $lower_y
    set top [expr {$lower_y - $back_gap}]
  }
  if {$lower_y < $core_lly} {
    return {}
  }
  return $placement
}

set channel_rows [lrepeat [llength $stack] 1]
while {[stack_column [lmap n $channel_rows {expr {$n + 1}}]] ne {}} {
  set channel_rows [lmap n $channel_rows {expr {$n + 1}}]
}
foreach channel {2 3 1 4 0 5} {
  set trial [lreplace $channel_rows $channel $channel [expr {[lindex $channel_rows $channel] + 1}]]
  if {[stack_column $trial] ne {}} {
    set channel_rows $trial
  }
}
set macro_y [stack_column $channel_rows]
puts "channels: [lmap n $channel_rows {format %.2f [um [expr {$n * $row}]]}] um"

set column_width 0
set macros {}
foreach pair $stack {
  foreach path $pair {
    set inst [find_macro $path]
    lappend macros $inst
    set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
  }
}

proc place_macro_at {inst orient llx lly} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $llx $lly
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $llx - [$box xMin]}] [expr {2 * $lly - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Keep-outs on the pin side and at both ends, and the gap between backs of
# neighbouring pairs, all as hard placement blockages
proc add_blockages {} {
  global macros back_gap pin_keepout end_keepout block
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  set previous {}
  foreach inst $macros index [lsearch -all $macros *] {
    set box [$inst getBBox]
    set faces_south [expr {([$inst getOrient] eq "R0") == [pins_on_bottom [$inst getMaster]]}]
    if {$faces_south} {
      odb::dbBlockage_create $block [expr {[$box xMin] - $end_keepout}] [expr {[$box yMin] - $pin_keepout}] \
        [expr {[$box xMax] + $end_keepout}] [$box yMax]
    } else {
      odb::dbBlockage_create $block [expr {[$box xMin] - $end_keepout}] [$box yMin] \
        [expr {[$box xMax] + $end_keepout}] [expr {[$box yMax] + $pin_keepout}]
    }
    if {$index % 2 == 0 && $previous ne {}} {
      set above [$previous getBBox]
      odb::dbBlockage_create $block \
        [expr {min([$box xMin], [$above xMin]) - $end_keepout}] [$box yMax] \
        [expr {max([$box xMax], [$above xMax]) + $end_keepout}] [$above yMin]
    }
    set previous $inst
  }
}

# Column whose west edge is column_west; pockets gives the side on which a
# narrower macro leaves its free pocket
proc place_column {column_west pockets} {
  global macros macro_y column_width
  set column_east [expr {$column_west + $column_width}]
  foreach inst $macros y $macro_y index [lsearch -all $macros *] {
    set master [$inst getMaster]
    set upper [expr {$index % 2 == 0}]
    set orient [expr {$upper == [pins_on_bottom $master] ? "R0" : "MX"}]
    set x $column_west
    if {[dict exists $pockets $inst]} {
      switch [dict get $pockets $inst] {
        west   { set x [expr {$column_east - [$master getWidth]}] }
        centre { set x [expr {$column_west + ($column_width - [$master getWidth]) / 2 / 10 * 10}] }
      }
    }
    place_macro_at $inst $orient $x $y
  }
  add_blockages
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pin_long  [dbu 0.8]
set pin_short [dbu 0.2]
set horizontal_pitch [dbu [expr {4 * 0.42}]]
set vertical_pitch   [dbu [expr {4 * 0.48}]]

proc place_port {name layer x y} {
  global pin_long pin_short
  if {$layer eq "Metal2"} {
    set size [list [um $pin_short] [um $pin_long]]
  } else {
    set size [list [um $pin_long] [um $pin_short]]
  }
  place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] -pin_size $size \
    -force_to_die_boundary
}

# Names listed from the first position up, along x or y
proc place_row {edge names center} {
  global die_width die_height horizontal_pitch vertical_pitch pin_layer_sides
  set layer [dict get $pin_layer_sides $edge]
  set count [llength $names]
  if {$edge in {west east}} {
    set pitch $horizontal_pitch
    set start [expr {$center - ($count - 1) * $pitch / 2}]
    set start [expr {($start / [dbu 0.42]) * [dbu 0.42]}]
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    foreach name $names index [lsearch -all $names *] {
      place_port $name $layer $x [expr {$start + $index * $pitch}]
    }
  } else {
    set pitch $vertical_pitch
    set start [expr {$center - ($count - 1) * $pitch / 2}]
    set start [expr {($start / [dbu 0.48]) * [dbu 0.48]}]
    set y [expr {$edge eq "south" ? 0 : $die_height}]
    foreach name $names index [lsearch -all $names *] {
      place_port $name $layer [expr {$start + $index * $pitch}] $y
    }
  }
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc channel_center {index} {
  global macros
  set upper [[lindex $macros [expr {2 * $index}]] getBBox]
  set lower [[lindex $macros [expr {2 * $index + 1}]] getBBox]
  return [expr {([$upper yMin] + [$lower yMax]) / 2}]
}

proc channel_of_plane {plane} {
  global stack
  foreach pair $stack index [lsearch -all $stack *] {
    if {[string match "u_plane_$plane.u_line.*" [lindex $pair 0]]} {
      return $index
    }
  }
}

# West pixels at their window channel, north and south over the west column,
# tags mid-height on the east edge, bit 0 first
proc place_ports {column_west} {
  global core_llx core_lly core_ury
  foreach plane {0 1 2} {
    set names [bus pixel_data [expr {32 * $plane}] [expr {32 * $plane + 31}]]
    if {$plane == 1} {
      lappend names pixel_valid pixel_line_start pixel_patch_start
    }
    place_row west $names [channel_center [channel_of_plane $plane]]
  }
  set tags [concat [bus tag_data 0 7] tag_valid tag_last tag_ready]
  place_row east $tags [expr {($core_lly + $core_ury) / 2}]
  set west_center [expr {($core_llx + $column_west) / 2}]
  set north [concat [bus scan_in 0 7] scan_en test_mode core_rst_n core_clk motion_clk motion_rst_n [bus scan_out 0 7]]
  place_row north $north $west_center
  place_row south [concat [bus z_command 0 17] z_valid] $west_center
}

proc port_rows {} {
  global die_width die_height
  set rows {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == 0} {
          set edge west
          set position $y
        } elseif {[$box xMax] == $die_width} {
          set edge east
          set position $y
        } elseif {[$box yMin] == 0} {
          set edge south
          set position $x
        } else {
          set edge north
          set position $x
        }
        lappend rows [dict create edge $edge pin [$bterm getName] layer [[$box getTechLayer] getName] \
          x [um $x] y [um $y] position $position]
      }
    }
  }
  set ordered {}
  foreach edge {west north east south} {
    set on_edge [lsort -integer -index end [lmap r $rows {
      if {[dict get $r edge] ne $edge} continue
      list $r [dict get $r position]
    }]]
    foreach entry $on_edge index [lsearch -all $on_edge *] {
      set r [lindex $entry 0]
      dict set r order $index
      lappend ordered $r
    }
  }
  return $ordered
}

#------------------------------------------------------------------------------
# Column position
#------------------------------------------------------------------------------

set logic_width [expr {$core_urx - $core_llx - $column_width}]

proc pin_side {inst column_west} {
  global column_width
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      if {[$other getInst] eq $inst} continue
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count == 0 || $sum / $count < $column_west + $column_width / 2.0 ? "west" : "east"}]
}

if {$outline eq "base"} {
  # The column stands midway between the logic columns of the two revisions:
  # the base east column is wider than the west one by half the strip, and
  # the narrowed one narrower by as much. A first trial placement, with the
  # narrower macros centred, finds on which side the cells on their pins lie,
  # and the pocket is opened there. A second trial measures the densities.
  set strip [expr {int(ceil([dbu [expr {$free_area / 8.0 / [um $die_height]}]] / double($site))) * $site}]
  set east_width [expr {(($logic_width + $strip) / 2 / $site) * $site}]
  set column_west [expr {$core_urx - $east_width - $column_width}]
  set pockets {}
  foreach inst $macros {
    if {[[$inst getMaster] getWidth] < $column_width} {
      dict set pockets $inst centre
    }
  }
  place_column $column_west $pockets
  place_ports $column_west
  global_placement -density $::env(PLACE_DENSITY)
  foreach inst [dict keys $pockets] {
    dict set pockets $inst [pin_side $inst $column_west]
  }
  puts "pockets: [lmap {inst side} $pockets {list [$inst getName] $side}]"

  place_column $column_west $pockets
  global_placement -density $::env(PLACE_DENSITY)
  report_densities [expr {$column_west + $column_width}]

  set narrowed_strip $strip
  set strip 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
} else {
  # Macros and the pins of the kept edges as in the base; the east pins keep
  # their heights on the new edge
  set column_west [dbu [outline_value $base_outline column_west]]
  set narrowed_strip $strip
  foreach row [read_csv $::env(BASE_RESULTS)/macros.csv] {
    set inst [$block findInst [dict get $row instance]]
    place_macro_at $inst [dict get $row orientation] [dbu [dict get $row x]] [dbu [dict get $row y]]
  }
  add_blockages
  foreach edge {west north east south} {
    set channel [open $::env(BASE_RESULTS)/pins_$edge.txt]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign $line order name layer x y
      if {$edge eq "east"} {
        set x [um $die_width]
      }
      place_port $name $layer [dbu $x] [dbu $y]
    }
    close $channel
  }
}
set column_east [expr {$column_west + $column_width}]

# Rows stop 2 um short of every macro, and no piece shorter than a flop remains
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20.0

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------

# Pin order by edge, south to north on the west and east edges and west to
# east on the north and south edges
foreach edge {west north east south} {
  set channel [open $results/pins_$edge.txt w]
  puts $channel [format "%-6s %-20s %-7s %10s %10s" order pin layer x_um y_um]
  foreach row [port_rows] {
    if {[dict get $row edge] ne $edge} continue
    puts $channel [format "%-6d %-20s %-7s %10.3f %10.3f" [dict get $row order] [dict get $row pin] \
      [dict get $row layer] [dict get $row x] [dict get $row y]]
  }
  close $channel
}

set macro_rows {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_rows [dict create instance [$inst getName] master [[$inst getMaster] getName] \
    x [um [$box xMin]] y [um [$box yMin]] orientation [$inst getOrient]]
}
write_csv $results/macros.csv {instance master x y orientation} $macro_rows

set outline_rows {}
foreach {name value} [list \
    die_width      [um $die_width] \
    die_height     [um $die_height] \
    core_llx       [um $core_llx] \
    core_lly       [um $core_lly] \
    core_urx       [um $core_urx] \
    core_ury       [um $core_ury] \
    column_west    [um $column_west] \
    column_east    [um $column_east] \
    strip          [um $strip] \
    narrowed_strip [um $narrowed_strip] \
    cell_area      [format %.2f $cell_area] \
    sram_area      [format %.2f $sram_area] \
    free_area      [format %.2f $free_area] \
    utilization    [format %.3f [expr {100.0 * $cell_area / $free_area}]]] {
  lappend outline_rows [dict create name $name value $value]
}
write_csv $results/outline.csv {name value} $outline_rows

write_db  $results/floorplan.odb
write_def $results/floorplan.def
