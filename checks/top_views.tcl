# ===========================================================================
# top_views.tcl  Top abstract and timing model against its layout
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set revision $::env(CHECK_REVISION)
set mode     $::env(CHECK_MODE)
set design   misty_top
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}

# The shift session compares the shift model's timing alone, and its
# results carry the mode in their names. The abstract and the layout pins
# are checked in the functional session.
set title  [expr {$mode eq "func" ? "Views of misty_top $revision" : "Views of misty_top $revision, shift mode"}]
set prefix [expr {$mode eq "func" ? "" : "shift "}]

proc layout_check {name body} {
  if {$::mode eq "func"} {
    uplevel 1 [list check $name $body]
  }
}

# Agreement of the SS model of either mode with the extracted top, ps.
# The model may take at most 1 ps from a margin, for the Liberty's
# rounding to 0.01 ps and the interpolation over load (0.3 ps measured).
# It may add up to 30 ps, because the model writer gives the AXI valid
# inputs more setup than the extracted top shows (5.8 ps in A0, up to
# 25.9 ps in other routed tops), with no cause found in the constraints,
# derates, case analysis or parasitics.
set optimistic_limit  1.0
set pessimistic_limit 30.0

# The SDC sets this load on every output, fF.
set output_load 10.0

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
set abstract_file $::env(CHECK_VIEW_LEF)
set model_file    $::env(CHECK_VIEW_LIB)
set netlist_file  $::env(CHECK_VIEW_NETLIST)
set spef_file     $::env(CHECK_VIEW_SPEF)
set def_file      $::env(CHECK_TOP_DEF)
set sdc_file      $::env(CHECK_SDC)

check "${prefix}files" {
  set missing {}
  foreach path [concat $abstract_file $model_file $netlist_file $spef_file \
                  $def_file $sdc_file $::env(CHECK_LIBS)] {
    if {![file isfile $path] || [file size $path] == 0} { lappend missing $path }
  }
  set measured "[llength $missing] missing or empty"
  if {[llength $missing] > 0} { append measured ", first [lindex $missing 0]" }
  list [expr {[llength $missing] == 0}] $measured
}
if {$failures > 0} {
  finish $title
}

proc unparsed {file number line} {
  error "unparsed line $number of [file tail $file]: [string trim $line]"
}

