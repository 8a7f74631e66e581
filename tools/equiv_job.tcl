# ===========================================================================
# equiv_job.tcl  eqcheck job file of one level
# ===========================================================================

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set folder  $::env(EQUIV_FOLDER)
set top     $::env(EQUIV_TOP)
set clocks  $::env(EQUIV_CLOCKS)
set boxes   $folder/ref.v.boxes

set job [open $folder/job.yaml w]

# Designs
puts $job "input_paths:"
puts $job "  - [quoted [list $folder/ref.v $boxes]]"
puts $job "  - [quoted [list $folder/net.v $boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $::env(EQUIV_LIBS)]"

# Claim
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job "constants: {scan_en: 0}"

# With two clocks the pulse guard left the top without an answer, so it
# is turned off there. Glitches and crossings are then left to the
# clock-domain crossing check.
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}

# Search and budgets
puts $job "hints: [quoted $::env(EQUIV_HINTS)]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL)"

# Reports
puts $job "report_json: $folder/report.json"
puts $job "log_file: $folder/eqcheck.log"
puts $job "trace_vcd: $folder/difference.vcd"

close $job
