#==============================================================================
# eco_bench_netlist.tcl : named testbench runs on a gate netlist
#==============================================================================

package require json

# Words: log folder, list of test names, then the simulator command with its source files
set work    [lindex $argv 0]
set tests   [lindex $argv 1]
set command [lrange $argv 2 end]

set time_limit_s 1800

if {[llength $tests] == 0 || [llength $command] == 0} {
  puts stderr "eco_bench_netlist: give a log folder, test names and the simulator command"
  exit 1
}

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set runs   [dict get $design bench plusargs]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

file mkdir $work

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# A run passes when it exits with code 0, prints BENCH PASS once and no BENCH
# FAIL line. A failed run reports its first BENCH FAIL line.
set failed 0
foreach test $tests {
  # NAME/RUN runs the case NAME with the other arguments of the run RUN
  lassign [split $test /] name base
  if {$base eq ""} {
    set base $name
  }
  set run [lsearch -inline -regexp $runs "^\\+test=${base}( |\$)"]
  if {$run eq ""} {
    puts [format "FAIL %-14s no run of this name in design.json" $test]
    incr failed
    continue
  }
  regsub "^\\+test=$base" $run "+test=$name" run
  set test $name

  set log  $work/$test.log
  set code 0
  if {[catch {exec timeout $time_limit_s {*}$command {*}$run +period_ns=$period >& $log} message options]} {
    set code [lindex [dict get $options -errorcode] end]
  }

  set passes 0
  set first  ""
  if {[catch {open $log} channel]} {
    set first "no log: $channel"
  } else {
    while {[gets $channel line] >= 0} {
      if {$line eq "BENCH PASS"} {
        incr passes
      } elseif {$first eq "" && [string match "*BENCH FAIL*" $line]} {
        set first $line
      }
    }
    close $channel
  }

  if {$code eq "0" && $passes == 1 && $first eq ""} {
    puts [format "PASS %-14s %s" $test $run]
    continue
  }
  if {$code eq "124"} {
    set detail "stopped at the limit of $time_limit_s s"
  } elseif {$first ne ""} {
    set detail $first
  } else {
    set detail "exit code $code, BENCH PASS $passes, log $log"
  }
  puts [format "FAIL %-14s %s" $test $detail]
  incr failed
}

puts "[expr {[llength $tests] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
