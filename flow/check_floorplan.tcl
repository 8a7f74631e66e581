# ===========================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ===========================================================================

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
set flow_dir [file dirname [file normalize [info script]]]
set script   [file tail [info script]]

if {[file extension $database] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Utilization is taken over the rows, which the SRAMs and their keep-outs
# do not cover. The floorplan sizes the core for 63% over cells and SRAMs
# together, which fills the rows to about 56% before repair, and repair
# then adds buffers and larger cells. Above 75% the whitespace kept for
# the B0 ECO and for detailed routing is gone, and below 55% the outline
# is larger than the start figure asks for. The top's arms are sized by
# the wires that run along them (specification section 8), which leaves
# their rows about 40% full, so the top's band starts at 35%.
set utilization_bands {
  slice {55.0 75.0}
  top   {35.0 75.0}
}
lassign [dict get $utilization_bands $level] utilization_low utilization_high

# SRAMs of each level, by macro
set sram_targets {
  slice {fakeram_256x128 2  fakeram_256x64 2  fakeram7_256x32 2}
  top   {fakeram7_64x256 1  fakeram_256x64 2}
}

# The rows are cut 2 um around each SRAM when the taps go in.
set keep_out 2.0

# The west column stands inside the core margin, and the columns are at
# most one 20 um channel apart.
set edge_distance  2.0
set column_channel 20.0

# Control pins are within 20 um of the slice's inner corner, well inside
# the 80 um of each arm that the top's control logic fills.
set corner_distance 20.0

# The flow cuts one walk into chains of equal length, so that only the
# last one is short, by fewer flops than there are chains.
set chain_ratio 1.05

set chain_targets {
  slice {chains 16  clocks {clk}          slices 0}
  top   {chains 18  clocks {clk ctrl_clk} slices 4}
}

set layer_targets {
  slice {signal M6  supply M6}
  top   {signal M7  supply M9}
}

set slice_orientations {
  u_slice_nw R0
  u_slice_ne MY
  u_slice_sw MX
  u_slice_se R180
}

# Arm widths of the specification, section 8
set arm_widths {
  vertical   58.9
  horizontal 37.8
}
set arm_tolerance 0.25

if {![dict exists $sram_targets $level]} {
  error "unknown level $level"
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
set failures 0

# Each check returns its result and the measured value. A check that stops
# with an error fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "not measured: $result"]
  }
  lassign $result passed measured
  puts [format "%-4s  %-20s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $measured]
  if {!$passed} { incr ::failures }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Storage cells have a clock pin and a Q or QN output, scan flops an SI pin.
proc has_pin {master name} {
  return [expr {[$master findMTerm $name] ne "NULL"}]
}

proc is_storage {master} {
  if {[$master isBlock]} { return 0 }
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
  }
  return [expr {$clocked && ([has_pin $master Q] || [has_pin $master QN])}]
}

proc is_scan {master} {
  return [expr {[is_storage $master] && [has_pin $master SI] && [has_pin $master SE]}]
}

# Buffers and inverters pass scan data and clocks through.
proc is_repeater {master} {
  if {[$master isBlock]} { return 0 }
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"}  { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_storage $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and output ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads [list block $pin $inst]
        }
      } elseif {$pin eq "SI"} {
        lappend loads [list flop $pin $inst]
      } elseif {[is_repeater $master]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $loads
}

# Clock port or cell at the root of a clock pin's net, through buffers,
# inverters and clock gates
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} { return "none" }
  set id [$net getId]
  if {[dict exists $clock_roots $id]} { return [dict get $clock_roots $id] }
  set root "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set root   [$inst getName]
    set clock_pins {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_pins $input
      }
    }
    if {[llength $clock_pins] == 1 && ![is_storage $master]} {
      set root [clock_root [[lindex $clock_pins 0] getNet]]
    } elseif {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set root [clock_root [$input getNet]] }
      }
    }
  }
  dict set clock_roots $id $root
  return $root
}

proc edge_of {box} {
  set edges {}
  if {[$box xMin] == [$::die xMin]} { lappend edges west }
  if {[$box xMax] == [$::die xMax]} { lappend edges east }
  if {[$box yMin] == [$::die yMin]} { lappend edges south }
  if {[$box yMax] == [$::die yMax]} { lappend edges north }
  return $edges
}

