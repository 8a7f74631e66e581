# ===========================================================================
# equiv_netlist.tcl  Netlist copy for eqcheck without scan ports
# ===========================================================================

set source [open $::env(EQUIV_NETLIST)]
set text   [read $source]
close $source

set top    $::env(EQUIV_TOP)
set header "module\\s+$top\\s*\\((\[^;\]*)\\);"

# ---------------------------------------------------------------------------
# Removed outputs
# ---------------------------------------------------------------------------
# The RTL ties the scan outputs low and the reference leaves them out, so
# they leave the port list here too. Each one stays as a wire, because the
# chain's port buffer still drives it.
if {![regexp -indices $header $text match list]} {
  error "module $top not found in $::env(EQUIV_NETLIST)"
}
set ports [lmap port [split [string range $text {*}$list] ,] {string trim $port}]

foreach port $::env(EQUIV_REMOVED_PORTS) {
  set index [lsearch -exact $ports $port]
  if {$index < 0} {
    error "port $port not found on $top"
  }
  set ports [lreplace $ports $index $index]
  set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" \
    $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    error "output declaration of $port not found"
  }
}

regexp -indices $header $text match list
set text [string replace $text {*}$list [join $ports ",\n    "]]

# ---------------------------------------------------------------------------
# Tied block pins
# ---------------------------------------------------------------------------
# A hardened block is compared at its pins alone. The scan chains run
# through its scan inputs in the layout, while the RTL ties them low, so
# they are tied low here too. With scan_en held low no flop reads them.
foreach entry $::env(EQUIV_TIED_PINS) {
  lassign [split $entry /] cell pin
  set instances [regexp -all -indices -inline "\\n\\s*$cell\\s+\[^;\]*\\);" $text]
  if {[llength $instances] == 0} {
    error "no instance of $cell"
  }

  # Last first, so that the earlier ranges stay in place
  foreach range [lreverse $instances] {
    set instance [string range $text {*}$range]
    if {[regexp -indices "\\.$pin\\s*\\(\\{(\[^\}\]*)\\}\\)" $instance span bits]} {
      set width [llength [split [string range $instance {*}$bits] ,]]
      set tie   ".$pin\(\{$width\{1'b0\}\}\)"
    } elseif {[regexp -indices "\\.$pin\\s*\\(\[^()\]*\\)" $instance span]} {
      set tie   ".$pin\(1'b0\)"
    } else {
      error "pin $pin not found on an instance of $cell"
    }
    set instance [string replace $instance {*}$span $tie]
    set text [string replace $text {*}$range $instance]
  }
  puts "Tied $cell/$pin low on [llength $instances] instances"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
set copy [open $::env(EQUIV_COPY) w]
puts -nonewline $copy $text
close $copy
