# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

read_lefs
read_def $::env(PICTURE_DEF)

# A level may name its own hidden controls, such as upper straps that would
# cover its cells.
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2
  Layers/V3 Layers/V4 Layers/V5 Layers/V6}
if {[info exists ::env(PICTURE_HIDE)]} {
  set hidden $::env(PICTURE_HIDE)
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
