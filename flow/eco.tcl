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
# ECO_MODE         repair: transitions, setup and hold by the resizer;
#                  slew: the routed round for transitions below, then hold;
#                  clock: the clock gate round below, without hold repair
# ECO_SLEW_LIMIT   the constraints' data transition limit, ps (slew mode)
# ECO_CLOCK_SLEW_LIMIT  the clock transition limit, ps (clock mode)
# ECO_SLEW_MARGIN  margin under either limit that the round repairs to, ps

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] { read_liberty -corner fast $lib }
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
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_start_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
unset_case_analysis [get_ports scan_en]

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
# The nets whose transition misses ECO_SLEW_LIMIT less ECO_SLEW_MARGIN
# (ps) as routed, with the test mode and the scan enable free so that
# their nets are judged too. The margin allows for the difference between
# this extraction and sign-off's.
proc slew_violating_nets {limit margin} {
  unset_case_analysis [get_ports test_mode]
  set_max_transition [expr {$limit - $margin}] [current_design]
  set report [file join $::env(REPORTS_DIR) $::env(ECO_NAME)_slew_start.txt]
  report_check_types -max_slew -violators > $report
  set source [open $report]
  set text [read $source]
  close $source
  set nets {}
  foreach {match pin_name} [regexp -all -inline -line \
      {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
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
  # The constraints of the SDC come back.
  set_case_analysis 0 [get_ports test_mode]
  set_max_transition $limit [current_design]
  return [lsort -unique $nets]
}

# A routed round for transitions: each data net that misses the limit
# as routed gets a stronger buffer (BUFx6f, or BUFx12f for one that is
# already BUFx6f or BUFx8), and loses its
# wires where the router took it well around its pins' box. Clock nets
# are the tree's and stay.
# A net whose driver is already the largest buffer gets a second one of
# the same kind halfway to its loads, which take the new net. Both nets
# are routed again. On the B0 top such a net ran 97 um up the vertical
# arm, and sign-off read 90.5 ps at its far pin (cts-fix-1).
proc split_net {block net driver vt} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  set name   slew_repeater_[$net getId]
  set loads  {}
  set load_x 0
  set load_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr load_x $x
    incr load_y $y
    lappend loads $iterm
  }
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {($driver_x + $load_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $load_y / [llength $loads]) / 2}]

  set repeater [odb::dbInst_create $block $master $name]
  set new_net  [odb::dbNet_create $block ${name}_net]
  $new_net setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $new_net
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "Slew round: [$net getName] split by $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc repair_routed_slew {block limit margin} {
  set upsized 0
  set repeated 0
  set unrouted 0
  foreach net_name [slew_violating_nets $limit $margin] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        replace_cell [$inst getName] BUFx6f_ASAP7_75t_$vt
        incr upsized
      } elseif {[regexp {^BUFx(6f|8)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        replace_cell [$inst getName] BUFx12f_ASAP7_75t_$vt
        incr upsized
      } elseif {[regexp {^BUFx12f_ASAP7_75t_(\w+)$} $master -> vt]} {
        split_net $block $net $inst $vt
        incr repeated
      } else {
        puts "Slew round: $net_name is driven by $master, left as it is"
      }
    }
    set wire [$net getWire]
    set box [$net getTermBBox]
    if {$wire ne "NULL" && [$wire getLength] > 1.5 * ([$box getDX] + [$box getDY]) + 10000} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "Slew round: $upsized drivers upsized, $repeated nets split, $unrouted detoured nets unrouted"
}

