# ===========================================================================
# scan_chains.tcl  Scan chain lengths and polarity traced in a netlist
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/check_report.tcl

set design      $::env(CHECK_DESIGN)
set chains_file $::env(CHECK_CHAINS_FILE)

check "design" {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
  link_design $design
  list 1 "$design, flat"
}
if {$failures > 0} {
  finish "Scan chain trace of $design"
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
# Buffers pass the scan data, inverters invert it, other cells stop it.
set kinds {}
proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set lib_cell [get_lib_cells -quiet */$name]
    set kind other
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} { set kind buffer }
    if {$lib_cell ne "" && [get_property $lib_cell is_inverter]} { set kind inverter }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way (mod 2)
proc scan_loads {start_net} {
  set loads {}
  set pending [list [list $start_net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $parity]
        continue
      }
      switch [kind_of [$inst getMaster]] {
        buffer   { lappend pending [list [output_net $inst] $parity] }
        inverter { lappend pending [list [output_net $inst] [expr {1 - $parity}]] }
      }
    }
  }
  return $loads
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Each chain is followed from scan_in[i] through the SI pins to a scan
# output. A flop with only QN inverts the data it shifts.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set on_chain {}
set expected {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  check "trace chain $chain" {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set parity 0
    set owners {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "[llength $loads] scan loads after $length flops"
      }
      lassign [lindex $loads 0] kind object inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} { error "ends at $object" }
        break
      }
      if {[dict exists $on_chain [$object getId]]} {
        error "meets [$object getName] a second time"
      }
      dict set on_chain [$object getId] $chain
      incr length
      set parts [split [$object getName] /]
      set owner [expr {[llength $parts] > 1 ? [lindex $parts 0] : $design}]
      if {[lindex $owners end] ne $owner} { lappend owners $owner }
      if {[[$object getMaster] findMTerm QN] ne "NULL"} {
        set parity [expr {1 - $parity}]
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
    }
    dict set expected $chain [list $length $parity]
    list [expr {$length > 0}] [format "%d flops, %s, through %s" \
      $length [expr {$parity ? "inverting" : "not inverting"}] [join $owners {, }]]
  }
}

# ---------------------------------------------------------------------------
# Expected lengths for the simulation
# ---------------------------------------------------------------------------
# One hexadecimal word a chain, twice the length plus the polarity
check "chains file" {
  if {[dict size $expected] != $chain_count || $chain_count == 0} {
    error "[dict size $expected] of $chain_count chains traced"
  }
  set channel [open $chains_file w]
  dict for {chain figures} $expected {
    lassign $figures length parity
    puts $channel [format "%x" [expr {2 * $length + $parity}]]
  }
  close $channel
  list 1 "$chain_count chains, [dict size $on_chain] flops, in [file tail $chains_file]"
}

finish "Scan chain trace of $design"