# Pins of a group against the edge they belong on
proc edge_result {bterms edge} {
  set off {}
  foreach bterm $bterms {
    if {[lsearch [edge_of [$bterm getBBox]] $edge] < 0} {
      lappend off [$bterm getName]
    }
  }
  set measured "[expr {[llength $bterms] - [llength $off]}] of [llength $bterms] on the $edge edge"
  if {[llength $off] > 0} {
    append measured ", first off it [lindex $off 0]"
  }
  return [list [expr {[llength $bterms] > 0 && [llength $off] == 0}] $measured]
}

proc bterms_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------
set cells  {}
set srams  {}
set blocks {}
set sram_masters [dict keys [dict get $sram_targets $level]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lappend cells $inst
  } elseif {[lsearch $sram_masters [$master getName]] >= 0} {
    lappend srams $inst
  } else {
    lappend blocks $inst
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box      [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set percent [expr {100.0 * $cell_area / $row_area}]
  list [expr {$percent >= $utilization_low && $percent <= $utilization_high}] \
    [format "%.1f%% of the rows (%.0f of %.0f um2), band %.0f to %.0f%%" \
      $percent $cell_area $row_area $utilization_low $utilization_high]
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
check "sram count" {
  set counts {}
  foreach inst $srams { dict incr counts [[$inst getMaster] getName] }
  set passed 1
  set measured {}
  dict for {name count} [dict get $sram_targets $level] {
    set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {$found != $count} { set passed 0 }
    lappend measured "$found of $count $name"
  }
  set other_blocks [expr {$level eq "top" ? [dict size $slice_orientations] : 0}]
  if {[llength $blocks] != $other_blocks} { set passed 0 }
  lappend measured "[llength $blocks] other macros of $other_blocks"
  list $passed [join $measured ", "]
}

# FIRM, LOCKED and COVER are fixed in the database, and DEF writes each of
# them as FIXED.
check "sram placement" {
  set fixed 0
  set inside 0
  foreach inst $srams {
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] >= 0} { incr fixed }
    set box [$inst getBBox]
    if {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
        && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} {
      incr inside
    }
  }
  list [expr {[llength $srams] > 0 && $fixed == [llength $srams] && $inside == [llength $srams]}] \
    "$fixed of [llength $srams] fixed, $inside inside the die"
}

check keep-out {
  set cell_boxes {}
  foreach inst $cells {
    set cell [$inst getBBox]
    lappend cell_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] $inst]
  }
  set nearest inf
  set nearest_name ""
  foreach sram $srams {
    set box [$sram getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach cell $cell_boxes {
      lassign $cell cx0 cy0 cx1 cy1 inst
      set dx  [expr {max($x0 - $cx1, $cx0 - $x1, 0)}]
      set dy  [expr {max($y0 - $cy1, $cy0 - $y1, 0)}]
      set gap [microns [expr {max($dx, $dy)}]]
      if {$gap < $nearest} {
        set nearest $gap
        set nearest_name [$inst getName]
      }
    }
  }
  list [expr {[llength $srams] > 0 && $nearest >= $keep_out}] \
    [format "nearest cell %.3f um from an SRAM (%s), at least %.1f um" $nearest $nearest_name $keep_out]
}

if {$level eq "slice"} {
  # The kit's SRAMs have their pins on the west side in R0. Mirrored (MY)
  # in the west columns, the pins face the lanes to the east.
  check "sram orientation" {
    set mirrored 0
    set facing 0
    foreach inst $srams {
      if {[$inst getOrient] eq "MY"} { incr mirrored }
      set east [[$inst getBBox] xMax]
      set pins 0
      set on_east 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        incr pins
        if {[[$iterm getBBox] xMax] == $east} { incr on_east }
      }
      if {$pins > 0 && $on_east == $pins} { incr facing }
    }
    list [expr {[llength $srams] > 0 && $mirrored == [llength $srams] && $facing == [llength $srams]}] \
      "$mirrored of [llength $srams] MY, $facing with every pin on the east side"
  }

  check "sram columns" {
    set columns {}
    foreach inst $srams {
      dict lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set starts [lsort -integer [dict keys $columns]]
    set west   [microns [expr {[lindex $starts 0] - [$die xMin]}]]
    set passed [expr {$west <= $edge_distance}]
    set widest 0.0
    set previous_end ""
    foreach start $starts {
      if {$previous_end ne ""} {
        set channel [microns [expr {$start - $previous_end}]]
        set widest  [expr {max($widest, $channel)}]
        if {$channel > $column_channel} { set passed 0 }
      }
      set previous_end [tcl::mathfunc::max {*}[dict get $columns $start]]
    }
    list $passed [format "%d columns, west side %.2f um from the die edge (at most %.1f), widest channel %.2f um (at most %.1f)" \
      [llength $starts] $west $edge_distance $widest $column_channel]
  }
}

