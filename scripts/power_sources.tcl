# usage: tclsh scripts/power_sources.tcl FINAL.def OUTPUT.toml

lassign $argv def_file output_file
if {$def_file eq "" || $output_file eq "" || ![info exists ::env(BLOCK_SETTINGS)]} {
  puts stderr "usage: BLOCK_SETTINGS=FILE tclsh scripts/power_sources.tcl FINAL.def OUTPUT.toml"
  exit 2
}

# bump array of the chip over the block
# pads of the block's size and pitch, the VDD array centred on the block and VSS offset from it by half a pitch
# in both directions; only pads that lie wholly over the die count
source $::env(BLOCK_SETTINGS)
set pad_size $bump_size
set pad_pitch $bump_pitch
set nets {VDD VSS}
set strap_layer M9

set handle [open $def_file]
set text [read $handle]
close $handle

if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu]} {
  puts stderr "power_sources: $def_file has no UNITS line"
  exit 1
}
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
  puts stderr "power_sources: $def_file has no rectangular DIEAREA"
  exit 1
}
lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] die_x0 die_y0 die_x1 die_y1

# straps of each supply net on the top layer, as {x y_low y_high half_width}
set start [string first "\nSPECIALNETS" $text]
set end [string first "\nEND SPECIALNETS" $text]
if {$start < 0 || $end < 0} {
  puts stderr "power_sources: $def_file has no SPECIALNETS section"
  exit 1
}
set straps [dict create]
set net ""
foreach line [split [string range $text $start $end] "\n"] {
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net $name
  }
  if {$net ni $nets} {
    continue
  }
  set pattern "(?:ROUTED|NEW)\\s+$strap_layer\\s+(\\d+)\\s+\\+\\s+SHAPE\\s+STRIPE\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+\\(\\s*(\\S+)\\s+(\\S+)\\s*\\)"
  if {[regexp $pattern $line -> width xa ya xb yb]} {
    if {$xb eq "*"} {
      set xb $xa
    }
    if {$yb eq "*"} {
      set yb $ya
    }
    if {$xa != $xb} {
      puts stderr "power_sources: a $strap_layer strap of $net runs east-west, and the feed points assume straps that run north-south"
      exit 1
    }
    dict lappend straps $net [list [expr {double($xa) / $dbu}] [expr {double(min($ya, $yb)) / $dbu}] \
      [expr {double(max($ya, $yb)) / $dbu}] [expr {double($width) / $dbu / 2}]]
  }
}
foreach net $nets {
  if {![dict exists $straps $net]} {
    puts stderr "power_sources: $net has no $strap_layer strap in $def_file"
    exit 1
  }
}

# one feed point on every strap of the pad's net that runs under the pad, level with the pad's centre
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]
set half [expr {$pad_size / 2}]
set points [dict create]
foreach net $nets offset {0.0 0.5} {
  set origin_x [expr {$centre_x + $offset * $pad_pitch}]
  set origin_y [expr {$centre_y + $offset * $pad_pitch}]
  set first_i [expr {int(ceil(($die_x0 + $half - $origin_x) / $pad_pitch))}]
  set last_i [expr {int(floor(($die_x1 - $half - $origin_x) / $pad_pitch))}]
  set first_j [expr {int(ceil(($die_y0 + $half - $origin_y) / $pad_pitch))}]
  set last_j [expr {int(floor(($die_y1 - $half - $origin_y) / $pad_pitch))}]
  dict set points $net {}
  for {set j $first_j} {$j <= $last_j} {incr j} {
    set pad_y [expr {$origin_y + $j * $pad_pitch}]
    for {set i $first_i} {$i <= $last_i} {incr i} {
      set pad_x [expr {$origin_x + $i * $pad_pitch}]
      foreach strap [lsort -real -index 0 [dict get $straps $net]] {
        lassign $strap x y_low y_high half_width
        if {$x + $half_width > $pad_x - $half && $x - $half_width < $pad_x + $half && $pad_y >= $y_low && $pad_y <= $y_high} {
          dict lappend points $net [list $x $pad_y]
        }
      }
    }
  }
  if {[llength [dict get $points $net]] == 0} {
    puts stderr "power_sources: no $net pad lies over a $strap_layer strap of $net"
    exit 1
  }
}

set handle [open $output_file w]
puts $handle "# written by scripts/power_sources.tcl from the final DEF (make power-sources), not by hand"
puts $handle "# feed points of the static drop analysis: one on every $strap_layer strap under each bump pad of its net"
puts $handle "\[power\]"
foreach net $nets {
  puts $handle "sources.$net = \["
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $handle [format "  \[\"%s\", %.3f, %.3f\]," $strap_layer $x $y]
  }
  puts $handle "\]"
}
close $handle
puts "power_sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points in $output_file"
