#==============================================================================
# kit.tcl : kit views, layers and shared layout procedures
#==============================================================================

# Sign-off reads the layout against the flow platform's technology LEF,
# whose generated via rules have other names than the kit's (viagen56 for
# viaTop1Array), so the layout is made with that one, read in place.
set kit_root     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Wire resistance and capacitance of the flow platform, for estimates
set rc_settings  $platform_dir/setRC.tcl
set rcx_rules    $platform_dir/rcx_patterns.rules

# Layers and rows
# Global routing stops at Metal2 so that Metal1 stays free for the cell pins,
# which the detailed router still reaches on it.
set signal_layers   Metal2-Metal5
set clock_layers    Metal3-Metal5
set pin_layer_sides {west Metal3 east Metal3 north Metal2 south Metal2}
set site_width      0.48
set row_height      3.78

# Setup repair
# The narrowed revision lays out the base's frozen netlist, so its repairs
# size cells and add buffers but rebuild no logic and swap no pins.
set setup_repair_options {}
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "narrow"} {
  set setup_repair_options {-skip_pin_swap}
}

# Spare cells
# Every cluster holds these kinds, named PREFIX cNN_KIND; the tie cells that
# hold their inputs low are PREFIX cNN_tieN. The clusters are sited so that
# every 40 um bin of placed cells lies within spare_reach um (Manhattan) of
# one, and the own spare check holds every standard cell of the final layout
# within spare_bound um of a cluster's centre, which allows for the bin and
# for legalization.
set spare_prefix     spare_
set spare_reach      250.0
set spare_bound      300.0
set spare_kinds {
  inv     sg13g2_inv_2
  buf     sg13g2_buf_2
  buf_b   sg13g2_buf_2
  delay   sg13g2_dlygate4sd3_1
  nand2   sg13g2_nand2_1
  nor2    sg13g2_nor2_1
  and2    sg13g2_and2_1
  or2     sg13g2_or2_1
  xor2    sg13g2_xor2_1
  mux2    sg13g2_mux2_1
  sdfrbp  sg13g2_sdfrbp_1
  tiehi   sg13g2_tiehi
  tielo   sg13g2_tielo
}
set spare_tie_cell   sg13g2_tielo
set spare_tie_pin    L_LO
set spare_tie_fanout 8

# The cluster nearest the motion_clk flops also holds two flip-flops on that
# clock, enough for a synchronizer
set spare_motion_kinds {
  sdfrbp_motion   sg13g2_sdfrbp_1
  sdfrbp_motion_b sg13g2_sdfrbp_1
}
set spare_flop_clocks {sdfrbp core_clk sdfrbp_motion motion_clk sdfrbp_motion_b motion_clk}
set spare_flop_kinds [dict keys $spare_flop_clocks]

# Spare plan of a level
# All off by default. A level may ask for a cluster within
# spare_target_site_reach um of every fix cell (fix_cells) of the registers
# of each group of spare_target_groups (name and name patterns), which the
# spare check holds to spare_target_reach um in the final layout,
# for spare_channel_clusters clusters in every channel between SRAM rows, for
# each kind of spare_pair_kinds twice in a cluster (KIND and KIND_b), for the
# spare flip-flops of spare_ungated_clocks on leaves behind no clock gate, at
# least spare_strip_flops of them in each strip, for the layers of
# spare_free_layers kept free of other nets over every cluster in the first
# global route, and with spare_compact 1 for clusters in two whole rows.
set spare_target_groups     {}
set spare_target_reach      0.0
set spare_target_site_reach 0.0
set spare_channel_clusters  0
set spare_pair_kinds        {}
set spare_ungated_clocks    {}
set spare_strip_flops       0
set spare_free_layers       {}
set spare_compact           0

