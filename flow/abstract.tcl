#==============================================================================
# abstract.tcl : abstract LEF of a final layout
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count $::env(THREADS)

read_kit_lefs
read_def $::env(DEF)

# Supply straps
# The TopMetal1 straps of the grid are the block's supply pins. Their wiring
# is taken out of this session, so that the abstract blocks Metal1 to Metal5
# only and the top lands its TopVia2 on the pins.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via ne "NULL"} {
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer eq $top_metal} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)
