# ===========================================================================
# flat_timing.tcl  Setup and hold across the slices and the top
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

check "design" {
  source $check_dir/read_flat.tcl
  list 1 "misty_top with [join $slice_instances {, }], $mode mode at $corner"
}
if {$failures > 0} {
  finish "Flat timing, $mode at $corner"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver counts only where its net has a load: the full adders' unused
# outputs and unread ports carry no parasitics.
check "parasitics" {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "missing" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$driver ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]]
                          + [llength [get_ports -quiet -of_objects $net]] < 2)} continue
    lappend missing "$section $name"
  }
  set measured "[llength $missing] loaded nets without parasitics or with them in part"
  if {[llength $missing] > 0} {
    append measured ", first [lindex $missing 0]"
  }
  list [expr {$section ne "" && [llength $missing] == 0}] $measured
}

# ---------------------------------------------------------------------------
# Slack and endpoints near hold, with each delay model
# ---------------------------------------------------------------------------
# Either model failing fails the check. The router's own delay model adds
# a delay where one net drives several inputs of a gate, which sign-off's
# Liberty delays leave out (design review K12).
#
# Each endpoint under 10 ps of hold slack in either model is listed with
# its lower slack, for the estimate of the B0 changes.
set near_hold 10.0
set hold_slacks {}

foreach {model setting} $delay_models {
  eval $setting

  foreach {side path_delay} {setup max hold min} {
    check "$side $mode $corner $model" {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
      set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
      set path  [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
      set pin   [get_full_name [get_property [lindex $path 0] endpoint]]
      list [expr {$worst >= 0}] [format "WNS %.1f ps at %s, TNS %.1f ps" $worst $pin $total]
    }
  }

  check "near hold $model" {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $near_hold \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set pin   [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $hold_slacks $pin] || $slack < [dict get $hold_slacks $pin]} {
        dict set hold_slacks $pin $slack
      }
      incr count
    }
    list 1 "$count endpoints under $near_hold ps"
  }
}

check "hold list" {
  set hold_list $::env(CHECK_HOLD_LIST)
  set channel [open $hold_list w]
  dict for {pin slack} $hold_slacks {
    puts $channel [format "%s %.2f" $pin $slack]
  }
  close $channel
  list 1 "[dict size $hold_slacks] endpoints under $near_hold ps, listed in [file tail $hold_list]"
}

finish "Flat timing, $mode at $corner"
