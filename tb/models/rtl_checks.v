// =============================================================================
// rtl_checks.v : turns on the testbench's checks of RTL internals
// =============================================================================

// The project's bench build reads every file of this folder ahead of the
// testbench. Sign-off and the netlist simulations do not, and their designs
// have no RTL hierarchy, so the checks stay out of those builds.
`define RTL_CHECKS
