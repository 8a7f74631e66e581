# ===========================================================================
# place.tcl  Repair, legal placement and placed reports of one level
# ===========================================================================

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_spare_cells.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The scan enable stays free in the flow, as in global placement.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement

# Inputs that reach logic directly get a buffer at the port, so that the
# port's driver and load are those of the constraints.
buffer_ports -inputs
repair_design

# Setup is repaired with the scan enable held low, as the functional
# constraints hold it. With the enable free, the router's timer leaves out
# the delay that it adds where one net drives several inputs of a gate,
# and the flow read +25.2 ps on a path that functional timing read at
# -11.0 ps (design review K12).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

# Repair buffers join the supply nets by the grid's connection rules.
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db  $::env(RESULTS_DIR)/7_place.odb
write_def $::env(RESULTS_DIR)/7_place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/7_place.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set reports $::env(REPORTS_DIR)
file mkdir $reports

estimate_parasitics -placement
report_design_area
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_place_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_place_electrical.txt
report_cell_usage > $reports/7_place_cells.txt

# The global route is only an estimate of congestion here, and is not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/7_place_congestion.rpt
