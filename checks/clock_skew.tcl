# ===========================================================================
# clock_skew.tcl  Clock skew within and across levels, clock transition
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set scope  $::env(CHECK_SCOPE)
set corner $::env(CHECK_CORNER)

set slice_skew  60.0
set level_skew  120.0
set clock_slew  80.0

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The slice alone is read from its own routed database, the hierarchy
# from the final netlists of both levels.
check "design" {
  if {$scope eq "flat"} {
    source $check_dir/read_flat.tcl
  } else {
    set database $::env(CHECK_SLICE_DATABASE)
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    source $::env(CHECK_DELAY_SETTINGS)
    if {[file extension $database] eq ".def"} {
      foreach lef $::env(CHECK_LEFS) { read_lef $lef }
      read_def $database
    } else {
      read_db $database
    }
    read_spef $::env(CHECK_SLICE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
  }
  list 1 "[current_design] $scope at $corner"
}
if {$failures > 0} {
  finish "Clock check, $scope at $corner"
}

# ---------------------------------------------------------------------------
# Register latencies
# ---------------------------------------------------------------------------
# Skew here is the latest minus the earliest arrival of the rising clock
# edge over the register clock pins of one clock, each taken late with the
# SDC's derate, at one corner. SRAM clock pins and clock gates are no
# registers and are left out.
proc latencies {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || ![get_property $cell is_sequential]} continue
    dict set found [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $found
}

proc spread {latencies} {
  set earliest ""
  set latest ""
  dict for {pin latency} $latencies {
    if {$earliest eq "" || $latency < [dict get $latencies $earliest]} { set earliest $pin }
    if {$latest eq "" || $latency > [dict get $latencies $latest]} { set latest $pin }
  }
  if {$earliest eq ""} { error "no register clock pins" }
  set low  [dict get $latencies $earliest]
  set high [dict get $latencies $latest]
  return [list [expr {$high - $low}] \
    [format "%.1f to %.1f ps, earliest %s, latest %s" $low $high $earliest $latest]]
}

proc skew_result {latencies limit} {
  lassign [spread $latencies] skew text
  list [expr {$skew <= $limit}] [format "%.1f ps (at most %.0f), %s" $skew $limit $text]
}

# ---------------------------------------------------------------------------
# Measures with each delay model
# ---------------------------------------------------------------------------
# Either model failing fails the check (design review K12).
foreach {model setting} $delay_models {
  eval $setting
  set registers [latencies clk]

  # Slice alone
  if {$scope ne "flat"} {
    check "skew slice $corner $model" { skew_result $registers $slice_skew }
    continue
  }

  # Flat: within each slice, and each slice against the top
  set top_registers {}
  set slice_registers {}
  dict for {pin latency} $registers {
    set owner [lindex [split $pin /] 0]
    if {$owner in $slice_instances} {
      dict set slice_registers $owner $pin $latency
    } else {
      dict set top_registers $pin $latency
    }
  }

  foreach instance $slice_instances {
    check "skew $instance $corner $model" {
      skew_result [dict get $slice_registers $instance] $slice_skew
    }
  }

  foreach instance $slice_instances {
    check "skew top to $instance $corner $model" {
      skew_result [dict merge $top_registers [dict get $slice_registers $instance]] $level_skew
    }
  }

  # Flat: clock transition. The levels' own sign-off times each slice with
  # an ideal driver on its clock port. Here its clock nets are driven by
  # the top's tree. The pins are those that the clocks reach as clocks,
  # buffer and gate pins of the tree included: the is_clock property marks
  # only the sinks' clock pins, and a check over those missed the padding
  # buffers' outputs.
  check "clock transition $corner $model" {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} continue
      incr count
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    list [expr {$count > 0 && $worst <= $clock_slew}] \
      [format "%.1f ps at %s (at most %.0f), over %d clock pins" $worst $worst_pin $clock_slew $count]
  }
}

finish "Clock check, $scope at $corner"