# Sides of the outline that a box touches, in microns
proc box_sides {box width height} {
  lassign $box x1 y1 x2 y2
  set sides {}
  if {$x1 < 0.0005}           { lappend sides west }
  if {$x2 > $width - 0.0005}  { lappend sides east }
  if {$y1 < 0.0005}           { lappend sides south }
  if {$y2 > $height - 0.0005} { lappend sides north }
  if {[llength $sides] == 0}  { lappend sides inside }
  return $sides
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Each pin keeps its direction, use, layers and boxes.
layout_check "abstract" {
  set lef_pins     {}
  set obstructions {}
  set section      ""
  set macro        ""
  set channel [open $abstract_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    switch -regexp -matchvar match -- $text {
      {^$} - {^#} - {^VERSION \S+ ;$} - {^BUSBITCHARS \S+ ;$} - {^DIVIDERCHAR \S+ ;$} -
      {^UNITS$} - {^DATABASE MICRONS \d+ ;$} - {^END UNITS$} - {^END LIBRARY$} -
      {^FOREIGN \S+( \S+ \S+)? ;$} - {^CLASS BLOCK ;$} - {^SYMMETRY [XY R90 ]+;$} -
      {^PORT$} - {^SHAPE \S+ ;$} {}
      {^ORIGIN 0 0 ;$} {}
      {^MACRO (\S+)$} {
        set macro [lindex $match 1]
      }
      {^SIZE (\S+) BY (\S+) ;$} {
        lassign [lrange $match 1 2] width height
      }
      {^PIN (\S+)$} {
        set pin     [string map {\\ {}} [lindex $match 1]]
        set section pin
        dict set lef_pins $pin [dict create direction "" use SIGNAL layers {} boxes {}]
      }
      {^DIRECTION (\S+) ;$} {
        dict set lef_pins $pin direction [lindex $match 1]
      }
      {^USE (\S+) ;$} {
        dict set lef_pins $pin use [lindex $match 1]
      }
      {^OBS$} {
        set section obstruction
      }
      {^LAYER (\S+) ;$} {
        set layer [lindex $match 1]
      }
      {^RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} {
        set box [lrange $match 1 4]
        if {$section eq "pin"} {
          dict with lef_pins $pin {
            lappend layers $layer
            lappend boxes  $box
          }
        } elseif {$section eq "obstruction"} {
          dict lappend obstructions $layer $box
        } else {
          unparsed $abstract_file $number $line
        }
      }
      {^END$} {
        if {$section eq "obstruction"} { set section "" }
      }
      {^END (\S+)$} {
        if {$section eq "pin" && [lindex $match 1] eq $pin} {
          set section ""
        } elseif {[lindex $match 1] ne $macro} {
          unparsed $abstract_file $number $line
        }
      }
      default {
        unparsed $abstract_file $number $line
      }
    }
  }
  close $channel

  if {$macro ne $design} {
    error "the abstract holds $macro, not $design"
  }
  set lef_width  $width
  set lef_height $height
  set lef_signal {}
  set lef_supply {}
  dict for {pin fields} $lef_pins {
    set use [dict get $fields use]
    set row [list [dict get $fields direction] [lsort -unique [dict get $fields layers]]]
    if {$use eq "SIGNAL" || $use eq "CLOCK"} {
      set sides {}
      foreach box [dict get $fields boxes] { lappend sides {*}[box_sides $box $width $height] }
      dict set lef_signal $pin [linsert $row end [lsort -unique $sides]]
    } else {
      dict set lef_supply $pin [list $use [lindex $row 1]]
    }
  }
  list 1 "[dict size $lef_signal] signal and [dict size $lef_supply] supply pins, $width x $height um"
}

# ---------------------------------------------------------------------------
# Layout pins
# ---------------------------------------------------------------------------
# Only the outline and the PINS section of the DEF are read.
layout_check "layout pins" {
  set def_pins  {}
  set units     ""
  set die       ""
  set statement {}
  set in_pins   0
  set channel [open $def_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {!$in_pins} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} continue
      if {[regexp {^DIEAREA (.*);} $line -> points]} {
        set die [regexp -all -inline {\-?\d+} $points]
        continue
      }
      if {[regexp {^PINS \d+ ;} $line]} { set in_pins 1 }
      continue
    }
    if {[string match "END PINS*" $line]} break
    lappend statement {*}[split [string trim $line]]
    if {[lindex $statement end] ne ";"} continue

    # One pin, from its dash to its semicolon
    set tokens [lsearch -all -inline -not -exact $statement ""]
    set statement {}
    if {[lindex $tokens 0] ne "-"} { unparsed $def_file $number $line }
    set pin    [string map {\\ {}} [lindex $tokens 1]]
    set fields [dict create direction "" use SIGNAL layers {} boxes {}]
    set port_boxes {}
    set i 2
    while {$i < [llength $tokens] - 1} {
      if {[lindex $tokens $i] ne "+"} { unparsed $def_file $number $line }
      set keyword [lindex $tokens [incr i]]
      switch -- $keyword {
        NET       { incr i 2 }
        SPECIAL   { incr i }
        PORT      { incr i }
        DIRECTION { dict set fields direction [lindex $tokens [incr i]]; incr i }
        USE       { dict set fields use [lindex $tokens [incr i]]; incr i }
        LAYER {
          set layer [lindex $tokens [incr i]]
          set box   [lmap k {2 3 6 7} { lindex $tokens [expr {$i + $k}] }]
          if {[lindex $tokens $i+1] ne "(" || [lindex $tokens $i+8] ne ")"} {
            unparsed $def_file $number $line
          }
          lappend port_boxes [list $layer $box]
          incr i 9
        }
        PLACED - FIXED - COVER {
          if {[lindex $tokens $i+1] ne "(" || [lindex $tokens $i+4] ne ")"} {
            unparsed $def_file $number $line
          }
          lassign [lmap k {2 3 5} { lindex $tokens [expr {$i + $k}] }] x y orientation
          if {$orientation ne "N"} {
            error "pin $pin has orientation $orientation, which this check does not turn"
          }
          foreach port_box $port_boxes {
            lassign $port_box layer box
            lassign $box x1 y1 x2 y2
            dict lappend fields layers $layer
            dict lappend fields boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
          set port_boxes {}
          incr i 6
        }
        default { unparsed $def_file $number $line }
      }
    }
    dict set def_pins $pin $fields
  }
  close $channel
  if {!$in_pins || $units eq "" || [llength $die] < 4} {
    error "no PINS section, units or outline in [file tail $def_file]"
  }

  lassign $die die_x1 die_y1 die_x2 die_y2
  set def_width  [expr {double($die_x2 - $die_x1) / $units}]
  set def_height [expr {double($die_y2 - $die_y1) / $units}]
  set def_signal {}
  set def_supply {}
  dict for {pin fields} $def_pins {
    set use    [dict get $fields use]
    set layers [lsort -unique [dict get $fields layers]]
    if {$use eq "SIGNAL" || $use eq "CLOCK"} {
      set sides {}
      foreach box [dict get $fields boxes] {
        set microns [lmap value $box origin [list $die_x1 $die_y1 $die_x1 $die_y1] {
          expr {double($value - $origin) / $units}
        }]
        lappend sides {*}[box_sides $microns $def_width $def_height]
      }
      dict set def_signal $pin [list [dict get $fields direction] $layers [lsort -unique $sides]]
    } else {
      dict set def_supply $pin [list $use $layers]
    }
  }
  list 1 "[dict size $def_signal] signal and [dict size $def_supply] supply pins, $def_width x $def_height um"
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# Pins with their direction and capacitance, supply pins, table templates
# and the timing groups of each pin with their tables. The model writer
# marks the early one of each pair of output arcs with an sdf_cond.
check "${prefix}model" {
  set templates {}
  set lib_pins  {}
  set lib_pg    {}
  set arcs      {}
  set cells     {}
  set stack     {}
  set pending   ""
  set channel [open $model_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]

    # A complex attribute over several lines is gathered first.
    if {$pending ne ""} {
      append pending $text
      if {[string match {*\\} $text]} {
        set pending [string range $pending 0 end-1]
        continue
      }
      if {![regexp {^(\w+)\s*\((.*)\)\s*;$} $pending -> name value]} {
        unparsed $model_file $number $line
      }
      set pending ""
    } elseif {$text eq "" || [regexp {^/\*.*\*/$} $text]} {
      continue
    } elseif {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $text -> group argument]} {
      set argument [string trim $argument "\" "]
      set parent   [lindex $stack end 0]
      lappend stack [list $group $argument]
      switch -- $group {
        library - type - bus {}
        lu_table_template { dict set templates $argument [dict create] }
        cell              { lappend cells $argument }
        pin {
          if {$parent ni {cell bus}} { unparsed $model_file $number $line }
          set pin $argument
          dict set lib_pins $pin [dict create direction "" capacitance 0.0]
        }
        pg_pin  { set pg $argument }
        timing  { set arc [dict create pin $pin related "" type "" early 0 tables {}] }
        cell_rise - cell_fall - rise_transition - fall_transition -
        rise_constraint - fall_constraint {
          set table [dict create template $argument]
        }
        default { unparsed $model_file $number $line }
      }
      continue
    } elseif {$text eq "\}"} {
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      switch -- $group {
        timing { lappend arcs $arc }
        cell_rise - cell_fall - rise_transition - fall_transition -
        rise_constraint - fall_constraint {
          dict set arc tables $group $table
        }
      }
      continue
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $text -> name value]} {
      set value  [string trim $value \"]
      set group  [lindex $stack end 0]
      switch -- $group/$name {
        pin/direction       { dict set lib_pins $pin direction $value }
        pin/capacitance     { dict set lib_pins $pin capacitance $value }
        pg_pin/pg_type      { dict set lib_pg $pg $value }
        timing/related_pin  { dict set arc related $value }
        timing/timing_type  { dict set arc type $value }
        timing/sdf_cond     { dict set arc early 1 }
        lu_table_template/variable_1 -
        lu_table_template/variable_2 {
          dict set templates [lindex $stack end 1] $name $value
        }
      }
      continue
    } elseif {[regexp {^(\w+)\s*\((.*),\s*\\$} $text -> name value]} {
      set pending "$name\($value,"
      continue
    } elseif {![regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> name value]} {
      unparsed $model_file $number $line
    }

    # Complex attributes: indices and values
    set rows  [lmap row [regexp -all -inline {"[^"]*"} $value] { split [string trim $row \"] , }]
    set group [lindex $stack end 0]
    if {$name in {index_1 index_2}} {
      if {$group eq "lu_table_template"} {
        dict set templates [lindex $stack end 1] $name [lindex $rows 0]
      } elseif {[info exists table]} {
        dict set table $name [lindex $rows 0]
      }
    } elseif {$name eq "values" && [info exists table]} {
      dict set table values $rows
    }
  }
  close $channel
  if {$pending ne "" || [llength $stack] > 0} {
    error "[file tail $model_file] ends inside a group"
  }
  if {$cells ne [list $design]} {
    error "the model holds the cells {$cells}, not $design alone"
  }
  list 1 "[dict size $lib_pins] pins, [dict size $lib_pg] supply pins, [llength $arcs] timing groups"
}

# Value of a model table at the given values of its variables
proc axis_position {index x} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} { return {0 0.0} }
  set i 0
  while {$i < $last - 1 && $x > [lindex $index $i+1]} { incr i }
  set low  [lindex $index $i]
  set high [lindex $index $i+1]
  list $i [expr {($x - $low) / ($high - $low)}]
}

proc table_value {table point} {
  set name [dict get $table template]
  set rows [dict get $table values]
  if {$name eq "scalar"} { return [lindex $rows 0 0] }
  set template [dict get $::templates $name]
  set axes {}
  foreach n {1 2} {
    if {![dict exists $template variable_$n]} continue
    set variable [dict get $template variable_$n]
    if {![dict exists $point $variable]} { error "table variable $variable not known" }
    set index [expr {[dict exists $table index_$n] ? [dict get $table index_$n]
                                                   : [dict get $template index_$n]}]
    lappend axes [axis_position $index [dict get $point $variable]]
  }
  if {[llength $axes] == 1} { set axes [linsert $axes 0 {0 0.0}] }
  lassign $axes row column
  lassign $row i fi
  lassign $column j fj
  set value 0.0
  foreach di {0 1} wi [list [expr {1 - $fi}] $fi] {
    foreach dj {0 1} wj [list [expr {1 - $fj}] $fj] {
      if {$wi * $wj != 0} {
        set value [expr {$value + $wi * $wj * [lindex $rows $i+$di $j+$dj]}]
      }
    }
  }
  return $value
}

# ---------------------------------------------------------------------------
# Extracted top
# ---------------------------------------------------------------------------
set before $failures
check "${prefix}netlist" {
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_verilog $netlist_file
  link_design $design
  set net_pins {}
  foreach port [get_ports *] {
    dict set net_pins [get_full_name $port] [string toupper [get_property $port direction]]
  }
  list 1 "$design with [dict size $net_pins] ports"
}
if {$failures > $before} {
  finish $title
}

# A driver counts only where its net has a load: unused outputs and
# unread ports carry no parasitics.
check "${prefix}parasitics" {
  read_spef $spef_file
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
  if {[llength $missing] > 0} { append measured ", first [lindex $missing 0]" }
  list [expr {$section ne "" && [llength $missing] == 0}] $measured
}

# The SDC takes its port budgets from the mean register arrival, so it is
# read after the parasitics. The functional check times the west and north
# interfaces. The shift check times every port that the shift SDC gives a
# delay, with the scan enable freed as in the shift model.
check "${prefix}constraints" {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} {
    set groups {west_inputs west_outputs north_inputs north_outputs}
  } else {
    set groups {core_inputs core_outputs control_inputs control_outputs}
  }
  foreach name $groups {
    if {![info exists ::$name]} { error "the SDC defines no $name" }
  }
  if {$mode eq "func"} {
    set interfaces [dict create \
      west  [lmap port [concat $::west_inputs $::west_outputs] { get_full_name $port }] \
      north [lmap port [concat $::north_inputs $::north_outputs] { get_full_name $port }]]
    set interface_inputs  [concat $::west_inputs $::north_inputs]
    set interface_outputs [concat $::west_outputs $::north_outputs]
    set interface_names   [concat {*}[dict values $interfaces]]
    list 1 "[llength [dict get $interfaces west]] west and [llength [dict get $interfaces north]] north ports"
  } else {
    unset_case_analysis [get_ports scan_en]
    set interface_inputs  [concat $::core_inputs $::control_inputs]
    set interface_outputs [concat $::core_outputs $::control_outputs]
    set interface_names   [lmap port [concat $interface_inputs $interface_outputs] { get_full_name $port }]
    list 1 "[llength $interface_inputs] inputs and [llength $interface_outputs] outputs"
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Rows of two pin tables that differ, by name
proc differences {first second} {
  set rows {}
  foreach pin [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
    set one   [expr {[dict exists $first $pin]  ? [dict get $first $pin]  : "none"}]
    set other [expr {[dict exists $second $pin] ? [dict get $second $pin] : "none"}]
    if {$one ne $other} { lappend rows "$pin {$one} against {$other}" }
  }
  return $rows
}

proc pin_result {rows count} {
  set measured "[llength $rows] of $count differ"
  if {[llength $rows] > 0} { append measured ", first [lindex $rows 0]" }
  list [expr {[llength $rows] == 0}] $measured
}

layout_check "abstract against layout" {
  pin_result [differences $lef_signal $def_signal] [dict size $def_signal]
}

layout_check "netlist against layout" {
  set def_directions [dict map {pin row} $def_signal { lindex $row 0 }]
  pin_result [differences $net_pins $def_directions] [dict size $def_signal]
}

check "${prefix}model against netlist" {
  set model_directions [dict map {pin fields} $lib_pins { string toupper [dict get $fields direction] }]
  pin_result [differences $model_directions $net_pins] [dict size $net_pins]
}

layout_check "supply pins" {
  set model_supply [dict map {pin type} $lib_pg {
    string map {primary_power POWER primary_ground GROUND} $type
  }]
  set lef_uses [dict map {pin row} $lef_supply { lindex $row 0 }]
  set rows [concat [differences $lef_supply $def_supply] [differences $lef_uses $model_supply]]
  pin_result $rows [dict size $def_supply]
}

layout_check "outline" {
  set same [expr {abs($lef_width - $def_width) < 0.0005 && abs($lef_height - $def_height) < 0.0005}]
  list $same "abstract $lef_width x $lef_height um, layout $def_width x $def_height um"
}

# Every routing layer up to the top's highest must be blocked over the
# whole outline.
layout_check "obstructions" {
  regexp {(\d+)$} $::env(CHECK_MAX_ROUTING_LAYER) -> highest
  set open {}
  for {set n 1} {$n <= $highest} {incr n} {
    set whole 0
    if {[dict exists $obstructions M$n]} {
      foreach box [dict get $obstructions M$n] {
        lassign $box x1 y1 x2 y2
        if {$x1 <= 0 && $y1 <= 0 && $x2 >= $lef_width && $y2 >= $lef_height} { set whole 1 }
      }
    }
    if {!$whole} { lappend open M$n }
  }
  list [expr {[llength $open] == 0}] "M1 to M$highest, open: [expr {[llength $open] ? [join $open ,] : {none}}]"
}

layout_check "interface sides" {
  set rows {}
  dict for {side ports} $interfaces {
    foreach port $ports {
      set placed [expr {[dict exists $def_signal $port] ? [lindex [dict get $def_signal $port] 2] : "none"}]
      if {$placed ne $side} { lappend rows "$port on $placed, not $side" }
    }
  }
  pin_result $rows [llength $interface_names]
}

# ---------------------------------------------------------------------------
# Timing of the ports
# ---------------------------------------------------------------------------
# The model counts from ports that switch at once, with its output arcs
# indexed by the load and the output pin's own capacitance. Its checks
# carry the constraints' derates and no uncertainty; its delays carry no
# derate, which the parent adds.

# Model values by {port clock kind edge}, kind being setup, hold, late or
# early. The interface ports hold checks and rising-edge arcs alone.
set before $failures
check "${prefix}model groups" {
  set expected   {}
  set unexpected {}
  foreach arc $arcs {
    set port [dict get $arc pin]
    if {$port ni $interface_names} continue
    set clock [dict get $arc related]
    switch -- [dict get $arc type] {
      setup_rising { set kind setup; set tables {rise rise_constraint fall fall_constraint} }
      hold_rising  { set kind hold;  set tables {rise rise_constraint fall fall_constraint} }
      rising_edge  {
        set kind   [expr {[dict get $arc early] ? "early" : "late"}]
        set tables {rise cell_rise fall cell_fall}
      }
      default {
        lappend unexpected "$port [dict get $arc type]"
        continue
      }
    }
    set capacitance [dict get $lib_pins $port capacitance]
    set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 \
                 input_net_transition 0.0 \
                 total_output_net_capacitance [expr {$capacitance + $output_load}]]
    foreach {edge table} $tables {
      if {[dict exists $arc tables $table]} {
        dict set expected [list $port $clock $kind $edge] \
          [table_value [dict get $arc tables $table] $point]
      }
    }
  }
  set measured "[dict size $expected] values, [llength $unexpected] other groups"
  if {[llength $unexpected] > 0} { append measured ", first [lindex $unexpected 0]" }
  list [expr {[llength $unexpected] == 0}] $measured
}

# Every scan port must stand in the shift model with its arcs: setup and
# hold at an input, late and early at an output.
if {$mode eq "shift"} {
  check "shift scan ports" {
    set kinds_found {}
    foreach key [dict keys $expected] {
      dict set kinds_found [lindex $key 0] [lindex $key 2] 1
    }
    set scan_ports [lsort [lmap port [get_ports {scan_in* scan_out* scan_en}] { get_full_name $port }]]
    set missing {}
    foreach port $scan_ports {
      if {![dict exists $lib_pins $port]} {
        lappend missing "$port pin"
        continue
      }
      set kinds [expr {[dict get $net_pins $port] eq "INPUT" ? {setup hold} : {late early}}]
      foreach kind $kinds {
        if {![dict exists $kinds_found $port $kind]} { lappend missing "$port $kind" }
      }
    }
    set measured "[llength $scan_ports] ports, [llength $missing] arcs or pins missing"
    if {[llength $missing] > 0} { append measured ", first [lindex $missing 0]" }
    list [expr {[llength $scan_ports] > 0 && [llength $missing] == 0}] $measured
  }
}
if {$failures > $before} {
  finish $title
}

# Values of the extracted top, each port timed alone against each clock
proc measure {kind} {
  set found {}
  foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    set period [get_property $clock period]
    if {$kind in {setup hold}} {
      set_input_delay 0 -clock $clock $::interface_inputs
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      foreach port $::interface_inputs {
        foreach edge {rise fall} {
          set path [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
          if {$path eq ""} continue
          set slack [get_property $path slack]
          set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
          dict set found [list [get_full_name $port] $source $kind $edge] $value
        }
      }
    } else {
      set_output_delay 0 -clock $clock $::interface_outputs
      set delay [expr {$kind eq "late" ? "max" : "min"}]
      foreach port $::interface_outputs {
        foreach edge {rise fall} {
          set path [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
          if {$path eq ""} continue
          dict set found [list [get_full_name $port] $source $kind $edge] [get_property $path arrival]
        }
      }
    }
  }
  return $found
}

# Differences between model and extracted top of one kind, counted as
# the margin that the model adds: a later setup or hold constraint, a
# later late arc or an earlier early arc
proc compare {kind measured} {
  set sign [expr {$kind eq "early" ? -1 : 1}]
  set pessimistic {0.0 none}
  set optimistic  {0.0 none}
  set count   0
  set missing {}
  foreach key [lsort -unique [concat [dict keys $::expected] [dict keys $measured]]] {
    if {[lindex $key 2] ne $kind} continue
    if {![dict exists $::expected $key] || ![dict exists $measured $key]} {
      set side [expr {[dict exists $::expected $key] ? "model only" : "layout only"}]
      lappend missing "$side [join [lreplace $key 2 2] /]"
      continue
    }
    incr count
    set added [expr {$sign * ([dict get $::expected $key] - [dict get $measured $key])}]
    set where [join [lreplace $key 2 2] /]
    if {$added > [lindex $pessimistic 0]}  { set pessimistic [list $added $where] }
    if {-$added > [lindex $optimistic 0]}  { set optimistic  [list [expr {-$added}] $where] }
  }
  set measured [format "%d arcs, model adds up to %.2f ps (%s) and takes up to %.2f ps (%s)" \
    $count {*}$pessimistic {*}$optimistic]
  if {[llength $missing] > 0} {
    append measured ", [llength $missing] without a match, first [lindex $missing 0]"
  }
  set passed [expr {$count > 0 && [llength $missing] == 0
                    && [lindex $pessimistic 0] <= $::pessimistic_limit
                    && [lindex $optimistic 0] <= $::optimistic_limit}]
  list $passed $measured
}

set_clock_uncertainty 0 [all_clocks]
check "${prefix}setup at SS" { compare setup [measure setup] }
check "${prefix}hold at SS"  { compare hold  [measure hold] }

unset_timing_derate
set_load $output_load $interface_outputs
check "${prefix}output late at SS"  { compare late  [measure late] }
check "${prefix}output early at SS" { compare early [measure early] }

finish $title