if {$level eq "top"} {
  check "slice orientation" {
    set passed 1
    set measured {}
    dict for {name orientation} $slice_orientations {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set passed 0
        lappend measured "$name missing"
        continue
      }
      if {[$inst getOrient] ne $orientation} { set passed 0 }
      if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} { set passed 0 }
      lappend measured "$name [$inst getOrient] [$inst getPlacementStatus]"
    }
    list $passed [join $measured ", "]
  }

  # Arms are the gaps between the slices' boxes.
  check "arm widths" {
    set quadrant {}
    foreach name {nw ne sw se} {
      set inst [$block findInst u_slice_$name]
      if {$inst eq "NULL"} { error "no slice u_slice_$name" }
      dict set quadrant $name [$inst getBBox]
    }
    set arm_west  [expr {max([[dict get $quadrant nw] xMax], [[dict get $quadrant sw] xMax])}]
    set arm_east  [expr {min([[dict get $quadrant ne] xMin], [[dict get $quadrant se] xMin])}]
    set arm_south [expr {max([[dict get $quadrant sw] yMax], [[dict get $quadrant se] yMax])}]
    set arm_north [expr {min([[dict get $quadrant nw] yMin], [[dict get $quadrant ne] yMin])}]
    set center_y  [expr {($arm_south + $arm_north) / 2}]

    set measured [dict create \
      vertical   [microns [expr {$arm_east - $arm_west}]] \
      horizontal [microns [expr {$arm_north - $arm_south}]]]
    set passed 1
    set text {}
    dict for {arm width} $arm_widths {
      set found [dict get $measured $arm]
      if {abs($found - $width) > $arm_tolerance * $width} { set passed 0 }
      lappend text [format "%s %.1f um (target %.0f)" $arm $found $width]
    }
    list $passed [join $text ", "]
  }

  # Both log SRAMs stand at the north end of the vertical arm, the delay
  # table in its south half.
  check "sram position" {
    set passed 1
    set text {}
    foreach inst $srams {
      set box    [$inst getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set in_arm [expr {[$box xMin] >= $arm_west && [$box xMax] <= $arm_east}]
      if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set side [expr {$middle < $center_y ? "south" : "north"}]
        set wanted south
      } else {
        set side [expr {[$box yMin] >= $arm_north ? "north" : "center"}]
        set wanted north
      }
      if {!$in_arm || $side ne $wanted} { set passed 0 }
      lappend text "[$inst getName] [expr {$in_arm ? "in" : "off"}] the arm $side"
    }
    list [expr {$passed && [llength $srams] > 0}] [join $text ", "]
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
if {$level eq "slice"} {
  set candidates [expr {[llength [bterms_matching {sum_exp0*}]] / 5}]
  set sum_width  [expr {[llength [bterms_matching {sum_s0*}]] / $candidates}]

  # Group A holds M0 and the first half of the candidates, group B the rest.
  set group_a [bterms_matching {sum_m0*}]
  set group_b [bterms_matching {sum_m1* sum_m2*}]
  foreach bterm [bterms_matching {sum_s0* sum_ent* sum_exp0* sum_exp1*}] {
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    set width [expr {[string match sum_exp* [$bterm getName]] ? 5 : $sum_width}]
    if {$bit / $width < $candidates / 2} {
      lappend group_a $bterm
    } else {
      lappend group_b $bterm
    }
  }

  check "pins group A" { edge_result $group_a east }
  check "pins group B" { edge_result $group_b south }

  check "pins corner" {
    set corner_pins [bterms_matching {ctl_* sts_* scan_* slice_id*}]
    set farthest 0.0
    set farthest_name ""
    foreach bterm $corner_pins {
      set box [$bterm getBBox]
      set distance [microns [expr {([$die xMax] - [$box xMax]) + ([$box yMin] - [$die yMin])}]]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$bterm getName]
      }
    }
    list [expr {[llength $corner_pins] > 0 && $farthest <= $corner_distance}] \
      [format "%d pins, farthest %.2f um from the southeast corner (%s), at most %.1f" \
        [llength $corner_pins] $farthest $farthest_name $corner_distance]
  }
}

