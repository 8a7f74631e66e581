# ===========================================================================
# clock_tree.tcl  Clock tree, timing repair and legal placement
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The scan enable stays free in the flow, as in placement.
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]

# Tree wires are estimated as M5, whose 19 ohm/um is well below the 51
# that the platform takes for clock wires.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# Built as sinks of the register tree, the six SRAM clock pins (25 fF
# each) arrive 41 to 65 ps early and 25 ps apart, and the tree's own skew
# over its sinks reaches 76 ps. The SRAM clock pins come off the clock net
# here and get a balanced branch of their own once the register tree
# stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(SRAM_MASTERS)} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# The tree runs through the pass and build clock gates, with buffers of
# the registers' threshold flavour, the largest at the root.
set clock_buffers $::env(CTS_BUF_LIST)

# At the top a level set a given distance apart can still be joined by a
# net that runs the length of an arm. One ran 143 um from the crossing
# down the vertical arm, and sign-off's extraction read 86.6 ps at its far
# pin (spares-signoff-2). Where the level gives a distance, the tree
# builder buffers its wires at that spacing.
set tree_options {}
if {$::env(CTS_BUF_DISTANCE) ne ""} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis \
  -root_buf [lindex $clock_buffers end] \
  -buf_list $clock_buffers \
  {*}$tree_options

# ---------------------------------------------------------------------------
# SRAM branch
# ---------------------------------------------------------------------------
# The SRAM clock pins hang on a branch of their own. It leaves the root
# buffer's net through one buffer beside the first branching point, so
# that it shares only the root with the registers, and the tree builder
# then buffers it down to the SRAM pins, balanced among themselves.
set port_net    [[$block findBTerm clk] getNet]
set root        [[lindex [$port_net getITerms] 0] getInst]
set root_net    [[$root findITerm Y] getNet]
set first       [lindex [lmap iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm getInst
}] 0]
lassign [$first getLocation] first_x first_y

set branch [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers end]] sram_clock_branch]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
[$branch findITerm A] connect $root_net
[$branch findITerm Y] connect $sram_clock
$branch setLocation $first_x $first_y
$branch setPlacementStatus PLACED

foreach sram $srams {
  [$sram findITerm clk] connect $sram_clock
}

# The branch's nets are kept short: with the tree builder's own spacing
# its first net ran 221 um to two leaves, and sign-off's extraction read
# 87.7 ps at the far pin, over the 80 ps clock limit, where the flow's
# read 71.1 ps (make-signoff-2).
clock_tree_synthesis \
  -clk_nets sram_clock \
  -buf_list $clock_buffers \
  -distance_between_buffers 60 \
  -max_slew 50

# Legal places for the tree's cells
detailed_placement

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean register arrival once the tree stands,
# so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_max_delay 7000 -from [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Clock delay padding
# ---------------------------------------------------------------------------
# The register tree of clk is as late as the hardened blocks' own trees
# below their clock pins, while the SRAM branch and the tree of a second
# clock port end far earlier. Their sinks would launch and capture against
# the registers with the difference as skew, so each SRAM clock pin and
# the root of every other clock get a chain of buffers until their mean
# arrival meets the mean register arrival of clk.
set pad_buffer [$db findMaster [lindex $clock_buffers 0]]

proc is_register_pin {pin} {
  set cell [$pin instance]
  expr {![get_property $cell is_memory] && [get_property $cell is_sequential]
        && ![[[$::block findInst [get_full_name $cell]] getMaster] isBlock]}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc register_pins {clock} {
  lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_register_pin $pin]} continue
    set pin
  }
}

