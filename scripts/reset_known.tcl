#==============================================================================
# reset_known.tcl : control outputs known after reset, four-state
#==============================================================================

# Words: log, then the simulator command with its source files
set log     [lindex $argv 0]
set command [lrange $argv 1 end]

set outputs      {tag_valid tag_last z_valid}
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
# Simulation
#------------------------------------------------------------------------------

set code 0
if {[catch {exec timeout $time_limit_s {*}$command >& $log} message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
verdict [expr {$code eq "0"}] run [expr {$code eq "124" ? "stopped at the limit of $time_limit_s s" : "exit code $code, log $log"}]

set results {}
set responses -1
set done 0
if {[catch {open $log} channel]} {
  verdict 0 log $channel
  exit 1
}
while {[gets $channel line] >= 0} {
  if {[regexp {^RESET OUTPUT (\w+) samples (\d+) unknown (\d+) first_unknown_ns (-?[\d.]+)$} $line -> name samples unknown first]} {
    dict set results $name [list $samples $unknown $first]
  } elseif {[regexp {^RESET RESPONSES (\d+)$} $line -> count]} {
    set responses $count
  } elseif {$line eq "RESET DONE"} {
    set done 1
  } elseif {[string match "RESET *" $line]} {
    verdict 0 log "unexpected line: $line"
  }
}
close $channel
verdict $done finish [expr {$done ? "testbench reached its end" : "testbench did not reach its end"}]

# Packets that got no response would leave the tag outputs idle and the check weak
verdict [expr {$responses > 0}] responses [expr {$responses < 0 ? "no count printed" : "$responses read responses on the tag stream"}]

foreach name $outputs {
  if {![dict exists $results $name]} {
    verdict 0 $name "no result"
    continue
  }
  lassign [dict get $results $name] samples unknown first
  verdict [expr {$samples > 0 && $unknown == 0}] $name \
    "$unknown of $samples samples unknown after reset[expr {$unknown ? ", first at $first ns" : ""}]"
}

puts "reset_known: $failures failed"
exit [expr {$failures > 0}]