if {$level eq "top"} {
  set west_pins [bterms_matching {shot_* cmd_*}]
  set north_pins {}
  foreach bterm [$block getBTerms] {
    if {[lsearch $west_pins $bterm] < 0 && [$bterm getSigType] eq "SIGNAL"} {
      lappend north_pins $bterm
    }
  }
  check "pins west" { edge_result $west_pins west }
  check "pins north" { edge_result $north_pins north }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Every group holds one cell of each kind, inputs tied to its own tie-low
# cell and outputs open (specification section 12). Groups take 0.8 to
# 1.3% of the level's cell area, and every logic cell lies within the
# stated distance of a group's middle.
set spare_prefix $::env(SPARE_PREFIX)
set spare_kinds {
  tie_low  TIELOx1   tie_high TIEHIx1   nand2 NAND2x1   nor2 NOR2x1
  inv_a    INVx1     inv_b    INVx1     buf   BUFx2     aoi21 AOI21x1
  oai21    OAI21x1   mux_ao22 AO22x1    dff   DFFHQNx1
}
set spare_share_band {0.8 1.3}
set spare_distances {
  slice 20.0
  top   40.0
}
set spare_channel 10.0

set spares     [dict create]
set logic      {}
set logic_area 0.0
foreach inst $cells {
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name]} {
    regexp "^(${spare_prefix}\\d+)_(.*)\$" $name -> group kind
    dict set spares $group $kind $inst
  } elseif {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
    lappend logic $inst
    set master [$inst getMaster]
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

check "spare share" {
  set area 0.0
  dict for {group members} $spares {
    dict for {kind inst} $members {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set percent [expr {100.0 * $area / $logic_area}]
  lassign $spare_share_band low high
  list [expr {$percent >= $low && $percent <= $high}] \
    [format "%d groups, %.1f um2, %.2f%% of %.0f um2 of logic cells (band %.1f to %.1f%%)" \
      [dict size $spares] $area $percent $logic_area $low $high]
}

check "spare kinds" {
  set problems {}
  dict for {group members} $spares {
    set low_net NULL
    if {[dict exists $members tie_low]} {
      set low_net [[[dict get $members tie_low] findITerm L] getNet]
    }
    foreach {kind cell} $spare_kinds {
      if {![dict exists $members $kind]} {
        lappend problems "$group has no $kind"
        continue
      }
      set inst [dict get $members $kind]
      if {![string match ${cell}_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend problems "$group $kind is [[$inst getMaster] getName]"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && ($low_net eq "NULL" || [$iterm getNet] ne $low_net)} {
          lappend problems "$group $kind [[$iterm getMTerm] getName] not tied low"
        }
        if {[$iterm isOutputSignal] && $kind ne "tie_low" && [$iterm getNet] ne "NULL"} {
          lappend problems "$group $kind output connected"
        }
      }
      if {[$inst isDoNotTouch] != ($kind ne "dff")} {
        lappend problems "$group $kind dont_touch [$inst isDoNotTouch]"
      }
    }
    if {[dict size $members] != [llength $spare_kinds] / 2} {
      lappend problems "$group holds [dict size $members] cells"
    }
  }
  set measured "[dict size $spares] groups of [expr {[llength $spare_kinds] / 2}] cells"
  if {[dict size $spares] == 0} { lappend problems "no spare groups" }
  if {[llength $problems] > 0} {
    append measured ", [llength $problems] problems, first: [lindex $problems 0]"
  }
  list [expr {[llength $problems] == 0}] $measured
}

# Group middles in 20 um buckets, searched ring by ring from a cell's own
set bucket [expr {20.0 * $dbu}]
set group_middles [dict create]
dict for {group members} $spares {
  set x0 Inf
  set x1 -Inf
  set y  0
  dict for {kind inst} $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y  [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {($x0 + $x1) / 2}]
  dict lappend group_middles [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] [list $x $y]
}

proc nearest_group {x y} {
  set column [expr {int($x / $::bucket)}]
  set row    [expr {int($y / $::bucket)}]
  set best Inf
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring} continue
        if {![dict exists $::group_middles [list $i $j]]} continue
        foreach middle [dict get $::group_middles [list $i $j]] {
          lassign $middle gx gy
          set best [expr {min($best, hypot($gx - $x, $gy - $y))}]
        }
      }
    }
    if {$best <= $ring * $::bucket} break
  }
  return $best
}