# One buffer between a net's driver and all its loads, at the driver
# or at the place given
set pad_count 0
proc pad_net {net {place {}}} {
  global block pad_buffer pad_count
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$place ne ""} {
    lassign $place x y
  } elseif {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set buffer [odb::dbInst_create $block $pad_buffer clock_pad_$pad_count]
  set output [odb::dbNet_create $block clock_padded_$pad_count]
  incr pad_count
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Pads the net until the mean arrival at the pins reaches the target
proc pad_to {net pins target {place {}}} {
  set step 0.0
  while {1} {
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    if {$target - $mean <= $step / 2} break
    set before $mean
    set net [pad_net $net $place]
    estimate_parasitics -placement
    set step [expr {[mean_arrival $pins] - $before}]
    if {$step <= 0} { error "clock padding adds no delay on [$net getName]" }
  }
  return [format "%.1f ps (target %.1f ps)" [mean_arrival $pins] $target]
}

set registers [register_pins clk]
set target    [mean_arrival $registers]
puts [format "Mean register arrival of clk: %.1f ps over %d registers" $target [llength $registers]]

# An SRAM's chain stands 10 um outside the macro, level with its clock
# pin, so that the branch's own buffers drive the long wire and the
# chain's last buffer only the pin. Stacked at the branch, the last
# buffer drove the whole wire and the pin at 92.8 ps, over the 80 ps
# clock limit. Right at the macro's edge, a slice's chain stood in the
# pocket under the overhang of the SRAM above, where the rails are fed
# from far, and its drop was 1.28% against 1% (slice-signoff-7).
proc beside_pin {inst iterm} {
  set pin  [$iterm getBBox]
  set cell [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set away  [expr {10 * [$::block getDbUnitsPerMicron]}]
  set width [$::pad_buffer getWidth]
  set sides [list \
    [list [expr {$x - [$cell xMin]}] [expr {[$cell xMin] - $away - $width}] $y] \
    [list [expr {[$cell xMax] - $x}] [expr {[$cell xMax] + $away}] $y] \
    [list [expr {$y - [$cell yMin]}] $x [expr {[$cell yMin] - $away - [$::pad_buffer getHeight]}]] \
    [list [expr {[$cell yMax] - $y}] $x [expr {[$cell yMax] + $away}]]]
  lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2
}

foreach sram $srams {
  set pin   [get_pins [$sram getName]/clk]
  set iterm [$sram findITerm clk]
  set net   [$iterm getNet]
  puts "Padded [$sram getName]: [pad_to $net [list $pin] $target [beside_pin $sram $iterm]]"
}

foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} continue
  set pins [register_pins $clock]
  set port [lindex [get_property $clock sources] 0]
  set net  [[$block findBTerm [get_full_name $port]] getNet]
  puts "Padded [get_name $clock]: [pad_to $net $pins $target]"
}
puts "Clock padding: $pad_count buffers"

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pin drivers
# ---------------------------------------------------------------------------
# The buffer at each SRAM clock pin takes the smallest size that keeps the
# pin and the buffer's own input within the pin transition bound, which
# leaves room under the clock limit for the difference between this
# estimate and the routed extraction.
set pin_slew_bound 55.0

proc sram_clock_slew {sram} {
  set driver [sram_clock_driver $sram]
  set worst [get_property [get_pins [$sram getName]/clk] slew_max]
  if {$driver ne ""} {
    set input [get_property [get_pins [$driver getName]/A] slew_max]
    if {$input > $worst} { set worst $input }
  }
  return $worst
}

proc sram_clock_driver {sram} {
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

foreach sram $srams {
  set driver [sram_clock_driver $sram]
  if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} continue
  foreach size $clock_buffers {
    replace_cell [$driver getName] $size
    estimate_parasitics -placement
    if {[sram_clock_slew $sram] <= $pin_slew_bound} break
  }
  puts [format "SRAM clock pin %s: %s, %.1f ps" [$sram getName] \
    [[$driver getMaster] getName] [sram_clock_slew $sram]]
}

detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The tree builder sizes the clock gates up, which loads their enables
# beyond the slew limit, so the design rules are repaired first.
repair_design

# Setup with the scan enable held low, as in placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# New cells join the supply nets by the grid's connection rules.
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/8_clock_tree.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set reports $::env(REPORTS_DIR)
file mkdir $reports

estimate_parasitics -placement
report_design_area
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/8_clock_tree_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/8_clock_tree_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/8_clock_tree_electrical.txt
report_cell_usage > $reports/8_clock_tree_cells.txt
