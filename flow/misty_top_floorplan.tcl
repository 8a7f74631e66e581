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
# The four slices meet at a cross of top logic.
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

# Track grids of the slice's pin layers, read from a first outline. The
# grids start at the die origin, so they hold for the final outline too.
set outline [list 0 0 [expr {2 * $slice_width + 50}] [expr {2 * $slice_height + 50}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $outline -core_area $outline
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set tech [$db getTech]
set track_grids [dict create]
foreach layer_name {M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  dict set track_grids $layer_name [list [$layer getDirection] $origin $step]
}

# Whether every signal pin of a slice placed at x0, y0 (in dbu) with the
# given orientation lies on a track of its layer
proc pins_on_tracks {x0 y0 orientation} {
  global slice_master track_grids
  set width  [$slice_master getWidth]
  set height [$slice_master getHeight]
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer_name [[$box getTechLayer] getName]
        if {![dict exists $track_grids $layer_name]} continue
        lassign [dict get $track_grids $layer_name] direction origin step
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orientation in {MY R180}} { set x [expr {$width - $x}] }
        if {$orientation in {MX R180}} { set y [expr {$height - $y}] }
        set position [expr {$direction eq "VERTICAL" ? $x0 + $x : $y0 + $y}]
        if {($position - $origin) % $step != 0} { return 0 }
      }
    }
  }
  return 1
}

# The arm nearest to its planned width, in whole steps, that puts the pins
# of the slices beyond it on tracks
proc arm_on_tracks {planned step test} {
  set first [expr {round($planned / $step)}]
  for {set offset 0} {$offset < 64} {incr offset} {
    foreach count [list [expr {$first + $offset}] [expr {$first - $offset}]] {
      set arm [expr {$count * $step}]
      if {[{*}$test $arm]} { return $arm }
    }
  }
  error "no arm near $planned um puts the slice pins on tracks"
}

set width_dbu  [$slice_master getWidth]
set height_dbu [$slice_master getHeight]

if {![pins_on_tracks 0 0 R0] || ![pins_on_tracks 0 0 MX]} {
  error "the slice pins leave the tracks at the die origin"
}

# The arms are whole sites and rows wide, so that the slices, the rows and
# the die edge share one grid, and are chosen near 59 and 37.5 um so that
# the pins of the mirrored copies stay on tracks. The core is the die, so
# no narrow rows are left along the outer edges of the slices.
#
# The vertical arm carries about 2,500 vertical wires past each point (the
# pair sums, the table rows and the decision unit's buses). At 42 um they
# took 95% of its M3, M5 and M7 tracks, and detailed routing left 53,919
# violations. The horizontal arm carries the pair sums of both its halves
# into the crossing on horizontal tracks alone. At 30 um its tracks at the
# crossing fell about 15% short, and global routing detoured over the
# slices. At 55.8 and 35.6 um the detailed router left 45 violations where
# the two arms meet between the western slices' inner corners (run
# top-route-5), and 3 um more in each arm leave room there.
proc vertical_fits {arm} {
  global width_dbu dbu
  set x0 [expr {$width_dbu + round($arm * $dbu)}]
  expr {[pins_on_tracks $x0 0 R180] && [pins_on_tracks $x0 0 MY]}
}
proc horizontal_fits {arm} {
  global height_dbu dbu
  set y0 [expr {$height_dbu + round($arm * $dbu)}]
  pins_on_tracks 0 $y0 R0
}
set vertical_arm   [arm_on_tracks 59.0 $site_width vertical_fits]
set horizontal_arm [arm_on_tracks 37.5 $row_height horizontal_fits]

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
  place_macro -macro_name $name -location [dict get $slice_origins $name] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Every SRAM stands against the east side of the vertical arm, with its
# pins (west side in R0) facing the logic in the rest of the arm. The two
# log banks hang from the north end below a strip of rows that keeps the
# north pins off them.
#
# The delay table stands at the south end of the arm rather than beside
# the crossing. There its pin channel met the southern slices' control
# corners and first result pins, and the global route overflowed more than
# tenfold. At the south end it faces the last candidate's pins, whose pair
# adders then move towards the center.
set halo        2.0
set north_strip 5.4

set delay_table [find_macro u_delay_table.*]
set master      [$delay_table getMaster]
set x [expr {$arm_east - $halo - [microns [$master getWidth]]}]
set y 0.0
place_macro -macro_name [$delay_table getName] -location [list $x $y] -orientation R0
$delay_table setPlacementStatus FIRM

