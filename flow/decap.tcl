#==============================================================================
# decap.tcl : decoupling cells in the free sites of each row
#==============================================================================
#
# Sourced after kit.tcl by the routing stage, once the last repair has been
# legalized and before the detailed route, so that the router wires around
# the decap cells like any other cell.
#
# Every gap between placed cells and hard blockages in a row keeps
# decap_reserve of its sites, and at least decap_min_free sites, free in one
# piece at its west end, and the rest is filled with the largest decap cells
# first. Each gap thus keeps a hole beside its neighbours that takes the
# widest hold buffer, in every region and in proportion to the free room that
# the region had. The decap cells are fixed (FIRM), so that the ECO's
# legalization places new cells in the holes rather than moving a decap cell
# under routed wires.

proc place_decaps {} {
  global decap_cells decap_reserve decap_min_free
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Masters, largest first, with their widths in sites
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set masters {}
  foreach name $decap_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "decap master $name is not in the library"
    }
    lappend masters [list $master [expr {[$master getWidth] / $site_width}]]
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  set smallest [lindex $masters end 1]

  # Occupied spans by row, keyed by the row's lower edge
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[[lindex $rows 0] getSite] getHeight]} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  set row_height [[[lindex $rows 0] getSite] getHeight]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row $rows {
      set y [[$row getBBox] yMin]
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set count [dict create]
  set number 0
  foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set sites [$row getSiteCount]
    set orient [$row getOrient]
    set taken {}
    if {[dict exists $spans $y]} {
      set taken [lsort -integer -index 0 [dict get $spans $y]]
    }
    lappend taken [list [$box xMax] [$box xMax]]

    # Walk the gaps between occupied spans, in whole sites
    set cursor 0
    foreach span $taken {
      lassign $span from to
      set gap_end [expr {min($sites, ($from - $x0) / $site_width)}]
      set gap_start $cursor
      set gap [expr {$gap_end - $gap_start}]
      set free [expr {max($decap_min_free, int(ceil($gap * $decap_reserve)))}]
      set site [expr {$gap_start + $free}]
      set last $gap_end
      foreach entry $masters {
        lassign $entry master width
        while {$site + $width <= $last} {
          set inst [odb::dbInst_create $block $master decap_[incr number]]
          $inst setOrient $orient
          $inst setLocation [expr {$x0 + $site * $site_width}] $y
          $inst setPlacementStatus FIRM
          $inst setSourceType DIST
          dict incr count [$master getName]
          incr site $width
        }
      }
      set cursor [expr {max($cursor, int(ceil(double($to - $x0) / $site_width)))}]
    }
  }
  foreach name [lsort [dict keys $count]] {
    puts "decap cells: $name [dict get $count $name]"
  }
  puts "decap cells: $number in all"
  return $number
}
