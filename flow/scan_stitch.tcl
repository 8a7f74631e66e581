# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ===========================================================================

read_db $::env(RESULTS_DIR)/5_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# The scan flops are read in a serpentine over horizontal bands of about
# 10 um, alternately west to east and east to west, and the walk is cut
# into chains of equal length, so that each link is short.
set band [expr {10 * $dbu}]
set walk {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend walk [list $row $key [$inst getName] $inst]
}
set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $walk]]] {
  lindex $entry 3
}]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set length [expr {([llength $walk] + $chains - 1) / $chains}]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# The RTL ties the scan outputs low. That tie and its buffers go, and each
# output port gets a buffer of its own behind the chain's last flop, which
# may also drive functional logic.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# SDFH has only QN, so every link inverts the shifted data. A register
# that nothing reads gets a net on its output for the link.
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lrange $walk [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_${chain}_$link"]
    }
    set previous [$output getNet]
    incr link
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $tied

  set net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set box [[lindex $flops end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $flops] flops"
}

# New cells join the supply nets by the grid's connection rules.
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/6_scan_stitch.odb
