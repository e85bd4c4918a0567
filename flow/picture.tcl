#==============================================================================
# picture.tcl : layout picture of a stage from its DEF
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_kit_lefs
read_def $::env(DEF)

save_image -width 1200 -display_option {Blockages/Placement true} $::env(IMAGE)
