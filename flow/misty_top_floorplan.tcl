# ===========================================================================
# misty_top_floorplan.tcl  Top outline, slices, SRAMs, regions and pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $lib }
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The one macro whose name matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The four slices meet at a cross of top logic. The arms are whole sites
# and rows wide, so the slices, the rows and the die edge share one grid,
# and the core is the die, so no narrow rows are left along the outer
# edges of the slices.
set slice_orientations {
  u_slice_nw R0
  u_slice_ne MY
  u_slice_sw MX
  u_slice_se R180
}
set slice_master [[find_macro u_slice_nw] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set vertical_arm   [expr {round(40.0 / $site_width) * $site_width}]
set horizontal_arm [expr {round(30.0 / $row_height) * $row_height}]

set die_width  [expr {2 * $slice_width + $vertical_arm}]
set die_height [expr {2 * $slice_height + $horizontal_arm}]
set outline    [list 0 0 $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $outline -core_area $outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set arm_west  $slice_width
set arm_east  [expr {$slice_width + $vertical_arm}]
set arm_south $slice_height
set arm_north [expr {$slice_height + $horizontal_arm}]
set center_x  [expr {($arm_west + $arm_east) / 2}]
set center_y  [expr {($arm_south + $arm_north) / 2}]

puts [format "Outline: die %.3f x %.3f um, vertical arm %.3f um, horizontal arm %.3f um" \
  $die_width $die_height $vertical_arm $horizontal_arm]

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Mirrored copies put group A of every slice on the vertical arm, group B
# on the horizontal arm and the control corner at the crossing.
set slice_origins [dict create \
  u_slice_nw [list 0         $arm_north] \
  u_slice_ne [list $arm_east $arm_north] \
  u_slice_sw [list 0         0] \
  u_slice_se [list $arm_east 0]]

dict for {name orientation} $slice_orientations {
  place_macro -macro_name $name -location [dict get $slice_origins $name] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Every SRAM stands against the east side of the vertical arm, with its
# pins (west side in R0) facing the logic in the rest of the arm. The delay
# table hangs just south of the crossing. The two log banks hang from the
# north end below a strip of rows that keeps the north pins off them.
set halo        2.0
set north_strip 5.4

set delay_table [find_macro u_delay_table.*]
set master      [$delay_table getMaster]
set x [expr {$arm_east - $halo - [microns [$master getWidth]]}]
set y [expr {$arm_south - $halo - [microns [$master getHeight]]}]
place_macro -macro_name [$delay_table getName] -location [list $x $y] -orientation R0 -exact
$delay_table setPlacementStatus FIRM

set y [expr {$die_height - $north_strip}]
foreach pattern {u_shot_log.u_bank_high.* u_shot_log.u_bank_low.*} {
  set bank   [find_macro $pattern]
  set master [$bank getMaster]
  set x [expr {$arm_east - $halo - [microns [$master getWidth]]}]
  set y [expr {$y - [microns [$master getHeight]]}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  set y [expr {$y - $halo}]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Row pieces under 5 um, such as beside the delay table's pins, are left
# out: they hold no useful logic, and the channel serves for routing.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 5

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Registers are kept where their data meets. Each pair adder stands in the
# half arm between the two pin groups it adds, and the decision, grid and
# shot control and the center sums within 80 um of the crossing. Cells
# that are not named here are placed freely.
proc add_region {name boxes patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "Region $name: $count instances"
}

add_region pair_a_north [list [list $arm_west $center_y $arm_east $die_height]] \
  {u_reduce.pair_a_north_* u_reduce.u_gate_pair_a_north.*}
add_region pair_a_south [list [list $arm_west 0 $arm_east $center_y]] \
  {u_reduce.pair_a_south_* u_reduce.u_gate_pair_a_south.*}
add_region pair_b_west [list [list 0 $arm_south $center_x $arm_north]] \
  {u_reduce.pair_b_west_* u_reduce.u_gate_pair_b_west.*}
add_region pair_b_east [list [list $center_x $arm_south $die_width $arm_north]] \
  {u_reduce.pair_b_east_* u_reduce.u_gate_pair_b_east.*}

set reach 80.0
add_region center [list \
  [list $arm_west [expr {$arm_south - $reach}] $arm_east [expr {$arm_north + $reach}]] \
  [list [expr {$arm_west - $reach}] $arm_south $arm_west $arm_north] \
  [list $arm_east $arm_south [expr {$arm_east + $reach}] $arm_north]] \
  {u_decide.* u_grid_ctrl.* u_shot_ctrl.* u_reduce.total_* u_reduce.m?_total* u_reduce.u_gate_total_*}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pins are spread evenly between two points of an edge, with the given
# layers taken in turn.
proc place_pin_row {names layers edge start end} {
  set step     [expr {double($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    if {$edge eq "west"} {
      set location [list 0 $position]
    } else {
      set location [list $position $::die_height]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
}

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# West edge: the shot interface, across the horizontal arm
set west_pins [port_names {shot_* cmd_*}]
place_pin_row $west_pins {M4 M6} west [expr {$arm_south + 1.0}] [expr {$arm_north - 1.0}]

# North edge: AXI4-Lite in the west part of the vertical arm, clocks,
# resets and test in the middle, and the log stream over its SRAMs.
set north_pins [concat \
  [port_names {s_axi_*}] \
  [port_names {clk ctrl_clk rst_n ctrl_rst_n test_mode scan_en scan_in* scan_out*}] \
  [port_names {m_axis_log_*}]]
place_pin_row $north_pins {M5 M3} north [expr {$arm_west + 1.0}] [expr {$arm_east - 1.0}]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box      [$row getBBox]
  set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "Arms: cells %.0f um2 at scan size in %.0f um2 of rows, %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
