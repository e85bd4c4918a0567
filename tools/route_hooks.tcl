#==============================================================================
# route_hooks.tcl : router options of the layout's scripts
#==============================================================================

# A metal-only change may add no cell. laypnr's detailed_route cures antenna
# violations at its end with bridges and then with diode cells; given
# -bridge_antennas it cures them with bridges alone. Each branch of the
# change is routed from a tap port that stands in for the held wire to its
# driver, so the router sees violations there that the whole net does not
# have. Sign-off judges the antennas of the whole net in the GDS.
proc eco_detailed_route {args} {
  detailed_route {*}$args -bridge_antennas
}
