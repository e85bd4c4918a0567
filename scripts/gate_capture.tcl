#==============================================================================
# gate_capture.tcl : capture-mode hold and load of clock-gated banks
#==============================================================================

# Words: check, chain list, netlist, run folder, then the simulator command
# with its source files. Or open, chain list, netlist and the copy to write.
lassign $argv mode chain_list netlist target
set command [lrange $argv 4 end]

set chain_count  8
set least_banks  4
set trace_depth  64
set time_limit_s 900

set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures mode
  puts "[expr {$failures > 0 ? "FAIL" : "PASS"}] gate_capture $mode: $failures failed"
  exit [expr {$failures > 0}]
}

if {$mode ni {check open} || $target eq "" || ($mode eq "check" && [llength $command] == 0)} {
  verdict 0 usage "gate_capture.tcl check|open CHAIN_LIST NETLIST FOLDER|COPY ?COMMAND?"
  finish
}

#------------------------------------------------------------------------------
# Chain positions
#------------------------------------------------------------------------------

if {[catch {open $chain_list} channel]} {
  verdict 0 chains $channel
  finish
}
gets $channel header
set lengths {}
while {[gets $channel line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] chain position instance clock
  set place([string map {\\ {}} $instance]) [list $chain $position]
  dict incr lengths $chain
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
# Netlist
#------------------------------------------------------------------------------

if {[catch {open $netlist} channel]} {
  verdict 0 netlist $channel
  finish
}
set statements [split [read $channel] ";"]
close $channel

# Escaped names lose their backslash and closing space, as in the chain list
proc plain {name} {
  return [string trim [string trimleft [string trim $name] \\]]
}

set outputs {Q Q_N X Y GCLK L_HI L_LO}
for {set index 1} {$index < [llength $statements]} {incr index} {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} [lindex $statements $index] -> cell name connections]} continue
  set name [plain $name]
  set cell_of($name) $cell
  set statement_of($name) $index
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    set net [plain $net]
    if {$net eq ""} continue
    set net_of($name,$pin) $net
    if {$pin in $outputs} {
      set driver($net) [list $name $pin]
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
}
verdict [expr {[array size cell_of] > 0}] netlist "[array size cell_of] cells in $netlist"

#------------------------------------------------------------------------------
# Tracing through buffers and inverters
#------------------------------------------------------------------------------

proc kind {cell} {
  if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $cell]} {
    return inverter
  }
  if {[string match sg13g2_*dfrbp* $cell]} {
    return flop
  }
  return other
}

