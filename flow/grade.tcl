#==============================================================================
# grade.tcl : layout settings of the 150 MHz speed grade
#==============================================================================

source $::env(REPAIR_HOOKS)

# SRAM clocks ahead of their capture registers
# The SRAMs are 400 um wide, so a branch that is early enough often stands
# beyond the 150 um that the released levels' reach allows.
set sram_leaf_advance 0.15
set sram_leaf_reach   400.0

# The routed tree moved the lead over the latest capture register by up to
# 0.1 ns from the placement estimate, so the estimate is held to 0.2 ns to
# keep the routed lead within 0.3 ns
set sram_leaf_limit   0.2

# Repair trades more area for period
proc level_repair_settings {} {
  repair_price_of_period 10
}
