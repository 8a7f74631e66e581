# ===========================================================================
# eco.tcl  Timing and transition ECO on a routed database
# ===========================================================================
# Reads a routed database and repairs it in place against the constraints
# of SDC_FILE: transitions and capacitance first, then setup where an
# endpoint misses it, then hold with a margin. Cells that were there stay
# where they are, unless the repair resizes them; new buffers find room in
# the whitespace beside them. Only the nets whose pins changed are routed
# again. Every change against the start is counted and reported.
#
# ECO_START        the routed database
# ECO_HOLD_MARGIN  hold margin of the repair, ps
# ECO_NAME         name of the result, as RESULTS_DIR/ECO_NAME.odb

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The scan enable stays free in the flow, as in placement.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set name    $::env(ECO_NAME)
file mkdir $reports

# The wires as routed, at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${name}_start.spef
read_spef -corner slow $results/${name}_start.spef
read_spef -corner fast $results/${name}_start.spef

puts "Start of the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_start_electrical.txt

# ---------------------------------------------------------------------------
# The start, for the count of changes
# ---------------------------------------------------------------------------
set fill_masters $::env(FILL_CELLS)
set start [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} continue
  dict set start [$inst getName] [list $master {*}[$inst getLocation]]
}

# Nets and their pins at the start
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
remove_fillers

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that kept their size and place are locked for legal placement,
# which then moves only the new cells and those that grew.
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $start $inst_name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $start $inst_name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Each net whose pins changed or moved loses its wires, and is routed anew.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_name [$net getName]
  if {[dict exists $start_pins $net_name] && [dict get $start_pins $net_name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "Nets routed again: $rerouted"

global_route -end_incremental
global_connect

# The nets that a violation names in the router's report
proc violating_nets {report} {
  set source [open $report]
  set text [read $source]
  close $source
  set nets {}
  foreach {match names} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source_name $names {
      if {[regexp {^net:(.+)$} $source_name -> net_name]} { lappend nets $net_name }
    }
  }
  return [lsort -unique $nets]
}

proc violation_count {report} {
  set source [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
  return $count
}

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $reports/${name}_drc.rpt \
  -verbose              1

# At the top's crossing the route of an ECO can end with a few shorts
# that further passes move about without removing. The nets that they
# name lose their wires and are routed again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
  set left [violating_nets $reports/${name}_drc.rpt]
  if {[violation_count $reports/${name}_drc.rpt] == 0} break
  puts "Round $round: [llength $left] nets routed again"
  foreach net_name $left {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/${name}_drc.rpt \
    -verbose              1
}

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/${name}_antennas.rpt

puts "Router DRC violations: [violation_count $reports/${name}_drc.rpt]"

# ---------------------------------------------------------------------------
# Changes against the start
# ---------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} continue
  incr instances
  set inst_name [$inst getName]
  if {![dict exists $start $inst_name]} { incr added; continue }
  lassign [dict get $start $inst_name] start_master x y
  if {$start_master ne $master} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $start] - ($instances - $added)}]
set changed [expr {$added + $resized + $moved + $removed}]
set report [open $reports/${name}_changes.txt w]
puts $report "start instances $::env(ECO_START): [dict size $start]"
puts $report "added $added"
puts $report "resized $resized"
puts $report "moved $moved"
puts $report "removed $removed"
puts $report [format "changed %d of %d start instances, %.2f%%" $changed [dict size $start] \
  [expr {100.0 * $changed / [dict size $start]}]]
close $report
puts [format "ECO changes: %d added, %d resized, %d moved, %d removed, %.2f%% of %d" \
  $added $resized $moved $removed [expr {100.0 * $changed / [dict size $start]}] [dict size $start]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db  $results/${name}.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

report_design_area
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
report_cell_usage > $reports/${name}_cells.txt
