# ===========================================================================
# spare_cells.tcl  Spare cell groups for metal-only changes
# ===========================================================================

read_db $::env(RESULTS_DIR)/6_scan_stitch.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value}     { expr {int(round($value * $::dbu))} }

# ---------------------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------------------
# Every group holds the same cells, side by side in one row. The library
# has no 2:1 multiplexer, so the AO22 and the second inverter form one.
set vt $::env(SPARE_VT)
set group_cells {
  tie_low  TIELOx1   {}
  tie_high TIEHIx1   {}
  nand2    NAND2x1   {A B}
  nor2     NOR2x1    {A B}
  inv_a    INVx1     {A}
  inv_b    INVx1     {A}
  buf      BUFx2     {A}
  aoi21    AOI21x1   {A1 A2 B}
  oai21    OAI21x1   {A1 A2 B}
  mux_ao22 AO22x1    {A1 A2 B1 B2}
  dff      DFFHQNx1  {CLK D}
}

set group_width 0
set group_area  0.0
foreach {kind cell inputs} $group_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$vt" }
  dict set masters $kind $master
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Rows and fixed cells
# ---------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] $site]
}

# Taps and other fixed cells, by the row that they stand in
set fixed [dict create]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  } else {
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# ---------------------------------------------------------------------------
# Keep-out areas
# ---------------------------------------------------------------------------
# Hold buffers and repair take the channel in front of each SRAM's pins,
# so no group stands there.
set keep_out {}
set channel [dbu $::env(SPARE_PIN_CHANNEL)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch $::env(SRAM_MASTERS) [$master getName]] < 0} continue
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_y 0.0
  set pins  0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set sides [list \
    west  [expr {$pin_x - [$box xMin]}] east  [expr {[$box xMax] - $pin_x}] \
    south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
  set side  [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  switch $side {
    west  { lappend keep_out [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { lappend keep_out [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]] }
    south { lappend keep_out [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]] }
    north { lappend keep_out [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]] }
  }
}

# At the top the crossing lies between the inner corners of the four
# slices. Its middle half in height carries the horizontal wires of both
# arms over the vertical ones and is the most congested part of the die.
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $::env(SRAM_MASTERS) [$master getName]] < 0} {
    lappend slices [$inst getBBox]
  }
}
if {[llength $slices] == 4} {
  set die [$block getDieArea]
  set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set west  [$die xMin]
  set east  [$die xMax]
  set south [$die yMin]
  set north [$die yMax]
  foreach box $slices {
    if {[$box xMax] <= $center_x} { set west  [expr {max($west,  [$box xMax])}] }
    if {[$box xMin] >= $center_x} { set east  [expr {min($east,  [$box xMin])}] }
    if {[$box yMax] <= $center_y} { set south [expr {max($south, [$box yMax])}] }
    if {[$box yMin] >= $center_y} { set north [expr {min($north, [$box yMin])}] }
  }
  set quarter [expr {($north - $south) / 4}]
  lappend keep_out [list $west [expr {$south + $quarter}] $east [expr {$north - $quarter}]]
}

