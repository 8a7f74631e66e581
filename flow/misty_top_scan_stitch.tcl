# ===========================================================================
# misty_top_scan_stitch.tcl  Top scan chains through the slices
# ===========================================================================

read_db $::env(RESULTS_DIR)/5_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# The floorplan's regions have led global placement. They go before the
# chains and repair, because the placer keeps every cell outside a group
# out of its region, repair and clock buffers among them, and those would
# otherwise stand far from their loads.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------
# A flop's clock is the port at the root of its clock pin's net, traced
# back through clock gates, buffers and inverters.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      return [clock_root [[lindex $inputs 0] getNet]]
    }
    return [$inst getName]
  }
  return none
}

set flops [dict create clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from $root"
  }
  dict lappend flops $root $inst
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# Each half arm is walked from its outer end in towards the crossing, in
# bands of about 10 um across the arm, each band the other way round from
# the last. The walk takes the north arm, the west arm, the crossing, the
# east arm and the south arm in turn, and is then cut into chains of equal
# length, so that every link but a few is short.
set slices {}
foreach name {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  set inst [$block findInst $name]
  lappend slices $inst
  dict set slice_box $name [$inst getBBox]
}
set arm_west  [[dict get $slice_box u_slice_nw] xMax]
set arm_east  [[dict get $slice_box u_slice_ne] xMin]
set arm_south [[dict get $slice_box u_slice_sw] yMax]
set arm_north [[dict get $slice_box u_slice_nw] yMin]
set band      [expr {10 * $dbu}]

proc walk_of {insts} {
  global arm_west arm_east arm_south arm_north band
  set entries {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $arm_north} {
      set part 0
      set along  [expr {-$y}]
      set across $x
    } elseif {$x < $arm_west} {
      set part 1
      set along  $x
      set across $y
    } elseif {$x >= $arm_east} {
      set part 3
      set along  [expr {-$x}]
      set across $y
    } elseif {$y < $arm_south} {
      set part 4
      set along  $y
      set across $x
    } else {
      set part 2
      set along  [expr {-$y}]
      set across $x
    }
    set row [expr {int(floor(double($along) / $band))}]
    set key [expr {$row % 2 ? -$across : $across}]
    lappend entries [list $part $row $key [$inst getName] $inst]
  }
  set entries [lsort -index 3 $entries]
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  return [lmap entry $entries {lindex $entry 4}]
}

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------
# The RTL ties the scan outputs and the slices' scan inputs low. Those pins
# are taken off the tie, and a tie or buffer left without loads goes.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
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

# Takes a pin off its net, and clears the net if that left it dead.
proc detach {term} {
  set net [$term getNet]
  $term disconnect
  if {$net ne "NULL"} {
    remove_dead_driver $net
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# SDFH has only QN, so every link inverts the shifted data. Each scan
# output port gets a buffer of its own at the port.
proc stitch {chain flops slices} {
  global block db
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  foreach slice $slices {
    set scan_in [$slice findITerm "scan_in\[$chain\]"]
    detach $scan_in
    $scan_in connect $previous

    set scan_out [$slice findITerm "scan_out\[$chain\]"]
    detach $scan_out
    set previous [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
    $scan_out connect $previous
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  detach $port
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $net
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 2 * $::dbu}]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $flops] flops, [llength $slices] slices"
}

# Chains 0 to 15 on clk, each through its own part of the top's flops and
# then chain i of every slice. Chains 16 and 17 on ctrl_clk.
set first 0
foreach {clock chains through} [list clk 16 $slices ctrl_clk 2 {}] {
  set walk   [walk_of [dict get $flops $clock]]
  set length [expr {([llength $walk] + $chains - 1) / $chains}]
  for {set i 0} {$i < $chains} {incr i} {
    set part [lrange $walk [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
    stitch [expr {$first + $i}] $part $through
  }
  incr first $chains
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/6_scan_stitch.odb
