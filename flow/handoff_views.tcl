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
# Timing model of one corner
# ---------------------------------------------------------------------------
# One corner a session, because with several loaded every model would
# take the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DATABASE)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# VIEW_SDC holds the functional constraints of sign-off without the port
# drivers, which the model would count into every arc from a port. It
# takes its port budgets from the mean register arrival, so it is read
# after extraction.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model \
  -library_name ${design}_$corner \
  -cell_name    $design \
  $views/${design}_$corner.lib