proc in_keep_out {x0 y0 x1 y1} {
  foreach box $::keep_out {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Dense areas
# ---------------------------------------------------------------------------
# Units where late changes are likeliest get a second grid, offset by half
# a pitch, over the box that holds the middle 80% of their registers,
# which alone keep their unit's name.
set dense {}
foreach pattern $::env(SPARE_DENSE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 10} { error "dense unit $pattern has [llength $xs] cells" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - $low}]
  lappend dense [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc in_dense {x y} {
  foreach box $::dense {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------
# A group goes into the row nearest to its grid point, at the first free
# stretch within a quarter pitch, clear of fixed cells, keep-out areas and
# other groups.
proc spans {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return {}
}

proc free_site {x y pitch taken} {
  set window [expr {$pitch / 4}]
  set best {}
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    set row_y [expr {($ry0 + $ry1) / 2}]
    if {abs($row_y - $y) > $window} continue
    set blocked [concat [spans $::fixed $ry0] [spans $taken $ry0]]
    set start [expr {$rx0 + (($x - $::group_width / 2 - $rx0) / $site) * $site}]
    set found {}
    for {set step 0} {$step * $site <= $window && $found eq {}} {incr step} {
      foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set ex [expr {$sx + $::group_width}]
        if {$sx < $rx0 || $ex > $rx1 || [in_keep_out $sx $ry0 $ex $ry1]} continue
        set clear 1
        foreach span $blocked {
          lassign $span fx0 fx1
          if {$sx < $fx1 && $ex > $fx0} { set clear 0; break }
        }
        if {$clear} { set found $sx; break }
      }
    }
    if {$found eq {}} continue
    set cost [expr {abs($found + $::group_width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $found $ry0 $orient]
    }
  }
  return [lrange $best 1 end]
}

# Groups on a square grid of the given pitch over the core, and on the
# offset grid inside the dense areas
proc group_sites {pitch} {
  set core  [$::block getCoreArea]
  set taken [dict create]
  set sites {}
  foreach offset {0.5 0.0} {
    for {set y [expr {[$core yMin] + $offset * $pitch}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      for {set x [expr {[$core xMin] + $offset * $pitch}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
        if {$offset == 0.0 && ![in_dense $x $y]} continue
        set site [free_site [expr {int($x)}] [expr {int($y)}] $pitch $taken]
        if {$site eq {}} continue
        lassign $site sx sy orient
        dict lappend taken $sy [list $sx [expr {$sx + $::group_width}]]
        lappend sites $site
      }
    }
  }
  return $sites
}

# ---------------------------------------------------------------------------
# Pitch
# ---------------------------------------------------------------------------
# The pitch is chosen so that the groups take the given share of the
# level's cell area.
set share   $::env(SPARE_SHARE)
set wanted  [expr {$share / 100.0 * $logic_area / $group_area}]
set row_area 0.0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set row_area [expr {$row_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}
# The count moves in steps of whole grid lines, so pitches within 20% of
# the even spread are tried, and the one nearest to the wanted count kept.
set spread [expr {sqrt($row_area / $wanted)}]
set best {}
for {set step -10} {$step <= 10} {incr step} {
  set trial [dbu [expr {$spread * (1.0 + 0.02 * $step)}]]
  set trial_sites [group_sites $trial]
  set miss [expr {abs([llength $trial_sites] - $wanted)}]
  if {$best eq {} || $miss < [lindex $best 0]} {
    set best [list $miss $trial $trial_sites]
  }
}
lassign $best miss pitch sites
puts [format "pitch %.2f um: %d groups for the wanted %.0f" [microns $pitch] [llength $sites] $wanted]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# Inputs are tied low through the group's tie cell and outputs are left
# open. Combinational spares are kept from repair by dont_touch. The flop
# gets none, because the tree builder stops on a dont_touch register, and
# it joins no scan chain.
set prefix $::env(SPARE_PREFIX)
set index 0
set dense_groups 0
set listing [open $::env(RESULTS_DIR)/spare_groups.csv w]
puts $listing "group,x_um,y_um,orientation,dense"
foreach site $sites {
  lassign $site x y orient
  set kept {}
  set name [format "%s%03d" $prefix $index]
  set dense_site [in_dense [expr {$x + $group_width / 2}] $y]
  incr dense_groups $dense_site
  puts $listing [format "%s,%.3f,%.3f,%s,%s" $name [microns $x] [microns $y] $orient \
    [expr {$dense_site ? "yes" : "no"}]]
  set tie  [odb::dbNet_create $block ${name}_low]
  $tie setSigType SIGNAL
  foreach {kind cell inputs} $group_cells {
    set inst [odb::dbInst_create $block [dict get $masters $kind] ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$kind eq "tie_low"} {
      [$inst findITerm L] connect $tie
    }
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie
    }
    lappend kept $inst
    incr x [[dict get $masters $kind] getWidth]
  }
  foreach inst $kept {
    if {![string match *_dff [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  $tie setDoNotTouch 1
  incr index
}

close $listing
global_connect

puts [format "Spare cells: %d groups of %d cells (%d in dense areas), %.1f um2, %.2f%% of %.0f um2 of cells, pitch %.2f um" \
  $index [expr {[llength $group_cells] / 3}] $dense_groups [expr {$index * $group_area}] \
  [expr {100.0 * $index * $group_area / $logic_area}] $logic_area [microns $pitch]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/6_spare_cells.odb
