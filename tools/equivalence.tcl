#==============================================================================
# equivalence.tcl : equivalence of a netlist with the RTL
#==============================================================================

# Words: netlist, work folder, predictor taps, synthesis stages, RTL files
lassign $argv netlist work taps stages
set sources [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in $work/verdict
file mkdir $work/in

#------------------------------------------------------------------------------
# Reference
#------------------------------------------------------------------------------

set words [list gatesyn ref --top focus_est -G PREDICTOR_TAPS=$taps --ignore-assertions --remove-port scan_out \
               --findings $work/in/ref.findings -o $work/in/ref.v]
foreach library $libraries { lappend words --lib $library }
exec {*}$words {*}$sources >& $work/ref.log

# An x, an undriven net or a full or parallel case in the RTL leaves the value free
set golden_x free
set channel [open $work/in/ref.findings]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "eqcheck: the reference holds $line"
    set golden_x dont_care
  }
}
close $channel

#------------------------------------------------------------------------------
# Netlist without the scan outputs
#------------------------------------------------------------------------------

# Scan chains end on scan_out, which the RTL ties low. The port becomes a plain wire in the copy, and its
# drivers stay.
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {,\s*scan_out\s*} $text {} text
regsub {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $stages $work/in/stages

#------------------------------------------------------------------------------
# Job
#------------------------------------------------------------------------------

set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'focus_est'"
puts $channel "verilog_design2_top: 'focus_est'"
puts $channel "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'motion_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"

# Hints of inferred clock gates name the keys that the job needs
if {[file exists $stages/hints.lec]} {
  set hints [open $stages/hints.lec]
  foreach line [split [read $hints] \n] {
    if {![string match "# the job needs *" $line]} continue
    if {![regexp {^# the job needs (\w+): (\S+)$} $line -> key value]} {
      error "eqcheck: a line of $stages/hints.lec is not read: $line"
    }
    puts $channel "$key: $value"
  }
  close $hints
}
puts $channel "threads: 4"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# Only exit 0 is a proof. A fault can also end as 2, no answer, so every other code fails.
cd $work
set code [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set status [expr {$code ? [lindex [dict get $options -errorcode] end] : 0}]
if {$status != 0} {
  puts stderr "eqcheck: exit $status, see $work/eqcheck.log"
  exit 1
}
set channel [open verdict w]
puts $channel "equivalent"
close $channel
