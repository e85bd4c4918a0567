#==============================================================================
# repair_hooks.tcl : repair options of the layout's scripts
#==============================================================================

# Setup repair weighs area against period. laypnr's default price of 1.2% of
# area for 1% of period far from the target ends the repair of a clock that
# is missed by a few percent while the core still has room.
proc repair_price_of_period {percent} {
  set_opt_config -area_per_period $percent
}
