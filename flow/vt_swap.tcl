# ===========================================================================
# vt_swap.tcl  Threshold swaps on a routed database, without new wires
# ===========================================================================
# Reads a routed database and gives cells their twin of another threshold
# flavour, whose outline, pins and pin shapes are the same, so that every
# wire stays as it is routed: the drivers of the nets that break the data
# transition limit as routed, then the cells along the paths that come
# within the setup margin. A twin whose layout differs in any pin shape is
# not taken. No cell moves and no net is routed again; the fill is placed
# anew, since the placer fills beside each flavour with its own filler.
# The count of changes against the start is reported.
#
# ECO_START         the routed database
# ECO_NAME          name of the result, as RESULTS_DIR/ECO_NAME.odb
# ECO_SLEW_LIMIT    the constraints' data transition limit, ps
# ECO_SLEW_MARGIN   margin under it that the swaps repair to, ps
# ECO_SETUP_MARGIN  setup slack that the swaps aim for, ps
# ECO_HOLD_MARGIN   hold slack under which swaps are taken back, ps
# VT_TWIN           flavour of the twins, as in the cell names (SL)
# VT_TWIN_LEF       the twins' LEF, empty where the database has them
# VT_TWIN_LIBS      the twins' Liberty at the slow corner
# VT_TWIN_FAST_LIBS the twins' Liberty at the fast corner

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(VT_TWIN_LIBS) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(VT_TWIN_FAST_LIBS) $::env(FAST_ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
if {$::env(VT_TWIN_LEF) ne ""} { read_lef -library $::env(VT_TWIN_LEF) }

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The scan enable stays free, as in the other stages.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set name    $::env(ECO_NAME)
set twin_vt $::env(VT_TWIN)
file mkdir $reports

# The wires as routed, at both corners. They do not change here, so this
# extraction serves to the end.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${name}.spef
read_spef -corner slow $results/${name}.spef
read_spef -corner fast $results/${name}.spef

puts "Start of the swaps"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_start_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
unset_case_analysis [get_ports scan_en]

set fill_masters $::env(FILL_CELLS)
set start [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} continue
  dict set start [$inst getName] $master
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed $net }
}

# ---------------------------------------------------------------------------
# Twins
# ---------------------------------------------------------------------------
# The shapes of a master's pins, layer by layer, as a sorted list
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# The twin's name of a cell of another flavour whose layout matches, or
# an empty string
proc twin_of {inst} {
  global db twin_vt
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} { return "" }
  if {$vt eq $twin_vt} { return "" }
  set twin [$db findMaster ${base}_ASAP7_75t_$twin_vt]
  if {$twin eq "NULL"} { return "" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
  if {[pin_shapes $twin] ne [pin_shapes $master]} { return "" }
  return [$twin getName]
}

