# ===========================================================================
# misty_top_power_grid.tcl  Top straps to the bumps, slices and SRAMs
# ===========================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The first strap at or above 1 um from a grid's edge on a pitch through
# the given place
proc first_on_pitch {place pitch} {
  set first [expr {fmod($place, $pitch)}]
  if {$first < 1.0} { set first [expr {$first + $pitch}] }
  return $first
}

# Slices and SRAMs, by query
set slices {}
set srams  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "misty_slice"} {
    lappend slices $inst
  } else {
    dict set srams [$master getName] [microns [$master getWidth]]
  }
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]

# The vertical arm's east edge is the west edge of the eastern slices.
set arm_east $die_width
foreach inst $slices {
  set west [microns [[$inst getBBox] xMin]]
  if {$west > 0 && $west < $arm_east} { set arm_east $west }
}

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# How the drop is judged
# ---------------------------------------------------------------------------
# The static drop analysis feeds each block's whole current into the
# middle of each of its supply pins: the slices' M6 straps and the SRAMs'
# M4 straps. Current thus runs along those pins from the nearest M7 strap
# of the top to the block's middle line, and with M7 straps 9 to 13 um
# from it the slices dropped 45 mV on VSS (run top-signoff-2). So every
# block gets a pair of M7 straps, VSS and VDD 1 um apart, over its middle
# line, besides straps spread over its width. Cells of the arms drop most
# where their rails run far from a via stack to M7, at the arms' edges and
# beside the SRAMs.
#
# Offsets of add_pdn_stripe count to a strap's centre line, from the core's
# edge in the top grid and from the block's edge in a block's grid.

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows of the arms and join the M7 straps
# through a via stack. Each via stack closes M3 to M6 under its strap in
# every row: at 10.8 um per rail, the stacks took so many tracks that
# global routing lacked 3,259 of them. So the arms keep one strap of each
# rail every 21.6 um, as pairs of VSS and VDD 2.7 um apart. The last pair
# ends 3.9 um inside the vertical arm's east edge, which puts a strap of
# each rail within 8 um of the log SRAMs' clock pads, whose rows end
# beside the SRAMs, and within 10 um of every other row of the arm. With
# the straps 11.4 um from those pads, the rail that stood farther dropped
# 2.01% there (top-signoff-4). Each end of the horizontal arm, where the
# shot interface drives the west pins, gets a strap of each rail 2 and
# 4.7 um inside the die.
#
# M7 straps are 0.544 um wide: the deck allows at most 0.64 um across an
# M7 shape (M7.W.2, seen at sign-off with 0.8 um straps in top-signoff-4).
set m7_pitch    21.6
set m7_width    0.544
set pair_step   2.7
set pair_offset [first_on_pitch [expr {$arm_east - 3.9 - $pair_step}] $m7_pitch]

# M8 and M9 carry no signals. M8 straps of the greatest width, 2 um, every
# 3.125 um, alternate the rails and spread the current across the die.
set m8_width 2.0
set m8_pitch 6.25

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$pair_step - $m7_width}] \
  -pitch $m7_pitch -offset $pair_offset -starts_with GROUND
foreach {net offset} [list VDD 2.0 VSS 4.7 VSS [expr {$die_width - 2.0}] VDD [expr {$die_width - 4.7}]] {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $die_width -offset $offset \
    -nets $net -number_of_straps 1
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 2.325 -starts_with GROUND

# Bumps are 16 um pads, and each rail's pads stand on a 50 um pitch, with
# the other rail's pads half a pitch away in both directions. The pattern
# is centred on the die, so that 11 columns and 16 rows of pads, 25 um
# apart, leave equal margins on opposite edges; VDD takes the first column
# and row. Four M9 straps run under each column of pads, so that a pad
# feeds the grid at four places.
set bump_pitch  50.0
set bump_step   [expr {$bump_pitch / 2}]
set bump_size   16.0
set strap_width 1.6
set strap_shifts {-6.0 -2.0 2.0 6.0}

set columns [expr {int(($die_width - $bump_size) / $bump_step) + 1}]
set rows    [expr {int(($die_height - $bump_size) / $bump_step) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_step) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_step) / 2}]
set bump_first [dict create \
  VDD [list $first_x $first_y] \
  VSS [list [expr {$first_x + $bump_step}] [expr {$first_y + $bump_step}]]]

dict for {net first} $bump_first {
  foreach shift $strap_shifts {
    add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $bump_pitch \
      -offset [expr {[lindex $first 0] + $shift}] -nets $net -extend_to_boundary
  }
}

# The vias above M6 are spread to the deck's cut spacing (45 nm on V6 and
# V7, 74 nm on V8), which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# A block's grid takes the place of the top's M7 straps over it. Over a
# slice, straps of each rail every 21.6 um cross its M6 pins, with the
# middle line half-way between two of them, and the middle pair stands
# between those two.
set slice_middle [expr {$slice_width / 2}]

define_pdn_grid -name slice -macro -cells misty_slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [first_on_pitch [expr {$slice_middle - $m7_pitch / 4}] $m7_pitch] \
  -starts_with GROUND
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing [expr {1.0 - $m7_width}] -pitch $slice_width \
  -offset [expr {$slice_middle - 0.5}] -starts_with GROUND
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Over each SRAM, pairs every 10.8 um, one of them on its middle line,
# cross its M4 pins.
dict for {master width} $srams {
  define_pdn_grid -name sram_$master -macro -cells $master -halo 2.0 -voltage_domains CORE
  add_pdn_stripe -grid sram_$master -layer M7 -width $m7_width -spacing [expr {1.0 - $m7_width}] -pitch 10.8 \
    -offset [first_on_pitch [expr {$width / 2 - 0.5}] 10.8] -starts_with GROUND
  add_pdn_connect -grid sram_$master -layers {M4 M7} -cut_pitch 0.078
  add_pdn_connect -grid sram_$master -layers {M7 M8} -cut_pitch 0.078
}

pdngen

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------
# Each pad feeds its four straps at three points along its own length.
# The points are written for the sign-off configuration.
set points [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $points "# Generated by flow/misty_top_power_grid.tcl from the top's bump pattern."
puts $points "# Feed points of the static drop analysis: bumps on M9, layer, x, y in um."
puts $points "\[power\]"
dict for {net first} $bump_first {
  lassign $first x0 y0
  set sources {}
  for {set x $x0} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach shift $strap_shifts {
        foreach along {-6.0 0.0 6.0} {
          lappend sources [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] [expr {$y + $along}]]
        }
      }
    }
  }
  puts $points "sources.$net = \[[join $sources {, }]\]"
  puts "Bumps: [expr {[llength $sources] / 12}] pads on $net"
}
close $points

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS_DIR)/3_power_grid.odb
