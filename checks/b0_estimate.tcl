# ===========================================================================
# b0_estimate.tcl  Share of each level's instances that B0 would change
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set corner $::env(CHECK_CORNER)

# B0 tightens the data transition limit to 90 ps and the hold
# uncertainty by 4 ps. Each data net above 90 ps and each endpoint under
# 10 ps of hold slack in flat timing is counted as one changed instance.
set slew_limit  90.0
set share_limit 3.0

check "design" {
  source $check_dir/read_flat.tcl
  list 1 "misty_top with [join $slice_instances {, }], $::env(CHECK_MODE) mode at $corner"
}
if {$failures > 0} {
  finish "B0 estimate"
}

# A slice is changed once for all its copies, so its names are taken
# without the copy's instance name.
proc level_of {name} {
  set parts [split $name /]
  if {[llength $parts] > 1 && [lindex $parts 0] in $::slice_instances} {
    return [list slice [join [lrange $parts 1 end] /]]
  }
  return [list top $name]
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------
# Cells with a Liberty view, so taps and fill are left out. One copy of
# the slice is counted.
set instances {slice 0 top 0}
check "instances" {
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] in {"" NULL}} continue
    lassign [level_of [get_full_name $cell]] level
    if {$level eq "slice" && ![string match "[lindex $slice_instances 0]/*" [get_full_name $cell]]} continue
    dict incr instances $level
  }
  list [expr {[dict get $instances slice] > 0 && [dict get $instances top] > 0}] \
    "slice [dict get $instances slice], top [dict get $instances top]"
}

# ---------------------------------------------------------------------------
# Data nets above the limit
# ---------------------------------------------------------------------------
# A net is counted once, by its driver, at the level that holds the driver,
# where either delay model takes it above the limit.
set slow_nets {slice {} top {}}
check "slow nets $corner" {
  foreach {model setting} $delay_models {
    eval $setting
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin is_hierarchical] || [get_property $pin is_clock]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $slew_limit} continue
      foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
        lassign [level_of [get_full_name $driver]] level name
        dict set slow_nets $level $name 1
      }
    }
  }
  list 1 "slice [dict size [dict get $slow_nets slice]], top [dict size [dict get $slow_nets top]] above $slew_limit ps"
}

# ---------------------------------------------------------------------------
# Endpoints near hold
# ---------------------------------------------------------------------------
# The lists come from the flat timing sessions, and a list older than the
# netlists or parasitics read here is refused.
set near_hold {slice {} top {}}
check "hold lists" {
  set files  $::env(CHECK_HOLD_LISTS)
  set inputs [list $::env(CHECK_SLICE_NETLIST) $::env(CHECK_SLICE_SPEF) \
                   $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF)]
  set newest [tcl::mathfunc::max {*}[lmap input $inputs { file mtime $input }]]
  foreach file $files {
    if {[file mtime $file] < $newest} {
      error "[file tail $file] is older than the netlists and parasitics"
    }
    set channel [open $file]
    foreach line [split [read -nonewline $channel] \n] {
      regexp {^(\S+) } $line -> pin
      lassign [level_of $pin] level name
      dict set near_hold $level $name 1
    }
    close $channel
  }
  list [expr {[llength $files] > 0}] \
    "slice [dict size [dict get $near_hold slice]], top [dict size [dict get $near_hold top]] from [llength $files] lists"
}

# ---------------------------------------------------------------------------
# Estimate
# ---------------------------------------------------------------------------
set inputs_failed $failures
foreach level {slice top} {
  check "b0 changes $level" {
    if {$inputs_failed > 0} { error "an input above was not measured" }
    set nets  [dict size [dict get $slow_nets $level]]
    set ends  [dict size [dict get $near_hold $level]]
    set total [dict get $instances $level]
    set share [expr {100.0 * ($nets + $ends) / $total}]
    list [expr {$share < $share_limit}] \
      [format "%.2f%% of %d instances (under %.0f%%), %d slow nets and %d endpoints near hold" \
        $share $total $share_limit $nets $ends]
  }
}

finish "B0 estimate"
