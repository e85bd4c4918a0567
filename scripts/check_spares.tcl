#==============================================================================
# check_spares.tcl : spare cells of a layout against their insertion
#==============================================================================

source [file join [file dirname [info script]] .. flow kit.tcl]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "layout"}]

set clock_depth 32
set shown       3

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] spares/$name $detail]
  incr [expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  global passed failed level
  puts "check_spares $level: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# A few of a list of faults, for a verdict line
proc examples {faults} {
  global shown
  if {[llength $faults] == 0} {
    return ""
  }
  set text ": [join [lrange $faults 0 [expr {$shown - 1}]] {, }]"
  if {[llength $faults] > $shown} {
    append text ", ..."
  }
  return $text
}

#------------------------------------------------------------------------------
# Layout and spares as inserted
#------------------------------------------------------------------------------

foreach name {DEF SPARES_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 read "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is not given or not readable"
    finish
  }
}

# Spares as inserted, name to master, from the COMPONENTS section
proc inserted_spares {path} {
  global spare_prefix
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "$path has no COMPONENTS section"
  }
  set spares [dict create]
  set pattern "^\\s*- (${spare_prefix}\\S+) (\\S+)"
  foreach {-> name master} [regexp -all -inline -line $pattern [string range $text $first $last]] {
    dict set spares $name $master
  }
  return $spares
}

if {[catch {inserted_spares $::env(SPARES_DEF)} inserted]} {
  verdict 0 read "SPARES_DEF: $inserted"
  finish
}
if {[dict size $inserted] == 0} {
  verdict 0 read "SPARES_DEF $::env(SPARES_DEF) holds no instance named $spare_prefix*"
  finish
}

read_kit_lefs
if {[catch {read_def $::env(DEF)} message]} {
  verdict 0 read "DEF $::env(DEF): $message"
  finish
}
set block [ord::get_db_block]
set db [ord::get_db]
if {$block eq "NULL"} {
  verdict 0 read "DEF $::env(DEF) gave no block"
  finish
}

#------------------------------------------------------------------------------
# Spares and measured cells of the layout
#------------------------------------------------------------------------------

