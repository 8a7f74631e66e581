# ===========================================================================
# read_flat.tcl  Final netlists of both levels linked for flat timing
# ===========================================================================

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

# The delay models that the checks time with, each in turn
source $::env(CHECK_DELAY_SETTINGS)

read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier misty_top

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The slice's SPEF is read once for each copy. ASAP7 has one set of
# extraction rules, so one SPEF a level serves both corners.
set slice_instances [lmap cell [get_cells -filter "ref_name =~ misty_slice*" *] {
  get_full_name $cell
}]
if {[llength $slice_instances] == 0} {
  error "misty_top holds no misty_slice instance"
}
foreach instance $slice_instances {
  read_spef -path $instance $::env(CHECK_SLICE_SPEF)
}
read_spef $::env(CHECK_TOP_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC takes its port budgets from the mean register arrival once the
# tree is built, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
