#==============================================================================
# workload.tcl : throughput and patch latency of a netlist
#==============================================================================

package require json

# Words: limits file, log, then the simulator command with its source files
set limits_file [lindex $argv 0]
set log         [lindex $argv 1]
set command     [lrange $argv 2 end]

set time_limit_s 1800

# A level with a period of its own gives its design file in DESIGN
set design_file design.json
if {[info exists ::env(DESIGN)]} {
  set design_file $::env(DESIGN)
}

set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%s %-21s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

#------------------------------------------------------------------------------
# Run and limits
#------------------------------------------------------------------------------

if {[catch {
  set channel [open $design_file]
  set design [json::json2dict [read $channel]]
  close $channel
  set run [lsearch -inline -glob [dict get $design bench plusargs] *test=workload*]
  set period [dict get [lindex [dict get $design clocks] 0] period_ns]

  set channel [open $limits_file]
  set text [read $channel]
  close $channel
} message]} {
  verdict 0 limits $message
  exit 1
}

# Bounds of the bench figures, from the [[goal]] tables of the limits file
set bounds {}
foreach table [lrange [split [string map {"\[\[goal\]\]" "\x01"} $text] "\x01"] 1 end] {
  if {[regexp {figure\s*=\s*"bench_(\w+)"} $table -> figure] && [regexp -line {^\s*(min|max)\s*=\s*([\d.]+)} $table -> side value]} {
    dict set bounds $figure [list $side $value]
  }
}
verdict [expr {$run ne "" && [dict size $bounds] == 2}] limits \
  "run '$run', bounds [join [lmap {figure bound} $bounds {string cat $figure " " [join $bound " "]}] ", "]"

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

set code 0
if {[catch {exec timeout $time_limit_s {*}$command {*}$run +period_ns=$period >& $log} message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
verdict [expr {$code eq "0"}] run [expr {$code eq "124" ? "stopped at the limit of $time_limit_s s" : "exit code $code, log $log"}]

set figures {}
set periods {}
set passes 0
set fails 0
if {[catch {open $log} channel]} {
  verdict 0 log $channel
  exit 1
}
while {[gets $channel line] >= 0} {
  if {[regexp {^FIGURE (\w+) (-?[\d.]+)$} $line -> figure value]} {
    dict set figures $figure $value
  } elseif {[regexp {\] test \S+, seed -?\d+, core_clk (-?[\d.]+) ns,} $line -> value]} {
    lappend periods $value
  } elseif {[string match "FIGURE *" $line]} {
    verdict 0 log "unexpected line: $line"
  } elseif {$line eq "BENCH PASS"} {
    incr passes
  } elseif {[string match "*BENCH FAIL*" $line]} {
    incr fails
  }
}
close $channel
verdict [expr {$passes == 1 && $fails == 0}] bench "BENCH PASS $passes, BENCH FAIL lines $fails"

# The testbench prints the core period that it runs at, to three decimals
set asked [format %.3f $period]
set printed [expr {[llength $periods] ? "[join $periods {, }] ns" : "not printed"}]
verdict [expr {$periods eq [list $asked]}] period "core_clk $printed in the log, $asked ns in $design_file"

dict for {figure bound} $bounds {
  lassign $bound side limit
  if {![dict exists $figures $figure]} {
    verdict 0 $figure "not printed"
    continue
  }
  set value [dict get $figures $figure]
  set ok [expr {$side eq "min" ? $value >= $limit : $value <= $limit}]
  verdict $ok $figure "$value, [expr {$side eq "min" ? "at least" : "at most"}] $limit"
}

puts "workload: $failures failed"
exit [expr {$failures > 0}]
