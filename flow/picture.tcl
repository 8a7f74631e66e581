# ===========================================================================
# picture.tcl  Picture of a placed or routed level
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def

# A placed level shows its cells alone. A routed level shows its signal
# wires too, without the supply grid, which would cover them.
set hidden {Nets/Power Nets/Ground}
if {$::env(PICTURE_STAGE) ne "final"} {
  lappend hidden Nets/Signal Nets/Clock
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend hidden "Layers/[$layer getName]"
    }
  }
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.19 {*}$options $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).png
