#==============================================================================
# grade.tcl : layout settings of the 150 MHz speed grade
#==============================================================================

source $::env(REPAIR_HOOKS)

# SRAM clocks ahead of their capture registers
# The SRAMs are 400 um wide, so a branch that is early enough often stands
# beyond the 150 um that the released levels' reach allows.
set sram_leaf_advance 0.2
set sram_leaf_reach   400.0

# Repair trades more area for period
proc level_repair_settings {} {
  repair_price_of_period 10
}
