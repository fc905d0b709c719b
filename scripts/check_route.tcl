# usage: tclsh scripts/check_route.tcl ECO_TIMING.txt PENDING
# Fails on a router violation, an antenna violation, an unrouted net or negative slack on extracted wires,
# unless the pending list holds the sign-off item that covers it.

lassign $argv summary_file pending_file
if {$summary_file eq "" || $pending_file eq "" || ![info exists ::env(DESIGN)]} {
  puts stderr "usage: DESIGN=NAME tclsh scripts/check_route.tcl ECO_TIMING.txt PENDING"
  exit 2
}
set design $::env(DESIGN)
if {![file isfile $summary_file]} {
  puts stderr "check_route: $summary_file is missing, so the routed design is unchecked"
  exit 1
}

# pending keys
set pending {}
if {[file isfile $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
proc listed {item} {
  foreach key $::pending {
    if {[string match $key $item]} {
      return 1
    }
  }
  return 0
}

# the block after the change
set handle [open $summary_file]
set lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $lines "after the change"]
if {$start < 0} {
  puts stderr "check_route: $summary_file has no section 'after the change'"
  exit 1
}
set slack {}
set counts {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[regexp {^\s+(\w+)_(slow|fast)\s+setup\s+(\S+) ps\s+tns\s+\S+ ps\s+hold\s+(\S+) ps} $line -> mode corner setup hold]} {
    dict set slack setup/$mode/$corner $setup
    dict set slack hold/$mode/$corner $hold
  } elseif {[regexp {^(router violations|antenna violations|unrouted nets) (\d+)$} $line -> name count]} {
    dict set counts $name $count
  } elseif {[string match "Startpoint:*" $line]} {
    break
  }
}
if {[dict size $slack] != 8} {
  puts stderr "check_route: $summary_file gives slack for [dict size $slack] of 8 checks (setup and hold, two modes, two corners)"
  exit 1
}
foreach name {{router violations} {antenna violations} {unrouted nets}} {
  if {![dict exists $counts $name]} {
    puts stderr "check_route: $summary_file has no count of $name"
    exit 1
  }
}

# judgement
# each count or slack maps to the sign-off item that would fail with it
set failed 0
set items [dict create \
  {router violations} $design:routing:rules/* \
  {antenna violations} $design:antenna:* \
  {unrouted nets} $design:routing:opens]
dict for {name item} $items {
  set count [dict get $counts $name]
  if {$count == 0} {
    puts "check_route: $name 0"
  } elseif {[listed $item]} {
    puts "check_route: $name $count, pending as $item"
  } else {
    puts "check_route: FAIL, $name $count"
    incr failed
  }
}
dict for {check value} $slack {
  if {$value != "INF" && $value < 0} {
    if {[listed $design:slack:$check]} {
      puts "check_route: $check slack $value ps, pending as $design:slack:$check"
    } else {
      puts "check_route: FAIL, $check slack $value ps"
      incr failed
    }
  } else {
    puts "check_route: $check slack $value ps"
  }
}
if {$failed > 0} {
  exit 1
}
puts "check_route: PASS"