set spares [dict create]
set clusters [dict create]
set unnamed {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match ${spare_prefix}* $name]} {
    if {![regexp "^${spare_prefix}(c\\d+)_(.+)\$" $name -> cluster kind]} {
      lappend unnamed $name
      continue
    }
    set tie [regexp {^tie\d+$} $kind]
    dict set spares $name [dict create inst $inst cluster $cluster kind $kind tie $tie master [$master getName]]
    dict lappend clusters ${spare_prefix}$cluster $name
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set box [$inst getBBox]
  lappend cells $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

if {[dict size $spares] == 0} {
  verdict 0 read "no spare cells ($spare_prefix*) in $::env(DEF)"
  finish
}
verdict 1 read [format "%d spares in %d clusters of %s, %d inserted" \
  [dict size $spares] [dict size $clusters] [file tail $::env(DEF)] [dict size $inserted]]

#------------------------------------------------------------------------------
# Inventory against the spares as inserted
#------------------------------------------------------------------------------

set missing {}
set remastered {}
foreach name [lsort [dict keys $inserted]] {
  if {![dict exists $spares $name]} {
    lappend missing $name
  } elseif {[dict get $spares $name master] ne [dict get $inserted $name]} {
    lappend remastered "$name [dict get $spares $name master] for [dict get $inserted $name]"
  }
}
set added [lsort [concat $unnamed [lmap name [dict keys $spares] {
  expr {[dict exists $inserted $name] ? [continue] : $name}
}]]]
verdict [expr {[llength $missing] + [llength $remastered] + [llength $added] == 0}] inventory \
  [format "%d of %d found, %d missing, %d with another master, %d not inserted%s" \
    [expr {[dict size $inserted] - [llength $missing]}] [dict size $inserted] \
    [llength $missing] [llength $remastered] [llength $added] \
    [examples [concat [lmap name $missing {expr {"$name missing"}}] $remastered \
                      [lmap name $added {expr {"$name not inserted"}}]]]]

# Count by kind
puts [format "INFO spares/kinds   %-8s %-18s %5s  %s" kind master count clusters]
set kinds [concat $spare_kinds $spare_motion_kinds [list tie $spare_tie_cell]]
foreach {kind master_name} $kinds {
  set count 0
  set masters {}
  set holders {}
  dict for {name spare} $spares {
    set this [expr {$kind eq "tie" ? [dict get $spare tie] : [dict get $spare kind] eq $kind}]
    if {!$this} continue
    incr count
    lappend masters [dict get $spare master]
    lappend holders [dict get $spare cluster]
  }
  set masters [lsort -unique $masters]
  puts [format "INFO spares/kinds   %-8s %-18s %5d  %d" $kind \
    [expr {[llength $masters] ? [join $masters ,] : $master_name}] $count [llength [lsort -unique $holders]]]
}
puts [format "INFO spares/kinds   %-8s %-18s %5d  %d" all "" [dict size $spares] [dict size $clusters]]

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

# Inputs that a cluster ties low, and the tie cells that they need
proc tied_inputs {master kind} {
  global spare_flop_kinds
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {$kind in $spare_flop_kinds && [$mterm getName] eq "CLK"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

set input_count 0
foreach {kind master_name} $spare_kinds {
  incr input_count [llength [tied_inputs [$db findMaster $master_name] $kind]]
}
set ties_needed [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# Every cluster of either DEF
foreach name [dict keys $inserted] {
  if {[regexp "^(${spare_prefix}c\\d+)_" $name -> cluster] && ![dict exists $clusters $cluster]} {
    dict set clusters $cluster {}
  }
}

set centres {}
set cluster_faults {}
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set present {}
  set ties 0
  set sx 0.0
  set sy 0.0
  foreach name $members {
    set spare [dict get $spares $name]
    if {[dict get $spare tie]} {
      if {[dict get $spare master] eq $spare_tie_cell} {
        incr ties
      }
    } elseif {[dict exists $spare_kinds [dict get $spare kind]]
              && [dict get $spare_kinds [dict get $spare kind]] eq [dict get $spare master]} {
      lappend present [dict get $spare kind]
    }
    set box [[dict get $spare inst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set lacking [lmap {kind master_name} $spare_kinds {expr {$kind in $present ? [continue] : $kind}}]
  if {[llength $lacking] > 0} {
    lappend cluster_faults "$cluster lacks [join $lacking {, }]"
  }
  if {$ties < $ties_needed} {
    lappend cluster_faults "$cluster has $ties of $ties_needed tie cells"
  }
  if {[llength $members] > 0} {
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    lappend centres $cluster $x $y
    puts [format "INFO spares/cluster %s at %7.1f %7.1f um, %2d cells, %2d of %d kinds, %d tie cells" \
      $cluster [um $x] [um $y] [llength $members] [llength [lsort -unique $present]] \
      [expr {[llength $spare_kinds] / 2}] $ties]
  }
}
verdict [expr {[llength $cluster_faults] == 0}] clusters \
  [format "%d clusters, each with %d kinds and %d tie cells for %d inputs, %d short%s" \
    [dict size $clusters] [expr {[llength $spare_kinds] / 2}] $ties_needed $input_count \
    [llength $cluster_faults] [examples $cluster_faults]]

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst io_type} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $io_type} continue
    lappend pins $iterm
  }
  return $pins
}

proc net_drivers {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

# Tie pin of a cluster's own tie cell
proc own_tie {iterm cluster} {
  global spares spare_tie_cell spare_tie_pin
  set name [[$iterm getInst] getName]
  return [expr {[dict exists $spares $name] && [dict get $spares $name tie]
                && [dict get $spares $name cluster] eq $cluster
                && [dict get $spares $name master] eq $spare_tie_cell
                && [[$iterm getMTerm] getName] eq $spare_tie_pin}]
}

# Outputs open
set output_faults {}
set output_count 0
dict for {name spare} $spares {
  if {[dict get $spare tie]} continue
  foreach iterm [signal_pins [dict get $spare inst] OUTPUT] {
    incr output_count
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$others > 0} {
      lappend output_faults "[pin_name $iterm] on [$net getName] with $others other pins"
    }
  }
}
verdict [expr {[llength $output_faults] == 0}] outputs \
  [format "%d of %d spare outputs open%s" [expr {$output_count - [llength $output_faults]}] \
    $output_count [examples [lsort $output_faults]]]

# Inputs on a tie net of their own cluster
set input_faults {}
set tied 0
dict for {name spare} $spares {
  if {[dict get $spare tie]} continue
  set inst [dict get $spare inst]
  foreach pin [tied_inputs [$inst getMaster] [dict get $spare kind]] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend input_faults "$name/$pin open"
      continue
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || ![own_tie [lindex $drivers 0] [dict get $spare cluster]]} {
      set source [expr {[llength $drivers] ? "from [pin_name [lindex $drivers 0]]" : "undriven"}]
      lappend input_faults "$name/$pin on [$net getName] $source"
      continue
    }
    incr tied
  }
}
verdict [expr {[llength $input_faults] == 0 && $tied > 0}] inputs \
  [format "%d of %d spare inputs on a tie cell of their cluster%s" $tied \
    [expr {$tied + [llength $input_faults]}] [examples [lsort $input_faults]]]

