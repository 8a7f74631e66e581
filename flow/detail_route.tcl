# ===========================================================================
# detail_route.tcl  Detailed routing, fill, final checks and views
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/9_global_route.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The scan enable stays free in the flow, as in placement.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $reports/10_detail_route_drc.rpt \
  -verbose              1

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers close every gap in the rows, so that each n-well runs on
# to a tap. Decap cells are left out, because their metal can break the
# spacing to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_antennas -report_file $reports/10_detail_route_antennas.rpt

# Each violation in the router's report opens with its type.
set drc_report [open $reports/10_detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "Router DRC violations: $violations"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db  $results/10_detail_route.odb
write_def $results/final.def

# The netlist leaves out the cells that carry no logic.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

report_design_area
report_clock_latency
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/10_detail_route_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/10_detail_route_electrical.txt
report_cell_usage > $reports/10_detail_route_cells.txt

# Setup with the scan enable held low, as in repair
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
}
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/10_detail_route_setup.txt
