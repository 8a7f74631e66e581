# ===========================================================================
# handoff_views.tcl  Abstract and timing model of a level
# ===========================================================================

set views  $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every layer that the level uses is blocked over its whole outline, so
# the parent crosses the level only above its highest layer.
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(VIEW_DATABASE)
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# ---------------------------------------------------------------------------
# Timing model of one corner and mode
# ---------------------------------------------------------------------------
# One corner a session, because with several loaded every model would
# take the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set model  [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DATABASE)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# VIEW_SDC holds the sign-off constraints of the mode without the port
# drivers, which the model would count into every arc from a port. It
# takes its port budgets from the mean register arrival, so it is read
# after extraction.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The shift constraints hold the scan enable at 1. It is freed here, so
# that the shift model also holds the arcs of the scan enable into the
# scan flops, which chip-level scan must time when it switches between
# shift and capture.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

write_timing_model \
  -library_name $model \
  -cell_name    $design \
  $views/$model.lib
