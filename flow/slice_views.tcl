# ===========================================================================
# slice_views.tcl  Slice abstract and timing view for the top
# ===========================================================================

set views $::env(VIEW_DIR)
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every layer that the slice uses (M1 to M6) is blocked over its whole
# outline, so the top crosses it on M7 only. The M6 straps stay pins.
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(VIEW_DATABASE)
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------
# One corner a session, because with several loaded every view would take
# the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(VIEW_LIBS) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_db $::env(VIEW_DATABASE)

# A routed slice has its clock tree, which the port budgets then count from.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# The port drivers are dropped from the constraints, because the model
# would count the driving cell into every arc from a port.
set source [open $::env(SDC_FILE)]
set sdc    [open $views/$::env(DESIGN_NAME)_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $views/$::env(DESIGN_NAME)_$corner.sdc

# A revision that keeps the port budgets but lowers the data transition
# limit gives the new limit here.
if {[info exists ::env(VIEW_MAX_TRANSITION)]} {
  set_max_transition $::env(VIEW_MAX_TRANSITION) [current_design]
}

# The scan enable stays free, so that the view holds the shift arcs of
# the scan ports as well as the functional ones.
unset_case_analysis [get_ports scan_en]

# Parasitics and clocks, extracted and propagated once the slice is routed
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model \
  -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name    $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
