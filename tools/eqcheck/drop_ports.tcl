#!/usr/bin/env tclsh
# ============================================================================
# drop_ports.tcl : netlist copy with some output ports made wires
# ============================================================================
#
# tclsh tools/eqcheck/drop_ports.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Only the first module, the top of a flat netlist, loses the ports
set open_at  [string first "(" $text [string first "module " $text]]
set close_at [string first ")" $text $open_at]
set names {}
foreach name [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ","] {
  lappend names [string trim $name]
}

foreach port $ports {
  set at [lsearch -exact $names $port]
  set pattern {(\n\s*)output(\s+(\[[^\]]*\]\s*)?}
  append pattern $port {\s*;)}
  set body [string range $text $close_at end]
  if {$at < 0 || ![regsub $pattern $body {\1wire\2} body]} {
    puts stderr "drop_ports.tcl: $port is no output of the first module in $source"
    exit 1
  }
  set names [lreplace $names $at $at]
  set text "[string range $text 0 $open_at][join $names {, }]$body"
  set close_at [string first ")" $text $open_at]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
