#==============================================================================
# extract.tcl : extracted parasitics of a routed layout at one corner
#==============================================================================
#
# One extraction serves every reader of a routed layout: the ECO stage, the
# clock check, the SRAM path report and the hand-off SPEF views. The flow
# platform's rules are nominal only, so resistance and capacitance are scaled
# 12% up at the slow corner and 12% down at the fast one, about the spread of
# the kit's other rule sets. The procedure needs the extraction's adjust_rc,
# so it runs in a session of the open place-and-route tool, on a DEF.
#
# Usage: source this file after kit.tcl, read the layout, then
#   extract_corner CORNER SPEF
# with CORNER one of slow, typ, typical or fast.

proc rc_scale {corner} {
  return [dict get {slow 1.12 typ 1.0 typical 1.0 fast 0.88} $corner]
}

proc extract_corner {corner spef} {
  global rcx_rules
  set scale [rc_scale $corner]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}
