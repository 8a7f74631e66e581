# ===========================================================================
# global_route.tcl  Global routing, antenna repair and routed timing
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/8_clock_tree.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The scan enable stays free in the flow, as in placement.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# M1 carries the cells' pins and the rails, so signals start on M2, and
# clocks on M4, whose resistance is half that of M2.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# No layer is derated. The routes take 18% of the tracks, and the crowded
# places cover 1% of the die: the table generator's arithmetic east of the
# entropy SRAMs, and its row registers at the north end of the channel
# between the SRAM columns. The detailed router closes both.

set reports $::env(REPORTS_DIR)
file mkdir $reports

# A few crowded gcell edges at the slices' inner corners are left to the
# detailed router, whose violation count then judges the route.
global_route -verbose -allow_congestion -congestion_report_file $reports/9_global_route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------
# The repairs see the routed wires, and the routes of the nets they touch
# are updated.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Setup with the scan enable held low, as in placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# New cells join the supply nets by the grid's connection rules.
global_connect

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
if {[check_antennas] > 0} {
  repair_antennas
  check_antennas
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/9_global_route.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_clock_latency
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/9_global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/9_global_route_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/9_global_route_electrical.txt
