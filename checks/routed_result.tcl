# ===========================================================================
# routed_result.tcl  Routed level against its pending list
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set level    $::env(CHECK_LEVEL)
set logs     $::env(CHECK_LOG)
set database $::env(CHECK_DATABASE)

# ---------------------------------------------------------------------------
# Pending rows of this level
# ---------------------------------------------------------------------------
set pending {}
set source [open $::env(CHECK_PENDING)]
foreach line [split [read $source] \n] {
  if {[regexp "^${level}:(\\S+)" $line -> name]} {
    lappend pending $name
  }
}
close $source

proc listed {name} {
  expr {$name in $::pending}
}

# ---------------------------------------------------------------------------
# Figures of the routing run
# ---------------------------------------------------------------------------
# The stage logs, in the order of the stages, end with the router's count
# and the slack of both corners together. A stage that routes nothing,
# such as threshold swaps, gives no count, so the last one given counts.
# A figure that is missing fails.
set text ""
foreach log_file $logs {
  set source [open $log_file]
  append text [read $source] \n
  close $source
}

proc last_figure {pattern} {
  set found [regexp -all -inline -line $pattern $::text]
  if {[llength $found] == 0} { error "no line matches '$pattern' in $::logs" }
  return [lindex $found end]
}

check "router DRC" {
  set count [last_figure {^Router DRC violations: (\d+)$}]
  list [expr {$count == 0 || [listed routing]}] \
    "$count violations[expr {[listed routing] ? ", listed as pending" : ""}]"
}

check "setup slack" {
  set slack [last_figure {^worst slack max (-?[\d.]+)$}]
  list [expr {$slack >= 0 || [listed slack]}] \
    "$slack ps[expr {[listed slack] ? ", listed as pending" : ""}]"
}

check "hold slack" {
  set slack [last_figure {^worst slack min (-?[\d.]+)$}]
  list [expr {$slack >= 0 || [listed slack]}] \
    "$slack ps[expr {[listed slack] ? ", listed as pending" : ""}]"
}

# ---------------------------------------------------------------------------
# Routed database
# ---------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]

# Every signal net with a driver and a load has wires.
check "routed nets" {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  list [expr {[llength $open] == 0}] \
    "[llength $open] unrouted[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}]"
}

# Every supply pin of every instance is on a supply net.
check "supply pins" {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list [expr {[llength $open] == 0}] \
    "[llength $open] unconnected[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}]"
}

# Macros are fixed inside the die, and none overlaps another.
check "macros" {
  set die    [$block getDieArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] outside the die"
    }
    foreach other $macros {
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
          [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  list [expr {[llength $faults] == 0}] \
    "[llength $macros] macros[expr {[llength $faults] ? ": [lrange $faults 0 4]" : ""}]"
}

finish "Routed $level"
