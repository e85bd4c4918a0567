#==============================================================================
# cell_report.tcl : cell counts and scan-equivalent area of a netlist
#==============================================================================

# Words: netlist, standard cell Liberty
lassign $argv netlist liberty

#------------------------------------------------------------------------------
# Library
#------------------------------------------------------------------------------

set channel [open $liberty]
set text [read $channel]
close $channel

# Each cell's area, whether it holds a flip-flop, and whether its output only repeats one input or a constant
set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{} $text]
set count [expr {[llength $starts] / 2}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $starts [expr {2 * $i}]] head
  set name [string range $text {*}[lindex $starts [expr {2 * $i + 1}]]]
  set tail [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $text]}]
  set body [string range $text $head $tail]

  regexp {area\s*:\s*([0-9.]+)} $body -> area($name)
  set flop($name) [regexp {\n\s*ff\s*\(} $body]
  set state [regexp {\n\s*(ff|latch|statetable)\s*\(} $body]
  set functions [regexp -all -inline {function\s*:\s*"([^"]*)"} $body]
  set repeater($name) [expr {!$state && [llength $functions] == 2 && [regexp {^\w+$} [lindex $functions 1]]}]
}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

set channel [open $netlist]
set instances [regexp -all -line -inline {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} [read $channel]]
close $channel

set cells 0
set repeaters 0
set flops 0
set macros 0
set cell_area 0.0
set scan_area 0.0
foreach {all cell} $instances {
  if {[string match RM_IHPSG13_* $cell]} {
    incr macros
    continue
  }
  if {![info exists area($cell)]} continue
  incr cells
  set cell_area [expr {$cell_area + $area($cell)}]
  if {$repeater($cell)} {
    incr repeaters
  }
  if {$flop($cell)} {
    incr flops
    set twin [regsub {^sg13g2_} $cell sg13g2_s]
    if {![info exists area($twin)]} {
      puts stderr "cell_report: $cell has no scan twin $twin"
      exit 1
    }
    set scan_area [expr {$scan_area + $area($twin)}]
  } else {
    set scan_area [expr {$scan_area + $area($cell)}]
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

puts [format "%-28s %12d" cells $cells]
puts [format "%-28s %12d" logic_cells [expr {$cells - $repeaters}]]
puts [format "%-28s %12d" buffers_and_ties $repeaters]
puts [format "%-28s %12d" flip_flops $flops]
puts [format "%-28s %12d" macros $macros]
puts [format "%-28s %12.1f" cell_area_um2 $cell_area]
puts [format "%-28s %12.1f" scan_cell_area_um2 $scan_area]
