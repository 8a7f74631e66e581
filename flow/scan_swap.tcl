# ===========================================================================
# scan_swap.tcl  Flops replaced by their scan twins
# ===========================================================================

read_db $::env(RESULTS_DIR)/3_power_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name and in the same placement group, with its scan enable on the port. The scan inputs stay open until
# the chains are stitched after global placement. Flops that match
# SCAN_EXCLUDE, such as the reset synchronizers, stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin]} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# New cells join the supply nets by the grid's connection rules.
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/4_scan_swap.odb
