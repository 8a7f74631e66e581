# ===========================================================================
# check_report.tcl  Result lines and exit status of the checks
# ===========================================================================

set failures 0

# Each check returns whether it passed and what was measured. A check
# that stops with an error fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "not measured: [lindex [split $::errorInfo \n] 0]"]
  }
  lassign $result passed measured
  puts [format "%-4s  %-30s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $measured]
  if {!$passed} { incr ::failures }
}

proc finish {title} {
  if {$::failures > 0} {
    puts "$title: $::failures failed"
    exit 1
  }
  puts "$title: every check passed"
  exit 0
}