# The clock gate round. The tree builder can hang all the leaf buffers of
# a clock gate on the gate itself. Where these spread far along an arm,
# the gate's output net is long, and its far loads see a slow transition
# (design review, K23). Each gate whose worst load misses the clock limit
# less the margin, as routed, has its loads split in two halves along
# their longer span, each half behind a new clock buffer (the largest of
# the tree's list, of the flops' threshold) at its loads' centroid, which
# the gate drives. The gate stays one cell, so the netlist keeps its clock
# gates one to one with the RTL's enables; the buffers only add delay on
# the gated branch, which the slack after the round accounts for.
proc split_gate {block gate} {
  set net   [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} { return 0 }
  set xs     [lmap load $loads { lindex $load 1 }]
  set ys     [lmap load $loads { lindex $load 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$span_x >= $span_y ? 1 : 2}]
  set loads  [lsort -integer -index $axis $loads]
  set half   [expr {[llength $loads] / 2}]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set count 0
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set name [$gate getName]_split_$count
    set buffer [odb::dbInst_create $block $master [string map {. _ [ _ ] _} $name]]
    set output [odb::dbNet_create $block [$net getName]_split_$count]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  return 1
}

# Every instance with a gated clock output is judged, not only the one
# that was seen to miss.
proc repair_gate_slew {block limit margin} {
  set bound [expr {$limit - $margin}]
  set split 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin   [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $bound} continue
    puts [format "Clock gates: %s reads %.1f ps at its far load" [$inst getName] $worst]
    incr split [split_gate $block $inst]
  }
  puts "Clock gates: $split split"
}

# Sign-off wants a buffer or pad at each port that switches. Placement
# buffers the inputs. An output that logic drives, such as a handshake
# output gated by the reset, gets its buffer here, at the port. A flop, a
# buffer or an inverter drives the others already.
proc buffer_logic_outputs {block} {
  set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set cell [get_lib_cells -of_objects [get_cells [$driver getName]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [get_property $cell is_sequential]} continue

    # The port keeps its net, whose name the netlist gives the port, and
    # the logic moves to a new one: with the port on a new net, the old
    # net kept the port's name and the netlist had two drivers on it.
    set name [string map {[ _ ] {}} [$bterm getName]]
    set logic_net [odb::dbNet_create $block ${name}_logic]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "Output port buffers: $buffered"
}

remove_fillers

global_route -start_incremental
if {$::env(ECO_MODE) eq "slew"} {
  repair_routed_slew $block $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN)
} elseif {$::env(ECO_MODE) eq "clock"} {
  repair_gate_slew $block $::env(ECO_CLOCK_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN)
} else {
  buffer_logic_outputs $block
  repair_design

  # Setup with the scan enable held low, as in placement
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
}
if {$::env(ECO_MODE) ne "clock"} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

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

# The signal nets of the cells within RIP_WINDOW um of a violation that
# the router's report gives
proc nets_near_violations {block report window} {
  set source [open $report]
  set text [read $source]
  close $source
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach {match x0 y0 x1 y1} $boxes {
      if {$x > $x0 - $window && $x < $x1 + $window && $y > $y0 - $window && $y < $y1 + $window} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}

# At the top's crossing the route of an ECO can end with a few shorts
# that further passes move about without removing. The nets that they
# name lose their wires and are routed again, up to three times; from the
# second round on, the signal nets of the cells within 1 and then 3 um of
# each violation go with them. With the named nets alone, three rounds
# after the top's first routed slew round (run slew-eco-1) left 21
# violations; with the cells within 3 um the next route ended clean, but
# 3,846 nets routed again in one round (run top-route-10) took new detours
# that broke the transition limit elsewhere.
set rip_windows {0 1.0 3.0}
for {set round 1} {$round <= 3} {incr round} {
  set report $reports/${name}_drc.rpt
  if {[violation_count $report] == 0} break
  set window [lindex $rip_windows [expr {$round - 1}]]
  set left [violating_nets $report]
  if {$window > 0} {
    set left [lsort -unique [concat $left [nets_near_violations $block $report $window]]]
  }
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
write_def $results/${name}.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $results/${name}.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/${name}.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_spef -corner slow $results/${name}.spef
read_spef -corner fast $results/${name}.spef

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
