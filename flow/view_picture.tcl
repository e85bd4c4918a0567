#==============================================================================
# view_picture.tcl : layout picture of a final layout for the README
#==============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_kit_lefs
read_def $::env(DEF)

# Cells smaller than a few pixels are not drawn at all, so the picture is
# drawn at 1 um a pixel and scaled down afterwards. The supply grid, fill
# and Metal2 to Metal4 are hidden, which leaves the macros, the cells and
# the Metal5 routing.
set hidden {
  Nets/Power
  Nets/Ground
  {Instances/Physical/Fill cell}
  Layers/Metal2
  Layers/Metal3
  Layers/Metal4
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 1.0 {*}$options $::env(IMAGE)