# A cell that drives a clock net belongs to the tree, which B0 keeps as
# A0 built it, flavours included.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set swaps 0
set swapped_from [dict create]
set kept {}
proc swap {inst} {
  global swaps swapped_from kept
  if {[clock_cell $inst] || [$inst getName] in $kept} { return 0 }
  set twin [twin_of $inst]
  if {$twin eq ""} { return 0 }
  if {![dict exists $swapped_from [$inst getName]]} {
    dict set swapped_from [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell [$inst getName] $twin
  incr swaps
  return 1
}

# ---------------------------------------------------------------------------
# Transitions
# ---------------------------------------------------------------------------
# The nets with a pin whose transition exceeds ECO_SLEW_LIMIT less
# ECO_SLEW_MARGIN, with the test mode free so that its nets are judged
# too. Clock pins under their own, lower limit are the tree's and are
# left out unless they exceed the data limit as well.
proc slew_violating_nets {limit margin report} {
  set bound [expr {$limit - $margin}]
  unset_case_analysis [get_ports test_mode]
  set_max_transition $bound [current_design]
  report_check_types -max_slew -violators > $report
  set source [open $report]
  set text [read $source]
  close $source
  set nets {}
  foreach {match pin_name slew} [regexp -all -inline -line \
      {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
    if {$slew <= $bound} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
      continue
    }
    # An output port is reported by its own name, so its net is taken
    # from the database.
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "slew report line names no net: $match" }
    lappend nets [[$bterm getNet] getName]
  }
  set_case_analysis 0 [get_ports test_mode]
  set_max_transition $limit [current_design]
  return [lsort -unique $nets]
}

# Each round swaps the drivers of the nets that still exceed the bound.
# A twin's input pins load their nets as before, so the first round does
# all that swaps can; the second shows what is left.
for {set round 1} {$round <= 2} {incr round} {
  set nets [slew_violating_nets $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN) \
    $reports/${name}_slew_$round.txt]
  set swapped 0
  set left {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name in the database" }
    set driven 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {[swap [$iterm getInst]]} { set driven 1 }
    }
    if {$driven} { incr swapped } else { lappend left $net_name }
  }
  puts "Transition round $round: [llength $nets] nets over the bound, $swapped drivers swapped"
  if {[llength $left] > 0} { puts "Transition round $round: no twin for the drivers of $left" }
  if {$swapped == 0} break
}

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
# The logic cells of each path under the margin take their twins, for up
# to five rounds. Registers, clock gates and clock buffers, the cells
# with a pin on a clock net, keep their flavour, as do the blocks. Setup
# is timed with the scan enable held low, as in repair.
proc logic_cell {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc setup_rounds {margin} {
  global block
  set_case_analysis 0 [get_ports scan_en]
  for {set round 1} {$round <= 5} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set swapped 0
    foreach cell_name [lsort -unique $cells] {
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || ![logic_cell $inst]} continue
      incr swapped [swap $inst]
    }
    puts [format "Setup round %d: %d paths under %.1f ps, %d cells swapped, worst %.2f ps" \
      $round [llength $paths] $margin $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$swapped == 0} break
  }
  unset_case_analysis [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# A faster twin on a path that is also short for hold, such as a hold
# buffer ahead of a register that a long path reaches as well, can break
# hold. Swaps on the paths under the hold margin are taken back, those
# cells keep their flavour, and the setup rounds run again.
proc hold_rounds {margin} {
  global swapped_from kept
  set total 0
  for {set round 1} {$round <= 5} {incr round} {
    set reverted 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $swapped_from $cell_name]} continue
        replace_cell $cell_name [dict get $swapped_from $cell_name]
        dict unset swapped_from $cell_name
        lappend kept $cell_name
        incr reverted
      }
    }
    puts [format "Hold round %d: %d swaps taken back, worst hold %.2f ps" \
      $round $reverted [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    incr total $reverted
    if {$reverted == 0} break
  }
  return $total
}

for {set pass 1} {$pass <= 3} {incr pass} {
  setup_rounds $::env(ECO_SETUP_MARGIN)
  if {[hold_rounds $::env(ECO_HOLD_MARGIN)] == 0} break
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
remove_fillers
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Changes against the start
# ---------------------------------------------------------------------------
set resized 0
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} continue
  incr instances
  if {![dict exists $start [$inst getName]]} { error "the swaps added [$inst getName]" }
  if {[dict get $start [$inst getName]] ne $master} { incr resized }
}
if {$instances != [dict size $start]} { error "the swaps changed the count of cells" }
foreach net $routed {
  if {[$net getWire] eq "NULL"} { error "the swaps took the wires of [$net getName]" }
}
set report [open $reports/${name}_changes.txt w]
puts $report "start instances $::env(ECO_START): [dict size $start]"
puts $report "swapped to $twin_vt $resized"
puts $report [format "changed %d of %d start instances, %.2f%%" $resized [dict size $start] \
  [expr {100.0 * $resized / [dict size $start]}]]
close $report
puts "Threshold swaps: $resized cells to $twin_vt of [dict size $start]"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db  $results/${name}.odb
write_def $results/${name}.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/${name}.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_design_area
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
report_cell_usage > $reports/${name}_cells.txt

# Setup with the scan enable held low, as in repair
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
}
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
