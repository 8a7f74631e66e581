# ===========================================================================
# synth.tcl  gatesyn script: one level to gates at SS
# ===========================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Macro views come last, because the first Liberty file sets the units.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES) {*}$::env(ADDITIONAL_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# ---------------------------------------------------------------------------
# Register policy
# ---------------------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so that
# the sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree is taken as ideal here rather than as a delay at the ports.
set_clock_latency 0 [all_clocks]

# Setup margin of the level, in synthesis only. The uncertainties of the
# functional constraints (22 ps within a clock, 37 ps between the two) are
# raised by it, so that the netlist keeps in hand what placement of the
# level loses against the estimate here. Layout reads the constraints as
# written.
set margin $::env(SYNTH_MARGIN)
if {$margin > 0} {
  set_clock_uncertainty -setup [expr {22 + $margin}] [all_clocks]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        set_clock_uncertainty -setup [expr {37 + $margin}] -from $launch -to $capture
      }
    }
  }
}

# Clock gates stay as instantiated, also where an enable is constant, and
# so do the reset synchronizers' test bypass cells.
# The slice has no reset synchronizer.
foreach pattern {*u_icg *u_bypass *u_bypass_select} {
  set kept [get_cells -hierarchical $pattern]
  if {[llength $kept] > 0} { set_dont_touch $kept }
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -effort high -stages $results/1_synth_stages

report_results                     > $reports/synth_results.txt
report_cell_usage -flat            > $reports/synth_cells.txt
report_estimate -path_count 4      > $reports/synth_estimate.txt
report_checks -group_path_count 20 > $reports/synth_paths.txt

write_netlist $results/1_synth.v