# Flop that drives NET through buffers and inverters alone, with the parity of
# the inversions, or nothing
proc driving_flop {net} {
  global driver cell_of net_of trace_depth
  set inverted 0
  for {set step 0} {$step < $trace_depth && [info exists driver($net)]} {incr step} {
    lassign $driver($net) name pin
    if {![info exists net_of($name,A)] && [kind $cell_of($name)] ne "flop"} {
      return {}
    }
    switch [kind $cell_of($name)] {
      buffer {
        set net $net_of($name,A)
      }
      inverter {
        set net $net_of($name,A)
        set inverted [expr {!$inverted}]
      }
      flop {
        return [list $name [expr {$inverted ^ ($pin eq "Q_N")}]]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

# Flops clocked from NET through buffers, or nothing when the clock meets an
# inverter or any other cell on the way
proc clocked_flops {net {depth 0}} {
  global loads cell_of net_of trace_depth
  if {$depth > $trace_depth || ![info exists loads($net)]} {
    return {}
  }
  set flops {}
  foreach load $loads($net) {
    lassign $load name pin
    set cell $cell_of($name)
    if {[string match sg13g2_antennanp* $cell]} continue
    switch [kind $cell]-$pin {
      flop-CLK {
        lappend flops $name
      }
      buffer-A {
        if {![info exists net_of($name,X)]} {
          return {}
        }
        set more [clocked_flops $net_of($name,X) [expr {$depth + 1}]]
        if {[llength $more] == 0} {
          return {}
        }
        lappend flops {*}$more
      }
      default {
        return {}
      }
    }
  }
  return $flops
}

#------------------------------------------------------------------------------
# Banks
#------------------------------------------------------------------------------

# A candidate is an inferred gate whose enable comes from one flop and whose
# flops all load another flop's value, each flop on a chain. Flops of the
# wrappers' gates are never candidates.
set candidates {}
foreach name [array names cell_of] {
  if {$cell_of($name) ne "sg13g2_slgcp_1" || [string match *.u_cell $name]} continue
  if {![regexp {^clockgate\$_(\d+)(?:_copy(\d+))?$} $name -> number copy]} continue
  set number [expr {1000 * $number + ($copy eq "" ? 0 : $copy)}]
  if {![info exists net_of($name,GATE)] || ![info exists net_of($name,GCLK)]} continue
  set enable [driving_flop $net_of($name,GATE)]
  set flops [lsort [clocked_flops $net_of($name,GCLK)]]
  if {[llength $enable] == 0 || [llength $flops] == 0} continue
  lassign $enable enable_flop enable_inverted
  set sources {}
  foreach flop $flops {
    set source [expr {[info exists net_of($flop,D)] ? [driving_flop $net_of($flop,D)] : {}}]
    if {[llength $source] == 0 || [lindex $source 0] in $flops || [lindex $source 0] eq $enable_flop} break
    lappend sources $source
  }
  if {[llength $sources] < [llength $flops]} continue
  set off_chain 0
  foreach flop [concat $flops [list $enable_flop] [lmap source $sources {lindex $source 0}]] {
    if {![info exists place($flop)]} {
      incr off_chain
    }
  }
  if {$off_chain > 0} continue
  lappend candidates [list $number $name $enable_flop $enable_inverted $flops $sources]
}
set candidates [lsort -integer -index 0 $candidates]

proc register {flop} {
  regsub {\$_.*$} $flop {} flop
  regsub {\[\d+\]$} $flop {} flop
  return $flop
}

proc unit {flop} {
  set register [register $flop]
  set cut [string last . $register]
  return [expr {$cut < 0 ? "top" : [string range $register 0 [expr {$cut - 1}]]}]
}

# Values shifted in before each capture, hold and load, by flop. Only the
# enable registers differ between the two.
array set value {}
proc fits {settings} {
  global value
  set wanted {}
  foreach {capture flop bit} $settings {
    if {[info exists value($capture,$flop)] && $value($capture,$flop) != $bit} {
      return 0
    }
    if {[dict exists $wanted $capture,$flop] && [dict get $wanted $capture,$flop] != $bit} {
      return 0
    }
    dict set wanted $capture,$flop $bit
  }
  return 1
}

# The first candidate of each unit whose values fit those already set, then
# further candidates of any unit until there are least_banks. Sources
# alternate 0 and 1 along the bank, and each bank flop takes the value opposite
# to what its D will show, so that a capture always changes it.
set banks {}
set covered {}
set units [lsort -unique [lmap candidate $candidates {unit [lindex $candidate 4 0]}]]
foreach candidate [concat $candidates $candidates] {
  lassign $candidate number gate enable_flop enable_inverted flops sources
  set unit [unit [lindex $flops 0]]
  if {[lsearch -exact -index 1 $banks $gate] >= 0} continue
  if {$unit in $covered && ([llength $covered] < [llength $units] || [llength $banks] >= $least_banks)} continue
  set settings [list hold $enable_flop $enable_inverted load $enable_flop [expr {!$enable_inverted}]]
  set start {}
  foreach flop $flops source $sources bit_index [lsearch -all $flops *] {
    lassign $source source_flop source_inverted
    set source_bit [expr {$bit_index % 2}]
    set bit [expr {!($source_bit ^ $source_inverted)}]
    lappend start $bit
    foreach capture {hold load} {
      lappend settings $capture $source_flop $source_bit $capture $flop $bit
    }
  }
  if {![fits $settings]} continue
  foreach {capture flop bit} $settings {
    set value($capture,$flop) $bit
  }
  set registers [lsort -unique [lmap flop $flops {lindex [split [register $flop] .] end}]]
  lappend banks [list $unit.[join $registers ,] $gate $enable_flop $enable_inverted $flops $start]
  if {$unit ni $covered} {
    lappend covered $unit
  }
}

verdict [expr {[llength $banks] >= $least_banks && [llength $covered] == [llength $units]}] banks \
  "[llength $banks] banks, $least_banks needed, in [llength $covered] of [llength $units] units with candidates, from [llength $candidates] candidate gates"
foreach bank $banks {
  lassign $bank name gate enable_flop enable_inverted flops
  puts [format "INFO %-10s %-44s %-16s enable %s%s, %d bits" bank $name $gate \
    $enable_flop [expr {$enable_inverted ? " inverted" : ""}] [llength $flops]]
}
if {$failures > 0} {
  finish
}

#------------------------------------------------------------------------------
# Copy with the chosen gates open in capture
#------------------------------------------------------------------------------

if {$mode eq "open"} {
  foreach bank $banks {
    set gate [lindex $bank 1]
    set index $statement_of($gate)
    set count [regsub {\.SCE\([^()]*\)} [lindex $statements $index] {.SCE(test_mode)} statement]
    verdict [expr {$count == 1}] open "$gate SCE on test_mode"
    lset statements $index $statement
  }
  if {$failures == 0} {
    set channel [open $target w]
    puts -nonewline $channel [join $statements ";"]
    close $channel
  }
  finish
}

#------------------------------------------------------------------------------
# Patterns
#------------------------------------------------------------------------------

file mkdir $target
set patterns [file join $target patterns.txt]
set log      [file join $target gate_capture.log]

foreach capture {hold load} {
  foreach chain $listed {
    set bits($capture,$chain) [string repeat 0 [dict get $lengths $chain]]
  }
}
foreach key [array names value] {
  lassign [split $key ,] capture flop
  lassign $place($flop) chain position
  set bits($capture,$chain) [string replace $bits($capture,$chain) $position $position $value($key)]
}
set channel [open $patterns w]
foreach chain $listed {
  puts $channel "$chain [dict get $lengths $chain] $bits(hold,$chain) $bits(load,$chain)"
}
close $channel

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

set code 0
if {[catch {exec timeout $time_limit_s {*}$command +patterns=$patterns >& $log} message options]} {
  set code [lindex [dict get $options -errorcode] end]
}
verdict [expr {$code eq "0"}] run [expr {$code eq "124" ? "stopped at the limit of $time_limit_s s" : "exit code $code, log $log"}]

set done 0
if {[catch {open $log} channel]} {
  verdict 0 log $channel
  finish
}
while {[gets $channel line] >= 0} {
  if {[regexp {^CAPTURE UNLOAD (hold|load) (\d+) ([01x]+)$} $line -> capture chain unloaded]} {
    set ok [expr {[dict exists $lengths $chain] && [string length $unloaded] == [dict get $lengths $chain]}]
    if {$ok} {
      set after($capture,$chain) $unloaded
    } else {
      verdict 0 log "unload of the wrong length: [string range $line 0 40]..."
    }
  } elseif {$line eq "CAPTURE DONE"} {
    set done 1
  } elseif {[string match "CAPTURE *" $line]} {
    verdict 0 log "unexpected line: $line"
  }
}
close $channel
verdict $done finish [expr {$done ? "testbench reached its end" : "testbench did not reach its end"}]

set missing {}
foreach capture {hold load} {
  foreach chain $listed {
    if {![info exists after($capture,$chain)]} {
      lappend missing "$capture $chain"
    }
  }
}
verdict [expr {[llength $missing] == 0}] unload \
  [expr {[llength $missing] == 0 ? "every chain unloaded after both captures" : "no unload of [join $missing {, }]"}]
if {[llength $missing] > 0} {
  finish
}

#------------------------------------------------------------------------------
# Verdicts
#------------------------------------------------------------------------------

# With the enable low every bank flop must keep its value, with it high every
# bank flop must take the opposite value from its source
foreach bank $banks {
  lassign $bank name gate enable_flop enable_inverted flops start
  set held 0
  set loaded 0
  foreach flop $flops bit $start {
    lassign $place($flop) chain position
    if {[string index $after(hold,$chain) $position] eq $bit} {
      incr held
    }
    if {[string index $after(load,$chain) $position] eq [expr {!$bit}]} {
      incr loaded
    }
  }
  set bit_count [llength $flops]
  verdict [expr {$held == $bit_count && $loaded == $bit_count}] bank \
    [format "%-44s %-16s enable %s, %d bits, held %d, loaded %d" $name $gate $enable_flop $bit_count $held $loaded]
}

finish
