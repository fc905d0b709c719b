#!/usr/bin/env tclsh

set limit_pct 32.0
set source ""
foreach word $argv {
  if {[string is double -strict $word]} {
    set limit_pct $word
  } else {
    set source $word
  }
}

set masters {}
if {$source eq "" && [info commands ::ord::get_db] ne ""} {
  set source "the loaded block"
  foreach inst [[[::ord::get_db] getChip] getBlock] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} elseif {$source eq ""} {
  puts stderr "usage: tclsh scripts/check_vt.tcl NETLIST.v|LAYOUT.def \[LIMIT_PCT\]"
  exit 2
} else {
  set in [open $source r]
  set text [read $in]
  close $in
  if {[string match *.def $source]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
      puts stderr "check_vt: $source has no COMPONENTS section"
      exit 1
    }
    set pattern {^\s*-\s+\S+\s+(\S+)}
    set text [string range $text $start $end]
  } else {
    set pattern {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(}
  }
  foreach {match master} [regexp -all -inline -line $pattern $text] {
    lappend masters $master
  }
}

# threshold by name suffix
array set count {LVT 0 SLVT 0 RVT 0 other 0}
set physical 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  switch -regexp -- $master {
    {_ASAP7_75t_L$} { incr count(LVT) }
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    {_ASAP7_75t_R$} { incr count(RVT) }
    default { incr count(other) }
  }
}

set total [expr {$count(LVT) + $count(SLVT) + $count(RVT)}]
if {$total == 0} {
  puts stderr "check_vt: no standard cell found in $source"
  exit 1
}

puts "cells by threshold in $source"
puts [format "%-6s %8s %7s" vt cells share]
foreach vt {LVT SLVT RVT} {
  puts [format "%-6s %8d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "not counted: $physical tap, fill and decap cells, $count(other) macros and other cells"

set slvt_pct [expr {100.0 * $count(SLVT) / $total}]
if {$slvt_pct > $limit_pct} {
  puts [format "FAIL: SLVT is %.1f%% of cells, over the limit of %.1f%%" $slvt_pct $limit_pct]
  exit 1
}
puts [format "PASS: SLVT is %.1f%% of cells, within %.1f%%" $slvt_pct $limit_pct]
