# usage: tclsh tests/equiv/break_gate.tcl NETLIST PORT_BIT OUTPUT
# Copies a netlist with the buffer that drives one output port bit turned into an inverter.
lassign $argv netlist port output

set handle [open $netlist]
set text [read $handle]
close $handle

# instance whose output pin drives the port bit
set pin [string first ".Y($port)" $text]
if {$pin < 0} {
  puts stderr "break_gate: no cell output drives $port"
  exit 1
}
set start [string last "\n " $text $pin]
while {$start > 0 && [string index $text [expr {$start + 2}]] eq " "} {
  set start [string last "\n " $text [expr {$start - 1}]]
}
if {![regexp {\A\n (\S+) (\S+) } [string range $text $start [expr {$start + 400}]] -> cell name]} {
  puts stderr "break_gate: the driver of $port was not found"
  exit 1
}
if {![regexp {^BUFx\d+f?_(ASAP7_75t_\w+)$} $cell -> suffix]} {
  puts stderr "break_gate: $port is driven by $cell, not by a buffer"
  exit 1
}

set cell_start [expr {$start + 2}]
set text [string replace $text $cell_start [expr {$cell_start + [string length $cell] - 1}] INVx2_$suffix]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "break_gate: $name ($cell) driving $port is now an INVx2_$suffix"