proc spare_insts {} {
  global spare_prefix
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Kind of a spare instance, from its name PREFIX cNN_KIND
proc spare_kind {inst} {
  global spare_prefix
  if {![regexp "^${spare_prefix}c\\d+_(.+)\$" [$inst getName] -> kind]} {
    return ""
  }
  return $kind
}

# dont_touch on every spare and its tie nets; with flops 0, the flip-flops
# are left free for the tree builder
proc hold_spares {{flops 1}} {
  global spare_prefix spare_flop_kinds
  set count 0
  foreach inst [spare_insts] {
    set flop [expr {[lsearch -exact $spare_flop_kinds [spare_kind $inst]] >= 0}]
    $inst setDoNotTouch [expr {$flop ? $flops : 1}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match ${spare_prefix}* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
    incr count
  }
  puts "spares held: $count, flip-flops [expr {$flops ? {held} : {free}}]"
  return $count
}

# A DEF read without the stage's database marks no master sequential, so a
# register is also known by its clock pin
proc is_register {master} {
  return [expr {[$master isSequential] || ([$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL")}]
}

# Last logic stage before the registers whose names match one of patterns:
# the logic cells that drive their data pins, traced back through buffers,
# inverters and delay cells, as a dict of name to instance. These are the
# cells that a metal change rewires. Spares and tie cells never count.
proc fix_cells {patterns} {
  global spare_prefix
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_register [$inst getMaster]] || [[$inst getMaster] isBlock]
        || [string match ${spare_prefix}* $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}
              && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        break
      }
    }
  }
  set cells [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [is_register $master] || [dict exists $seen $name]} continue
        dict set seen $name 1
        if {[string match ${spare_prefix}* $name] || [string match sg13g2_tie* [$master getName]]} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
          dict set cells $name $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Channels between SRAM rows, as boxes in database units: each gap of more
# than 20 um between two SRAMs of the column, over the width that both span
proc sram_channels {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 1 $boxes]
  set channels {}
  foreach below [lrange $boxes 0 end-1] above [lrange $boxes 1 end] {
    if {[lindex $above 1] - [lindex $below 3] > [dbu 20.0]} {
      lappend channels [list [expr {max([lindex $below 0], [lindex $above 0])}] [lindex $below 3] \
        [expr {min([lindex $below 2], [lindex $above 2])}] [lindex $above 1]]
    }
  }
  return $channels
}

# Strip of a place: west or east of the SRAM column, or in it (channels and
# pockets), from the column's edges in database units (sram_column)
proc sram_column {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}

proc strip_of {x column} {
  lassign $column west east
  return [expr {$x < $west ? "west" : ($x > $east ? "east" : "column")}]
}

# Decoupling cells
# Placed before detailed routing in the gaps of each row, largest first,
# leaving decap_reserve of every gap, and at least decap_min_free sites (the
# width of sg13g2_dlygate4sd3_1), free in one piece for the ECO's buffers
set decap_cells       {sg13g2_decap_8 sg13g2_decap_4}
set decap_reserve     0.2
set decap_min_free    9

# Global routing keeps room on the crowded lower layers for the detailed router
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Liberty by corner
proc corner_files {corner} {
  global kit_root sram_masters
  set suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set files [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib]
  foreach master $sram_masters {
    lappend files $kit_root/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
  return $files
}

proc read_corner {corner} {
  set ::flow_corners [list $corner]
  foreach file [corner_files $corner] {
    read_liberty $file
  }
}

# Slow and fast corners in one session, for repairs after the clock tree
proc read_corners {} {
  set ::flow_corners {slow fast}
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [corner_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_kit_lefs {} {
  global tech_lef cell_lef kit_root sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_root/sg13g2_sram/lef/$master.lef
  }
}

# Scan twin of a flop master
# Every kit flop sg13g2_dfX has its scan version sg13g2_sdfX with the same
# pins plus SCD and SCE, so the twin is found by name.
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^sg13g2_df} $name {sg13g2_sdf} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# scan_en tree: a leaf buffer drives up to eight scan enables, the kit's
# fanout limit, and larger buffers join the leaves eight at a time
set scan_fanout      8
set scan_leaf_buffer sg13g2_buf_2
set scan_tree_buffer sg13g2_buf_4

proc scan_tree_area {flops} {
  global scan_fanout scan_leaf_buffer scan_tree_buffer
  set db [ord::get_db]
  set area 0.0
  set master [$db findMaster $scan_leaf_buffer]
  while {$flops > $scan_fanout} {
    set flops [expr {($flops + $scan_fanout - 1) / $scan_fanout}]
    set area [expr {$area + $flops * [master_area $master]}]
    set master [$db findMaster $scan_tree_buffer]
  }
  return $area
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Comma-separated hand-off files
proc read_csv {path} {
  set rows {}
  set channel [open $path]
  gets $channel header
  set keys [split $header ,]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set row {}
    foreach key $keys value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc write_csv {path keys rows} {
  set channel [open $path w]
  puts $channel [join $keys ,]
  foreach row $rows {
    set values {}
    foreach key $keys {
      lappend values [dict get $row $key]
    }
    puts $channel [join $values ,]
  }
  close $channel
}

proc outline_value {path key} {
  foreach row [read_csv $path] {
    if {[dict get $row name] eq $key} {
      return [dict get $row value]
    }
  }
  error "$path has no $key"
}

# Region densities
# The west region is the west column with the channels and pockets, up to the
# east edge of the macro column. Cells count at their centre, and flops at their
# scan twin's area before the swap, so that the figure does not move at the swap.
proc region_densities {column_east} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west_free [expr {([um $column_east] - [um [$core xMin]]) * [um [expr {[$core yMax] - [$core yMin]}]]}]
  set east_free [expr {([um [$core xMax]] - [um $column_east]) * [um [expr {[$core yMax] - [$core yMin]}]]}]
  set west_cells 0.0
  set east_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set west_free [expr {$west_free - [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
      continue
    }
    if {![$inst isPlaced]} continue
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $column_east} {
      set west_cells [expr {$west_cells + [master_area $master]}]
    } else {
      set east_cells [expr {$east_cells + [master_area $master]}]
    }
  }
  return [dict create \
    west [expr {100.0 * $west_cells / $west_free}] \
    east [expr {100.0 * $east_cells / $east_free}] \
    overall [expr {100.0 * ($west_cells + $east_cells) / ($west_free + $east_free)}] \
    west_cells $west_cells east_cells $east_cells west_free $west_free east_free $east_free]
}

proc report_densities {column_east} {
  set densities [region_densities $column_east]
  puts [format "density: overall %.1f%%  west column and channels %.1f%%  east column %.1f%%" \
    [dict get $densities overall] [dict get $densities west] [dict get $densities east]]
  return $densities
}

#------------------------------------------------------------------------------
# Level settings
#------------------------------------------------------------------------------

# A level's own settings file (LEVEL_SETTINGS) may change these, and may
# redefine level_repair_settings, which each repair stage calls once the
# design and its constraints are read, and level_parasitics_ready, which it
# calls once the stage's parasitics are estimated or read
set sram_leaf_advance      0.0
set sram_leaf_reach        150.0
set sram_leaf_limit        0.3
set tree_root_buffer       sg13g2_buf_16
set tree_buffers           {sg13g2_buf_4 sg13g2_buf_8}
set gate_bank_reach        0.0
set gate_group_limit       0
set tree_slew_aim          0.0
set gate_leaf_distance     0.0
proc level_repair_settings {} {}
proc level_parasitics_ready {} {}
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}
