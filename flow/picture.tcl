# ===========================================================================
# picture.tcl  Picture of a placed level
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/7_place.def

# Cell and SRAM outlines only, without wires, rails and the cells' own metal
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden "Layers/[$layer getName]"
  }
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# At 0.19 um a pixel the top is about 1,400 pixels wide and its cells show.
save_image -resolution 0.19 {*}$options $::env(RESULTS_DIR)/7_place.png