set y [expr {$die_height - $north_strip}]
foreach pattern {u_shot_log.u_bank_high.* u_shot_log.u_bank_low.*} {
  set bank   [find_macro $pattern]
  set master [$bank getMaster]
  set x [expr {$arm_east - $halo - [microns [$master getWidth]]}]
  set y [expr {$y - [microns [$master getHeight]]}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  $bank setPlacementStatus FIRM
  set y [expr {$y - $halo}]
}

# ---------------------------------------------------------------------------
# Edge rows
# ---------------------------------------------------------------------------
# The rails on the die's north and south edges would get no via stack to
# the M7 straps, whose pads would cross the edge, so the outermost row at
# each edge is removed.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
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
# Each pair adder takes a strip down the middle of the half arm between
# the two pin groups that it adds. The center sums and the shot controller
# fill the crossing, the decision and grid units the inner vertical arm,
# and the port and table logic stand beside their pins and SRAMs. The
# placer closes a region to all cells outside it, so a group holds its
# registers, found by name, together with the logic that feeds them and
# nothing else. The regions guide global placement only, and the scan
# stage removes them.
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers that match, and the logic back to the next registers or ports
# from them and from the named output ports, that no earlier group has taken
set claimed [dict create]
proc group_members {patterns {ports {}}} {
  global block claimed
  set members {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $claimed [$inst getId]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        dict set claimed [$inst getId] 1
        lappend pending {*}[input_nets $inst]
        break
      }
    }
  }
  foreach port $ports {
    lappend pending [[$block findBTerm [get_full_name $port]] getNet]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[is_boundary $driver] || [dict exists $claimed [$driver getId]]} continue
      lappend members $driver
      dict set claimed [$driver getId] 1
      lappend pending {*}[input_nets $driver]
    }
  }
  return $members
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Area of the rows inside a box
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
    set dy [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

proc add_region {name boxes members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  set rows 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lassign [lmap value $box {expr {round($value * $::dbu)}}] bx0 by0 bx1 by1
    odb::dbBox_create $region $bx0 $by0 $bx1 $by1
    set rows [expr {$rows + [row_area $x0 $y0 $x1 $y1]}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [cell_area $members]
  puts [format "Region %-12s %5d cells, %6.0f um2 in %6.0f um2 of rows, %.0f%%" \
    $name [llength $members] $area $rows [expr {100.0 * $area / $rows}]]
}

# Pair adders first, since their logic is their own
set pairs [dict create]
foreach pair {pair_a_north pair_a_south pair_b_west pair_b_east} {
  dict set pairs $pair [group_members [list u_reduce.${pair}_* u_reduce.u_gate_${pair}.*]]
}

# The crossing and the first 26 um of the vertical arm on both sides face
# the slices' control corners and hold no result pins. They take the center
# sums, whose adders then stand together beside their registers while only
# the pair sums run along the arms, and the shot controller, which drives
# the slices' control pins. The decision unit's candidate select stands
# there as well, so that two candidates' totals (152 bits) leave the
# crossing instead of all sixteen (1,216 bits). The core reset synchronizer
# stands there too, so that its reset reaches every unit within about
# 200 um.
#
# The center takes none of the horizontal arm. When it reached 14 um into
# both arms, the wires across the horizontal arm rose from 1,365 to 2,210
# within those 14 um, against about 1,900 horizontal tracks, and global
# routing overflowed there.
set crossing [group_members {u_reduce.total_* u_reduce.m?_total* u_reduce.u_gate_total_*
  u_decide.probability_selected* u_decide.entropy_selected* u_decide.selected_pair*
  u_shot_ctrl.* u_clk_rst.slice_reset_n* u_clk_rst.u_core_sync.*}]
set crossing_reach 26.0
set crossing_north [expr {$arm_north + $crossing_reach}]
set crossing_south [expr {$arm_south - $crossing_reach}]
set crossing_west  $arm_west
set crossing_east  $arm_east

# Each pair strip runs from there to the end of its half arm, and is widened
# until its rows hold its pair at half their area, which leaves room for
# the buffers that placement adds. The two strips of an arm are equally wide.
set pair_fill 0.5
proc strip_width {arm} {
  global pairs pair_fill center_x center_y die_width die_height
  global crossing_north crossing_south crossing_west crossing_east
  set width 2.0
  while {1} {
    set half [expr {$width / 2}]
    if {$arm eq "vertical"} {
      set boxes [list \
        [list pair_a_north [expr {$center_x - $half}] $crossing_north \
          [expr {$center_x + $half}] $die_height] \
        [list pair_a_south [expr {$center_x - $half}] 0 [expr {$center_x + $half}] $crossing_south]]
    } else {
      set boxes [list \
        [list pair_b_west 0 [expr {$center_y - $half}] $crossing_west [expr {$center_y + $half}]] \
        [list pair_b_east $crossing_east [expr {$center_y - $half}] $die_width [expr {$center_y + $half}]]]
    }
    set enough 1
    foreach box $boxes {
      set need [expr {[cell_area [dict get $pairs [lindex $box 0]]] / $pair_fill}]
      if {[row_area {*}[lrange $box 1 end]] < $need} { set enough 0 }
    }
    if {$enough} { return $width }
    set width [expr {$width + 0.5}]
  }
}

set strip_a [strip_width vertical]
set strip_b [strip_width horizontal]
puts [format "Strips: %.1f um in the vertical arm, %.1f um in the horizontal arm" $strip_a $strip_b]
set strip_west  [expr {$center_x - $strip_a / 2}]
set strip_east  [expr {$center_x + $strip_a / 2}]
set strip_south [expr {$center_y - $strip_b / 2}]
set strip_north [expr {$center_y + $strip_b / 2}]

add_region pair_a_north [list [list $strip_west    $crossing_north $strip_east $die_height]] \
  [dict get $pairs pair_a_north]
add_region pair_a_south [list [list $strip_west    0 $strip_east $crossing_south]] \
  [dict get $pairs pair_a_south]
add_region pair_b_west  [list [list 0              $strip_south $crossing_west $strip_north]] \
  [dict get $pairs pair_b_west]
add_region pair_b_east  [list [list $crossing_east $strip_south $die_width $strip_north]] \
  [dict get $pairs pair_b_east]

add_region crossing [list [list $arm_west $crossing_south $arm_east $crossing_north]] $crossing

# The rest of the center reaches 110 um along the vertical arm beyond the
# crossing, and leaves the horizontal arm to the group B pair adders. The
# horizontal arm has no signal layer across it above M6, since M7 runs
# along the vertical arm and M8 carries power, and its pair sums alone fill
# most of its tracks.
set reach 110.0
set inner_north [expr {$arm_north + $reach}]
set inner_south [expr {$arm_south - $reach}]

# West port: the shot interface, its reset gate and output gates stand at
# the west end on both sides of the strip, since the port paths have only
# about 240 ps inside the block.
set port_reach 6.0
add_region west_port [list \
  [list 0 $arm_south   $port_reach $strip_south] \
  [list 0 $strip_north $port_reach $arm_north]] \
  [group_members {u_shot_if.* u_clk_rst.u_core_gate.*} \
    [get_ports -filter "direction == output" {shot_* cmd_*}]]

# The host's word select of the staged and read-back rows, with its
# registers, stands with the table. In the north port it drew both rows,
# 512 wires, the whole length of the vertical arm, and their repeaters
# spilled the arm's tracks into the slices.
set table_select [group_members {u_axi_regs.stage_word* u_axi_regs.readback_word* u_axi_regs.row_word*}]

# North port: the AXI registers, the shot log and the control reset
# synchronizer stand beyond the center on both sides of the strip, beside
# their SRAMs and the north pins.
add_region north_port [list \
  [list $arm_west   $inner_north $strip_west $die_height] \
  [list $strip_east $inner_north $arm_east   $die_height]] \
  [group_members {u_axi_regs.* u_shot_log.* u_clk_rst.u_ctrl_gate.* u_clk_rst.u_ctrl_sync.*} \
    [get_ports -filter "direction == output" {s_axi_* m_axis_log_*}]]

# Decision and grid control, with the captured delay row that the command
# is taken from: the inner vertical arm on both sides of its strip
add_region center [list \
  [list $arm_west       $crossing_north $strip_west     $inner_north] \
  [list $strip_east     $crossing_north $arm_east       $inner_north] \
  [list $arm_west       $inner_south    $strip_west     $crossing_south] \
  [list $strip_east     $inner_south    $arm_east       $crossing_south]] \
  [group_members {u_decide.* u_grid_ctrl.* u_delay_table.delay_row* u_delay_table.u_gate_row.*}]

# Delay table: the row staging and readback stand beside the table at the
# south end, on both sides of the strip.
add_region table [list \
  [list $arm_west   0 $strip_west $inner_south] \
  [list $strip_east 0 $arm_east   $inner_south]] \
  [concat $table_select [group_members {u_delay_table.*}]]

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
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
    set master [$db findMaster $twin]
  }
  set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set arm_rows [row_area 0 0 $die_width $die_height]
puts [format "Arms: cells %.0f um2 at scan size in %.0f um2 of rows, %.1f%%" \
  $scan_area $arm_rows [expr {100.0 * $scan_area / $arm_rows}]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
