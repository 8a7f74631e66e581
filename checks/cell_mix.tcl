# ===========================================================================
# cell_mix.tcl  Hold buffers, SLVT share and utilization of a level
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)

set hold_share_limit 7.0
set slvt_share_limit 28.0

# A level that fills its rows beyond this keeps too little whitespace for
# the B0 changes, which may add or resize up to 4% of its instances.
set utilization_limit 75.0

check "design" {
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  if {[file extension $database] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $database
  } else {
    read_db $database
  }
  list 1 "[[ord::get_db_block] getName] from [file tail $database]"
}
if {$failures > 0} {
  finish "Cell check of $level"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Standard cells are those with a signal pin, so taps, fill and decap
# cells are left out, as are the SRAMs and the slices.
#
# Hold buffers are the cells that the hold repair inserted: it names them
# hold followed by a number, and each is a buffer in Liberty. A cell with
# that name and another function is counted as logic.
#
# Spare cells are counted apart, and the shares are taken over the logic
# alone. Utilization counts both, since spares take row space.
set spare_prefix $::env(SPARE_PREFIX)
set spare_count 0
set spare_area  0.0
set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set slvt_count 0
set is_buffer  {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
  }
  if {!$signal} continue

  set name [$master getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area $master]}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_count }

  if {![dict exists $is_buffer $name]} {
    set lib_cell [get_lib_cells -quiet */$name]
    dict set is_buffer $name [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold\d+$} $leaf] && [dict get $is_buffer $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  }
}

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------
check "hold buffers" {
  set share [expr {100.0 * $hold_area / $cell_area}]
  list [expr {$cell_count > 0 && $share < $hold_share_limit}] \
    [format "%.2f%% of logic cell area (under %.0f%%), %d buffers of %.1f um2 in %.1f um2" \
      $share $hold_share_limit $hold_count $hold_area $cell_area]
}

# ---------------------------------------------------------------------------
# Threshold flavours
# ---------------------------------------------------------------------------
check "slvt share" {
  set share [expr {100.0 * $slvt_count / $cell_count}]
  list [expr {$share <= $slvt_share_limit}] \
    [format "%.2f%% of logic cells (at most %.0f%%), %d of %d" \
      $share $slvt_share_limit $slvt_count $cell_count]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Taken over the rows, which the SRAMs, the slices and their keep-outs do
# not cover
check "utilization" {
  set row_area 0.0
  foreach row [$block getRows] {
    set box      [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set percent [expr {100.0 * ($cell_area + $spare_area) / $row_area}]
  list [expr {$percent <= $utilization_limit}] \
    [format "%.1f%% of the rows (at most %.0f%%), %.0f of %.0f um2" \
      $percent $utilization_limit [expr {$cell_area + $spare_area}] $row_area]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
check "spare cells" {
  list [expr {$spare_count > 0}] \
    [format "%d spare cells of %.1f um2 beside %d logic cells of %.1f um2 (%.2f%% of their area)" \
      $spare_count $spare_area $cell_count $cell_area [expr {100.0 * $spare_area / $cell_area}]]
}

finish "Cell check of $level"
