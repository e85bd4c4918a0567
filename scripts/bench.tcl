#==============================================================================
# bench.tcl : testbench runs of design.json in Verilator
#==============================================================================

package require json

# Words: work folder, then the model files of the cells and macros
set work   [lindex $argv 0]
set models [lrange $argv 1 end]

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]

set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set timescale 1ns/1ps
if {[dict exists $bench timescale] && [dict get $bench timescale] ne "null"} {
  set timescale [dict get $bench timescale]
}

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------

file delete -force $work
file mkdir $work

set words [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
               --timescale $timescale --top-module [dict get $bench top] -Mdir $work/obj -o bench]
foreach folder [concat [dict get $design inc] [dict get $bench inc]] {
  lappend words -I$folder
}
if {[dict exists $bench defines]} {
  foreach define [dict get $bench defines] {
    lappend words -D$define
  }
}
lappend words {*}$models {*}[dict get $design files] {*}[dict get $bench files]

if {[catch {exec {*}$words >& $work/build.log}]} {
  puts stderr "bench: the build failed, see $work/build.log"
  exit 1
}

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# A run passes when it exits cleanly and its last line is BENCH PASS. Lines that begin with a dash are
# the simulator's own report on $finish.
set failed 0
foreach plusargs [dict get $bench plusargs] {
  set name [string map {+ "" " " , / _} $plusargs]
  set log $work/$name.log
  set code [catch {exec $work/obj/bench +verilator+quiet {*}$plusargs +period_ns=$period >& $log}]
  set channel [open $log]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^(- |$)}]
  close $channel
  set passed [expr {!$code && [lindex $lines end] eq "BENCH PASS" && ![string match "*BENCH FAIL*" $lines]}]
  puts [format "%-6s %s" [expr {$passed ? "PASS" : "FAIL"}] $name]
  incr failed [expr {!$passed}]
}

puts "[expr {[llength [dict get $bench plusargs]] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
