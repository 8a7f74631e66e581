# ===========================================================================
# global_place.tcl  Timing-driven global placement of one level
# ===========================================================================

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/4_scan_swap.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The scan enable is left free in the flow, so that repair buffers it and
# later hold repair sees the shift paths. Sign-off holds it per mode. It
# switches only while shifting, so its paths take the shift mode's bound
# (7 ns) rather than the core period, which no tree across the top meets.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/5_global_place.odb
