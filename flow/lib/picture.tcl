# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

read_lefs
read_def $::env(PICTURE_DEF)

set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3 Layers/V4
  Layers/V5 Layers/V6}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
