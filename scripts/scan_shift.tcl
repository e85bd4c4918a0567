#==============================================================================
# scan_shift.tcl : shift simulation through every scan chain
#==============================================================================

# Words: chain list, log, then the simulator command with its source files
set chain_list [lindex $argv 0]
set log        [lindex $argv 1]
set command    [lrange $argv 2 end]

set chain_count  8
set time_limit_s 900

set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

#------------------------------------------------------------------------------
# Chain lengths
#------------------------------------------------------------------------------

if {[catch {open $chain_list} channel]} {
  verdict 0 chains $channel
  exit 1
}
gets $channel header
set lengths {}
set clocks {}
while {[gets $channel line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] chain position instance clock
  dict incr lengths $chain
  dict set clocks $chain $clock
}
close $channel
set listed [lsort -integer [dict keys $lengths]]
set expected {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend expected $chain
}
verdict [expr {$header eq "chain,position,instance,clock" && $listed eq $expected}] chains \
  "[llength $listed] chains in $chain_list, $chain_count expected"

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

set plusargs [lmap chain $listed {string cat +length $chain = [dict get $lengths $chain]}]
set code 0
if {[catch {exec timeout $time_limit_s {*}$command {*}$plusargs >& $log} message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
verdict [expr {$code eq "0"}] run [expr {$code eq "124" ? "stopped at the limit of $time_limit_s s" : "exit code $code, log $log"}]

set results {}
set done 0
if {[catch {open $log} channel]} {
  verdict 0 log $channel
  exit 1
}
while {[gets $channel line] >= 0} {
  if {[regexp {^SCAN CHAIN (\d+) length (\d+) measured (-?\d+) checked (\d+) mismatches (\d+)$} $line -> chain length measured checked wrong]} {
    dict set results $chain [list $length $measured $checked $wrong]
  } elseif {$line eq "SCAN DONE"} {
    set done 1
  } elseif {[string match "SCAN *" $line]} {
    verdict 0 log "unexpected line: $line"
  }
}
close $channel
verdict $done finish [expr {$done ? "testbench reached its end" : "testbench did not reach its end"}]

foreach chain $listed {
  if {![dict exists $results $chain]} {
    verdict 0 "chain_$chain" "no result"
    continue
  }
  lassign [dict get $results $chain] length measured checked wrong
  verdict [expr {$length == [dict get $lengths $chain] && $measured == $length && $checked > 0 && $wrong == 0}] "chain_$chain" \
    "[dict get $clocks $chain], $length flops, marker out [expr {$measured < 0 ? "nowhere" : "after $measured shifts"}], $wrong of $checked bits wrong"
}

puts "scan_shift: $failures failed"
exit [expr {$failures > 0}]
