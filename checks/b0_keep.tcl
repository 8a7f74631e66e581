# ===========================================================================
# b0_keep.tcl  Macros and power grid of B0 against A0
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set level $::env(CHECK_LEVEL)
set supply_nets {VDD VSS}

# Differences listed of each side when a group differs
set shown_differences 10

# ---------------------------------------------------------------------------
# Listing of a database
# ---------------------------------------------------------------------------
# Macros are the block instances (SRAMs, and the slices at the top).
# Special wiring is every wire and via of the supply nets, coordinates
# in database units. Each group is a dictionary of items and their count.
proc layout_items {path revision} {
  if {$path eq ""} { error "no $revision database given" }
  if {![file readable $path]} { error "cannot read $path" }
  read_db $path
  set block [ord::get_db_block]
  set items [dict create macros {}]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict set items macros [list [$inst getName] [$master getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]] 1
  }

  foreach name $::supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in [file tail $path]" }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          set via_name [$via getName]
        } else {
          set layer    [[$box getTechLayer] getName]
          set via_name -
        }
        dict incr shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          $via_name [$box getWireShapeType]]
      }
    }
    dict set items $name $shapes
  }

  ord::clear
  return $items
}

check "databases" {
  set start [layout_items $::env(CHECK_START) A0]
  set final [layout_items $::env(CHECK_DATABASE) B0]
  list 1 "[file tail $::env(CHECK_START)] (A0) and [file tail $::env(CHECK_DATABASE)] (B0)"
}
if {$failures > 0} {
  finish "Macro and grid check of $level"
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# Items of the A0 start that B0 lacks, and those that B0 adds, each with
# the number of copies
proc differences {before after} {
  set count $after
  dict for {item copies} $before { dict incr count $item [expr {-$copies}] }
  set lost  {}
  set added {}
  dict for {item copies} $count {
    if {$copies < 0} { lappend lost  [list $item [expr {-$copies}]] }
    if {$copies > 0} { lappend added [list $item $copies] }
  }
  list [lsort -index 0 $lost] [lsort -index 0 $added]
}

proc total {items} {
  set sum 0
  foreach {item copies} $items { incr sum $copies }
  return $sum
}

# One check of a group. The first difference goes on the result line and
# the first few of each side below it.
proc compare {name group describe} {
  global start final
  set before [dict get $start $group]
  set after  [dict get $final $group]
  lassign [differences $before $after] lost added
  set listing {}

  check $name {
    if {[dict size $before] == 0} {
      list 0 "none found in the A0 start"
    } elseif {[llength $lost] + [llength $added] == 0} {
      list 1 "[total $before] the same in both, [$describe $before]"
    } else {
      set first [lindex [concat $lost $added] 0 0]
      set side  [expr {[llength $lost] > 0 ? "A0" : "B0"}]
      foreach {label items} [list "A0 only" $lost "B0 only" $added] {
        foreach entry [lrange $items 0 [expr {$::shown_differences - 1}]] {
          lassign $entry item copies
          lappend listing [format "      %-8s %s%s" $label $item \
            [expr {$copies > 1 ? " (x$copies)" : ""}]]
        }
      }
      list 0 [format "%d of %d in A0 not kept, %d new in B0, first %s only: %s" \
        [total [join $lost]] [total $before] [total [join $added]] $side $first]
    }
  }
  foreach line $listing { puts $line }
}

proc macro_summary {items} {
  set masters {}
  dict for {item copies} $items { dict incr masters [lindex $item 1] $copies }
  set parts {}
  dict for {master copies} [lsort -stride 2 $masters] { lappend parts "$copies $master" }
  join $parts ", "
}

proc wiring_summary {items} {
  set wires 0
  set vias  0
  set layers {}
  dict for {item copies} $items {
    lassign $item layer
    if {[lindex $item 5] eq "-"} {
      incr wires $copies
      dict set layers $layer 1
    } else {
      incr vias $copies
    }
  }
  format "%d wires on %s, %d vias" $wires [join [lsort -dictionary [dict keys $layers]]] $vias
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
compare "macros" macros macro_summary

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
foreach net $supply_nets {
  compare "$net wiring" $net wiring_summary
}

finish "Macro and grid check of $level"
