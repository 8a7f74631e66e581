# ===========================================================================
# power_grid.tcl  Rails, straps and SRAM connections of one level
# ===========================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. The M6 straps are the block's supply
# pins, which the top joins from M7.
#
# M5 straps stand 5.4 um apart, offset so that one falls near each end of
# the rows between and beside the SRAM columns. At 10.8 um those rows ran
# up to 10 um of rail from a strap and dropped 2% of the supply, twice the
# slice's share.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 4.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# Straps every 2.7 um over each SRAM join its M4 supply stripes, because
# the core's straps cross a 17 um wide SRAM at one or two points only and
# left up to 11 mV of drop at its pins, over the slice's 1% share.
define_pdn_grid -name sram -macro -default -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS_DIR)/3_power_grid.odb