# Tie nets reach only their own cluster's inputs
set tie_faults {}
set tie_nets [dict create]
dict for {name spare} $spares {
  if {![dict get $spare tie]} continue
  set iterm [[dict get $spare inst] findITerm $spare_tie_pin]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    lappend tie_faults "$name drives nothing"
    continue
  }
  dict set tie_nets [$net getName] [list $net [dict get $spare cluster]]
}

set widest 0
dict for {net_name entry} $tie_nets {
  lassign $entry net cluster
  set loads 0
  set ties 0
  foreach iterm [$net getITerms] {
    if {[own_tie $iterm $cluster]} {
      incr ties
      continue
    }
    set inst_name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $spares $inst_name] || [dict get $spares $inst_name tie]
        || [dict get $spares $inst_name cluster] ne $cluster
        || $pin ni [tied_inputs [[$iterm getInst] getMaster] [dict get $spares $inst_name kind]]} {
      lappend tie_faults "$net_name reaches $inst_name/$pin"
    }
    incr loads
  }
  if {$ties != 1} {
    lappend tie_faults "$net_name driven by $ties tie cells"
  }
  foreach bterm [$net getBTerms] {
    lappend tie_faults "$net_name reaches port [$bterm getName]"
  }
  if {$loads > $spare_tie_fanout} {
    lappend tie_faults "$net_name drives $loads pins"
  }
  set widest [expr {max($widest, $loads)}]
}
verdict [expr {[llength $tie_faults] == 0 && [dict size $tie_nets] > 0}] tie_nets \
  [format "%d tie nets, largest fanout %d of %d%s" [dict size $tie_nets] $widest $spare_tie_fanout \
    [examples [lsort $tie_faults]]]

# Flip-flop clocks
# The clock pin must be on the clock port's net or on a net that reaches the
# port back through buffers and inverters only (one signal input, one signal
# output), which is what the tree builder puts between them.
proc clock_trace {net clock_port} {
  global clock_depth
  set depth 0
  while {$depth <= $clock_depth} {
    if {$clock_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return [list 1 $depth]
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return [list 0 "[$net getName] has [llength $drivers] drivers"]
    }
    set inst [[lindex $drivers 0] getInst]
    set inputs [signal_pins $inst INPUT]

    # A clock gate passes its clock input
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set inputs [list [$inst findITerm CLK]]
      set ::gated_flop 1
    }
    if {[llength $inputs] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
      return [list 0 "[$net getName] from [$inst getName] ([[$inst getMaster] getName])"]
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return [list 0 "[$inst getName] input open"]
    }
    incr depth
  }
  return [list 0 "no $clock_port within $clock_depth stages"]
}