check "spare distance" {
  set limit [dict get $spare_distances $level]
  set worst 0.0
  set worst_name {}
  foreach inst $logic {
    set box [$inst getBBox]
    set distance [microns [nearest_group \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  list [expr {$worst <= $limit}] \
    [format "%d logic cells, farthest %.1f um from a group (%s at %.1f %.1f um), at most %.1f" \
      [llength $logic] $worst $worst_name {*}[lmap v [[$block findInst $worst_name] getLocation] {microns $v}] $limit]
}

# No group stands in the channel in front of an SRAM's pins, on the side
# that holds them.
check "spare keep-out" {
  set channel [expr {$spare_channel * $dbu}]
  set bad {}
  foreach sram $srams {
    set box [$sram getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$sram getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set zone [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    lassign $zone zx0 zy0 zx1 zy1
    dict for {group members} $spares {
      dict for {kind inst} $members {
        set cell [$inst getBBox]
        if {[$cell xMin] < $zx1 && [$cell xMax] > $zx0 && [$cell yMin] < $zy1 && [$cell yMax] > $zy0} {
          lappend bad "$group at [$sram getName]"
          break
        }
      }
    }
  }
  # At the top, none in the middle half in height of the crossing
  if {[llength $blocks] == 4} {
    set die [$block getDieArea]
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] west east south north
    foreach slice $blocks {
      set box [$slice getBBox]
      if {[$box xMax] <= $center_x} { set west  [expr {max($west,  [$box xMax])}] }
      if {[$box xMin] >= $center_x} { set east  [expr {min($east,  [$box xMin])}] }
      if {[$box yMax] <= $center_y} { set south [expr {max($south, [$box yMax])}] }
      if {[$box yMin] >= $center_y} { set north [expr {min($north, [$box yMin])}] }
    }
    set quarter [expr {($north - $south) / 4}]
    dict for {group members} $spares {
      dict for {kind inst} $members {
        set cell [$inst getBBox]
        if {[$cell xMin] < $east && [$cell xMax] > $west \
            && [$cell yMin] < $north - $quarter && [$cell yMax] > $south + $quarter} {
          lappend bad "$group in the crossing"
          break
        }
      }
    }
  }
  list [expr {[llength $bad] == 0}] \
    "[llength $bad] groups in front of SRAM pins or in the crossing's middle[expr {[llength $bad] ? ", first [lindex $bad 0]" : ""}]"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_scan $master]} {
    lappend scan_flops $inst
  } elseif {[is_storage $master]} {
    set excluded 0
    foreach pattern [concat $scan_exclude ${spare_prefix}*] {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} { lappend plain_flops $inst }
  }
}

check "scan flops" {
  set measured "[llength $scan_flops] scan flops, [dict size $spares] spare flops outside the chains, [llength $plain_flops] other storage cells outside the exclusions"
  if {[llength $plain_flops] > 0} {
    append measured ", first [[lindex $plain_flops 0] getName]"
  }
  list [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] $measured
}

# Every chain is followed from its scan input through the SI pins to the
# scan output of the same index. At the top a chain passes through a slice
# from its scan input to the scan output of the same index.
set targets      [dict get $chain_targets $level]
set chain_count  0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set chain_length {}
set chain_clocks {}
set chain_slices {}
set chain_problems {}
set on_chain     {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length  0
  set clocks  {}
  set crossed 0
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "chain $chain has [llength $loads] loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind pin object
    if {$kind eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} { set problem "chain $chain ends at $pin" }
      break
    }
    if {$kind eq "block"} {
      if {$pin ne "scan_in\[$chain\]"} {
        set problem "chain $chain enters [$object getName] at $pin"
        break
      }
      incr crossed
      set net [[$object findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {[dict exists $on_chain [$object getId]]} {
      set problem "chain $chain meets [$object getName] a second time"
      break
    }
    dict set on_chain [$object getId] $chain
    incr length
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    set net [output_net $object]
  }
  dict set chain_length $chain $length
  dict set chain_clocks $chain [dict keys $clocks]
  dict set chain_slices $chain $crossed
  if {$problem ne ""} { lappend chain_problems $problem }
}

check "scan chains" {
  set measured "$chain_count chains of [dict get $targets chains], [dict size $on_chain] of [llength $scan_flops] scan flops on them"
  if {[llength $chain_problems] > 0} {
    append measured ", [lindex $chain_problems 0]"
  }
  list [expr {$chain_count == [dict get $targets chains] && [llength $chain_problems] == 0
              && [dict size $on_chain] == [llength $scan_flops]}] $measured
}

# Chains of one clock are compared with each other.
check "scan balance" {
  set groups {}
  dict for {chain clocks} $chain_clocks {
    dict lappend groups [join $clocks +] [dict get $chain_length $chain]
  }
  set passed [expr {[dict size $groups] > 0}]
  set text {}
  dict for {clock lengths} $groups {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set ratio    [expr {$shortest > 0 ? double($longest) / $shortest : inf}]
    if {$ratio > $chain_ratio} { set passed 0 }
    lappend text [format "%s %d to %d flops, ratio %.3f" $clock $shortest $longest $ratio]
  }
  list $passed "[join $text {, }] (at most $chain_ratio)"
}

check "scan clocks" {
  set passed [expr {$chain_count > 0}]
  set mixed {}
  set roots {}
  dict for {chain clocks} $chain_clocks {
    if {[llength $clocks] != 1} {
      set passed 0
      lappend mixed $chain
    }
    foreach clock $clocks { dict incr roots $clock }
  }
  foreach clock [dict keys $roots] {
    if {[lsearch [dict get $targets clocks] $clock] < 0} { set passed 0 }
  }
  set text "chains by clock root: $roots"
  if {[llength $mixed] > 0} {
    append text ", mixed in chains $mixed"
  }
  list $passed $text
}

if {$level eq "top"} {
  # The 16 core chains run through every slice, the two ctrl_clk chains
  # through none.
  check "scan slices" {
    set passed 1
    set counts {}
    dict for {chain crossed} $chain_slices {
      set wanted [expr {[dict get $chain_clocks $chain] eq "clk" ? [dict get $targets slices] : 0}]
      if {$crossed != $wanted} { set passed 0 }
      dict incr counts $crossed
    }
    list [expr {$passed && $chain_count > 0}] "chains by slices crossed: $counts"
  }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# The limit is read from the database where it holds one, and from the
# flow's set_routing_layers commands. A limit given there as a variable is
# followed to the flow setting MAX_ROUTING_LAYER that the scripts take it
# from. Pins and supply shapes are measured.
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

check "routing layers" {
  set signal_limit [dict get $layer_targets $level signal]
  set supply_limit [dict get $layer_targets $level supply]
  set passed 1
  set text {}
  set sources 0

  set database_level [$block getMaxRoutingLayer]
  if {$database_level > 0} {
    set name [[$tech findRoutingLayer $database_level] getName]
    if {$name ne $signal_limit} { set passed 0 }
    lappend text "database $name"
    incr sources
  }

  foreach flow_script [lsort [glob -directory $flow_dir *.tcl]] {
    if {[file tail $flow_script] eq $script} continue
    set channel [open $flow_script]
    set content [read $channel]
    close $channel
    foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $content] {
      set highest [lindex [split $layers -] end]
      if {[regexp {^\$(\w+)$} $highest -> name]} {
        regexp "\\nset\\s+$name\\s+(\\S+)" $content -> highest
      }
      if {[regexp {^\$::env\((\w+)\)$} $highest -> name]} {
        set highest [expr {[info exists ::env($name)] ? $::env($name) : "$name unset"}]
      }
      if {$highest ne $signal_limit} { set passed 0 }
      lappend text "[file tail $flow_script] $highest"
      incr sources
    }
  }

  set pin_level 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$pin_level == 0 || $pin_level > [routing_level $signal_limit]} { set passed 0 }
  lappend text "pins to [[$tech findRoutingLayer $pin_level] getName]"

  set supply_level 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$supply_level == 0 || $supply_level > [routing_level $supply_limit]} { set passed 0 }
  lappend text "supply to [[$tech findRoutingLayer $supply_level] getName]"

  list [expr {$passed && $sources > 0}] \
    "[join $text {, }] (signals to $signal_limit, supply to $supply_limit)"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if {$failures > 0} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: every check passed"
exit 0
