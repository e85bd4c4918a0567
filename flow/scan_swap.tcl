#==============================================================================
# scan_swap.tcl : every flop to its scan twin
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

read_db $results/floorplan.odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The kit's scan flops keep the plain flop's pins and add SCD and SCE, so a
# new instance of the twin takes over every connection and the name.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq "NULL"} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }

  # Shift input on the flop's own output until the chains are stitched: it
  # pulls the flop nowhere and gives each output the one scan load it will keep
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

write_db  $results/scan_swap.odb
write_def $results/scan_swap.def