set clock_faults {}
set flops 0
set gated 0
set depths {}
set leaves {}
set flop_gates [dict create]
dict for {name spare} $spares {
  if {[dict get $spare kind] ni $spare_flop_kinds} continue
  incr flops
  set iterm [[dict get $spare inst] findITerm CLK]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    lappend clock_faults "$name/CLK open"
    continue
  }
  set ::gated_flop 0
  lassign [clock_trace $net [dict get $spare_flop_clocks [dict get $spare kind]]] ok detail
  incr gated $::gated_flop
  dict set flop_gates $name [expr {$ok ? $::gated_flop : -1}]
  if {!$ok} {
    lappend clock_faults "$name/CLK: $detail"
    continue
  }
  lappend depths $detail
  lappend leaves [$net getName]
}
set stages none
if {[llength $depths] > 0} {
  set stages [lsort -integer -unique $depths]
  set stages [expr {[llength $stages] == 1 ? $stages : "[lindex $stages 0] to [lindex $stages end]"}]
}
verdict [expr {[llength $clock_faults] == 0 && $flops > 0}] flop_clock \
  [format "%d of %d spare flip-flops reach %s through %s stages, %d of them behind a clock gate, clock nets %d%s" \
    [llength $depths] $flops [join [lsort -unique [dict values $spare_flop_clocks]] " or "] $stages $gated [llength [lsort -unique $leaves]] [examples $clock_faults]]

#------------------------------------------------------------------------------
# Sites
#------------------------------------------------------------------------------

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}

# A cell is legal in a row at a site of it, in the row's orientation or its mirror
proc on_site {inst} {
  global rows
  set box [$inst getBBox]
  if {![$inst isPlaced] || ![dict exists $rows [$box yMin]]} {
    return 0
  }
  set orients [dict create R0 {R0 MY} MX {MX R180}]
  foreach row [dict get $rows [$box yMin]] {
    lassign $row low high step orient
    if {[$box xMin] >= $low && [$box xMax] <= $high && ([$box xMin] - $low) % $step == 0
        && [$inst getOrient] in [dict get $orients $orient]} {
      return 1
    }
  }
  return 0
}

set off_site {}
dict for {name spare} $spares {
  if {![on_site [dict get $spare inst]]} {
    lappend off_site $name
  }
}
verdict [expr {[llength $off_site] == 0}] sites \
  [format "%d of %d spares on a row site%s" [expr {[dict size $spares] - [llength $off_site]}] \
    [dict size $spares] [examples [lsort $off_site]]]

#------------------------------------------------------------------------------
# Distance to the nearest cluster
#------------------------------------------------------------------------------

set worst -1.0
set worst_cell ""
set worst_cluster ""
set total 0.0
set count 0
set over 0
set bound [dbu $spare_bound]
foreach {name x y} $cells {
  set nearest 1e30
  foreach {cluster cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set near_cluster $cluster
    }
  }
  set total [expr {$total + $nearest}]
  incr count
  if {$nearest > $bound} {
    incr over
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
    set worst_cluster $near_cluster
  }
}
if {$count == 0 || [llength $centres] == 0} {
  verdict 0 distance "$count standard cells and [expr {[llength $centres] / 3}] cluster centres to measure"
  finish
}
verdict [expr {$over == 0}] distance \
  [format "largest %.1f um (limit %.1f) from %s to %s, mean %.1f um over %d cells, %d beyond the limit" \
    [um $worst] $spare_bound $worst_cell $worst_cluster [um [expr {$total / $count}]] $count $over]
puts [format "INFO spares/share   %d clusters, %d spares, %.2f%% of %d standard cells" \
  [expr {[llength $centres] / 3}] [dict size $spares] [expr {100.0 * [dict size $spares] / $count}] $count]

#------------------------------------------------------------------------------
# Spare plan of the level
#------------------------------------------------------------------------------

# Clusters by strip
set column [sram_column]
set by_strip [dict create west 0 column 0 east 0]
foreach {cluster x y} $centres {
  dict incr by_strip [strip_of $x $column]
}
if {[llength $spare_target_groups] + $spare_channel_clusters + [llength $spare_pair_kinds]
    + [llength $spare_ungated_clocks] > 0} {
  puts [format "INFO spares/strips  clusters west %d, SRAM column %d, east %d" \
    [dict get $by_strip west] [dict get $by_strip column] [dict get $by_strip east]]
}

