# ===========================================================================
# misty_top_power_grid.tcl  Top straps to the bumps, slices and SRAMs
# ===========================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows of the arms and join the M7 straps
# through a via stack. M7 straps, 10.8 um apart and alternating, cross the
# slices' M6 pins and the SRAMs. Each via stack closes M3 to M6 under its
# strap in every row, and at a 5.4 um spacing the stacks took so many
# tracks that global routing lacked 6,849 of them; at 10.8 um it lacked
# 3,259 on the same placement. M8 carries the supply across to the M9
# straps under the bumps.
#
# The vias above M6 are spread to the deck's cut spacing (45 nm on V6 and
# V7, 74 nm on V8), which the default arrays break.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.428
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 4.650 -pitch 12.5 -offset 2.325

# Bumps are 16 um pads, and each rail's pads stand on a 50 um pitch, with
# the other rail's pads half a pitch away in both directions. Four M9
# straps run under each column of pads, so that a pad feeds the grid at
# four places.
set bump_pitch  50.0
set bump_size   16.0
set strap_width 1.6
set strap_shifts {-6.0 -2.0 2.0 6.0}
set bump_first [dict create VDD 25.0 VSS 50.0]

dict for {net first} $bump_first {
  foreach shift $strap_shifts {
    add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $bump_pitch \
      -offset [expr {$first + $shift - $strap_width / 2}] -nets $net
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices and SRAMs
# ---------------------------------------------------------------------------
# The slices' M6 straps are their supply pins, and the SRAMs' pins are M4
# stripes. Both are joined to the M7 straps that pass over them.
define_pdn_grid -name slice -macro -cells misty_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -macro -cells {fakeram.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------
# Each pad feeds its four straps at three points along its own length.
# The points are written for the sign-off configuration.
set points [open $::env(RESULTS_DIR)/bump_sources.txt w]
dict for {net first} $bump_first {
  set sources {}
  for {set x $first} {$x + $bump_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y + $bump_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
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
