# ===========================================================================
# misty_slice_floorplan.tcl  Slice outline, SRAM columns, rows and pins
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

# ---------------------------------------------------------------------------
# SRAM columns
# ---------------------------------------------------------------------------
# The SRAMs stand in two columns along the outer west edge, each a table
# over one posterior bank, listed from the north end.
set column_patterns {
  {u_likelihood_high.* u_likelihood_low.* u_bank_a.*}
  {u_entropy_high.*    u_entropy_low.*    u_bank_b.*}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

set columns {}
set column_height 0.0
foreach patterns $column_patterns {
  set stack  {}
  set height 0.0
  foreach pattern $patterns {
    set found [lsearch -all -inline -glob $macros $pattern]
    if {[llength $found] != 1} {
      error "SRAM pattern $pattern matches [llength $found] macros: $found"
    }
    set inst [$block findInst [lindex $found 0]]
    lappend stack $inst
    set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
  }
  lappend columns $stack
  set column_height [expr {max($column_height, $height + ([llength $stack] - 1) * 0.27)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# before placement, so that the start utilization holds with scan in.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The SRAM columns stand on a strip of logic along the south edge, so that
# the result pins of group B can spread over the whole edge (about 0.15 um
# a pin) rather than only its part east of the columns. The core's width
# gives the start utilization over cells and SRAMs together.
set south_strip 10.8
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The top mirrors the slice about both axes, and a mirrored pin stays on
# the M4 tracks (pitch 48 nm, offset 12 nm) only if the die height, in nm,
# is 24 more than a multiple of 48.
set rows [expr {int(ceil(($column_height + $south_strip) / $row_height))}]
set row_nm    [expr {round($row_height * 1000)}]
set margin_nm [expr {round($::env(CORE_MARGIN) * 1000)}]
while {($rows * $row_nm + 2 * $margin_nm) % 48 != 24} {
  incr rows
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set sites     [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $::env(CORE_MARGIN)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Outline: cells %.0f um2 at scan size, SRAMs %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# ---------------------------------------------------------------------------
# SRAM placement
# ---------------------------------------------------------------------------
# Each SRAM is mirrored so that its pins, all on one side, face the lanes
# to the east. The columns hang from the north edge and stand flush with
# their west side, so that the space beside a narrow posterior bank joins
# the logic at its pins. The channel between the columns holds the first
# table's row register and keeps its rows wide enough for taps.
set channel 20.0

set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

set x $core_x
foreach stack $columns {
  set width [expr {double([tcl::mathfunc::max {*}[lmap inst $stack {[$inst getMaster] getWidth}]]) / $dbu}]
  set y [expr {$core_y + $rows * $row_height}]
  foreach inst $stack {
    set master [$inst getMaster]
    set y    [expr {$y - double([$master getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM

    # A pin at the lower edge of one SRAM lies closer to the obstruction
    # of the SRAM below than the wide-metal spacing allows, so one empty
    # row separates them.
    set y [expr {$y - $row_height}]
  }
  set x [expr {$x + $width + $channel}]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pins are laid from the inner (southeast) corner outwards, spread evenly
# between two points of the edge, with the given layers taken in turn.
proc place_pin_row {names layers edge start end} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {double($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    if {$edge eq "east"} {
      set location [list [expr {double([$die xMax]) / $dbu}] $position]
    } else {
      set location [list $position [expr {double([$die yMin]) / $dbu}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
}

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set exp_width  5
set candidates [expr {[llength [get_ports sum_exp0*]] / $exp_width}]
set sum_width  [expr {[llength [get_ports sum_s0*]] / $candidates}]

# Each candidate's two sums and two exponents, in bit order.
proc candidate_bits {j sum_width exp_width} {
  concat \
    [bus_bits sum_s0   [expr {$j * $sum_width}] $sum_width] \
    [bus_bits sum_ent  [expr {$j * $sum_width}] $sum_width] \
    [bus_bits sum_exp0 [expr {$j * $exp_width}] $exp_width] \
    [bus_bits sum_exp1 [expr {$j * $exp_width}] $exp_width]
}

# Group A faces the vertical arm: M0, then the first half of the candidates.
set group_a [bus_bits sum_m0 0 [llength [get_ports sum_m0*]]]
for {set j 0} {$j < $candidates / 2} {incr j} {
  lappend group_a {*}[candidate_bits $j $sum_width $exp_width]
}

# Group B faces the horizontal arm: M1 and M2, then the other candidates.
set group_b [concat \
  [bus_bits sum_m1 0 [llength [get_ports sum_m1*]]] \
  [bus_bits sum_m2 0 [llength [get_ports sum_m2*]]]]
for {set j [expr {$candidates / 2}]} {$j < $candidates} {incr j} {
  lappend group_b {*}[candidate_bits $j $sum_width $exp_width]
}

# Control, status and clock sit at the corner of the east edge, scan at the
# corner of the south edge.
set corner_east  [lmap port [get_ports {clk rst_n test_mode scan_en slice_id* ctl_* sts_*}] {get_full_name $port}]
set corner_south [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]

set core     [$block getCoreArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_end [expr {double([$core xMax]) / $dbu}]

# The east edge takes the corner pins at four M4 tracks each, then group A
# up to the north end. The south edge takes the scan pins, then group B
# up to the west end.
set track 0.048
set corner_top [expr {$core_low + [llength $corner_east] * 4 * $track}]
place_pin_row $corner_east {M4} east $core_low $corner_top
place_pin_row $group_a {M4} east [expr {$corner_top + 1.0}] $core_top

set corner_west [expr {$core_end - [llength $corner_south] * 4 * $track}]
place_pin_row $corner_south {M5} south $core_end $corner_west
place_pin_row $group_b {M5} south [expr {$corner_west - 1.0}] [expr {double([$core xMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