# Every fix cell of each group within reach of a cluster centre
foreach {group patterns} $spare_target_groups {
  set cells [fix_cells $patterns]
  set far {}
  set worst 0.0
  set total 0.0
  foreach name [lsort [dict keys $cells]] {
    set box [[dict get $cells $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach {cluster cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set near_cluster $cluster
      }
    }
    set total [expr {$total + $nearest}]
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > [dbu $spare_target_reach]} {
      lappend far [format "%s %.1f um from %s" $name [um $nearest] $near_cluster]
    }
  }
  set size [dict size $cells]
  verdict [expr {$size > 0 && [llength $far] == 0}] targets/$group \
    [format "%d fix cells, largest distance %.1f um (limit %.1f), mean %.1f um, %d beyond%s" \
      $size [um $worst] $spare_target_reach [expr {$size ? [um [expr {$total / $size}]] : 0.0}] \
      [llength $far] [examples $far]]
}

# Clusters in each channel between SRAM rows
if {$spare_channel_clusters > 0} {
  set channels [sram_channels]
  set short {}
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set inside {}
    foreach {cluster x y} $centres {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend inside $cluster
      }
    }
    set label [format "%.1f to %.1f" [um $y0] [um $y1]]
    puts [format "INFO spares/channel %-16s %2d clusters: %s" $label [llength $inside] [join $inside " "]]
    if {[llength $inside] < $spare_channel_clusters} {
      lappend short "$label um has [llength $inside]"
    }
  }
  verdict [expr {[llength $channels] > 0 && [llength $short] == 0}] channels \
    [format "%d channels, each with %d clusters or more, %d short%s" \
      [llength $channels] $spare_channel_clusters [llength $short] [examples $short]]
}

# Two of each logic kind in every cluster, KIND and KIND_b
if {[llength $spare_pair_kinds] > 0} {
  set lacking {}
  foreach cluster [lsort [dict keys $clusters]] {
    foreach kind $spare_pair_kinds {
      set have 0
      foreach name [dict get $clusters $cluster] {
        set spare [dict get $spares $name]
        set own [dict get $spare kind]
        if {$own in [list $kind ${kind}_b] && [dict exists $spare_kinds $own]
            && [dict get $spare_kinds $own] eq [dict get $spare master]} {
          incr have
        }
      }
      if {$have < 2} {
        lappend lacking "$cluster has $have $kind"
      }
    }
  }
  verdict [expr {[dict size $clusters] > 0 && [llength $lacking] == 0}] pairs \
    [format "%d clusters with two of each of %s, %d short%s" [dict size $clusters] \
      [join $spare_pair_kinds {, }] [llength $lacking] [examples $lacking]]
}

# Spare flip-flops of the free-running clocks behind no clock gate, enough
# of them in every strip. The rest may hang behind a gate.
if {[llength $spare_ungated_clocks] > 0} {
  set free [dict create west 0 column 0 east 0]
  set behind 0
  set untraced {}
  dict for {name state} $flop_gates {
    set spare [dict get $spares $name]
    if {[dict get $spare_flop_clocks [dict get $spare kind]] ni $spare_ungated_clocks} continue
    if {$state < 0} {
      lappend untraced "$name not traced"
    } elseif {$state > 0} {
      incr behind
    } else {
      set box [[dict get $spare inst] getBBox]
      dict incr free [strip_of [expr {([$box xMin] + [$box xMax]) / 2}] $column]
    }
  }
  set thin [lmap strip {west column east} {
    expr {[dict get $free $strip] < $spare_strip_flops ? "$strip has [dict get $free $strip]" : [continue]}
  }]
  verdict [expr {[llength $untraced] == 0 && [llength $thin] == 0}] free_clock \
    [format "spare flip-flops on free-running %s leaves: west %d, SRAM column %d, east %d (at least %d each), %d behind a gate%s" \
      [join $spare_ungated_clocks " or "] [dict get $free west] [dict get $free column] [dict get $free east] \
      $spare_strip_flops $behind [examples [concat $thin [lsort $untraced]]]]
}

finish
