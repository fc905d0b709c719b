source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# area of the netlist, each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline
# Frozen at RTL freeze, so that no resynthesis or ECO moves the die. The synthesized cells, flops at scan size,
# and the macros came to about 19,000 um2, which at the starting utilization of 62% asks for 30,650 um2 of core
# twice as tall as wide: 2,282 sites by 921 rows (30,643 um2), inset by four rows on every side.
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_sites 2282
set core_rows 921
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# pin order
set handle [open doc/pin_order.csv]
set pin_rows {}
foreach line [lrange [split [string trim [read $handle]] "\n"] 2 end] {
  lappend pin_rows [split $line ,]
}
close $handle
set pin_end {west 0.0 north 0.0}
foreach row $pin_rows {
  lassign $row pin edge group layer offset
  dict set pin_end $edge [expr {max([dict get $pin_end $edge], $offset)}]
}
if {[dict get $pin_end west] + 1.0 > $die_height || [dict get $pin_end north] + 1.0 > $die_width} {
  error "the pins need [dict get $pin_end west] um of the west edge and [dict get $pin_end north] um of the north edge,\
    and the die is [format %.1f $die_width] x [format %.1f $die_height] um; tighten the pitch in flow/pin_order.tcl"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# macros by name
proc snap {value step direction} {
  set units [expr {$value / $step}]
  set units [expr {$direction eq "down" ? floor($units + 1e-6) : ceil($units - 1e-6)}]
  return [expr {$units * $step}]
}
proc place_macro_at {inst x y} {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
set stride {}
set context {}
set buffer {}
foreach inst $macros {
  set name [string map {/ . \\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_stride\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> bank] && $master eq "fakeregfile_128x64"} {
    dict set stride $bank $inst
  } elseif {[regexp {^u_context\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> bank] && $master eq "fakeregfile_128x64"} {
    dict set context $bank $inst
  } elseif {[regexp {^u_buffer\.g_bank\[(\d+)\]\.g_copy\[(\d+)\]\.u_sram\.u_macro$} $name -> bank copy] && $master eq "fakeregfile_64x64"} {
    dict set buffer $bank,$copy $inst
  } else {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $stride] != 8 || [dict size $context] != 4 || [dict size $buffer] != 6} {
  error "expected 8 stride, 4 context and 6 buffer macros, found [dict size $stride], [dict size $context] and [dict size $buffer]"
}

# macro origins sit on the M4 track step, so that their pins meet the tracks
set track_step 0.048
set macro_width [um [[[dict get $stride 0] getMaster] getWidth]]
set predictor_height [um [[[dict get $stride 0] getMaster] getHeight]]
set buffer_height [um [[[dict get $buffer 0,0] getMaster] getHeight]]
set core_mid_x [expr {$core_lx + $core_width / 2}]

# predictors: the east half in three columns and four rows, stride banks from the north, context banks south
# of them; the east column and the outer rows are flush with the core, and logic fills the gaps
set columns 3
set rows 4
set column_pitch [expr {($core_ux - $core_mid_x) / $columns}]
set row_pitch [expr {($core_height - $predictor_height) / ($rows - 1)}]
set predictors {}
foreach bank [lsort -integer [dict keys $stride]] {
  lappend predictors [dict get $stride $bank]
}
foreach bank [lsort -integer [dict keys $context]] {
  lappend predictors [dict get $context $bank]
}
set slot 0
foreach inst $predictors {
  set row [expr {$slot / $columns}]
  set column [expr {$slot % $columns}]
  set x [snap [expr {$core_mid_x + ($column + 1) * $column_pitch - $macro_width}] $track_step down]
  set y [expr {$core_uy - $predictor_height - $row * $row_pitch}]
  set y [snap $y $track_step [expr {$row == 0 ? "down" : "up"}]]
  place_macro_at $inst $x $y
  incr slot
}

# buffer: two columns (bank 0 west of bank 1) in the west half below the north quarter; the copies of each
# load pipe sit level with that pipe's pins, and the outer rows move apart where they would come closer to the
# middle row than the routing gap
set buffer_gap 10.0
set bank_x {0.30 0.62}
set pipe_y {}
foreach pipe {0 1 2} {
  set sum 0.0
  set count 0
  foreach row $pin_rows {
    lassign $row pin edge group layer offset
    if {$group eq "pipe$pipe"} {
      set sum [expr {$sum + $offset}]
      incr count
    }
  }
  dict set pipe_y $pipe [expr {$die_height - $sum / $count - $buffer_height / 2}]
}
set row_step [expr {$buffer_height + $buffer_gap}]
set middle [dict get $pipe_y 1]
set buffer_y [dict create \
  0 [expr {max([dict get $pipe_y 0], $middle + $row_step)}] \
  1 $middle \
  2 [expr {min([dict get $pipe_y 2], $middle - $row_step)}]]
set lift [expr {max(0.0, $core_ly - [dict get $buffer_y 2])}]
dict for {pipe y} $buffer_y {
  dict set buffer_y $pipe [snap [expr {$y + $lift}] $track_step up]
}
if {[dict get $buffer_y 0] + $buffer_height > $core_ly + 0.75 * $core_height} {
  error "the buffer macros reach into the north quarter"
}
dict for {key inst} $buffer {
  lassign [split $key ,] bank copy
  set x [snap [expr {$core_lx + [lindex $bank_x $bank] * $core_width / 2}] $track_step down]
  place_macro_at $inst $x [dict get $buffer_y $copy]
}

# keep-outs
# rows stop short of every macro, and soft blockages along the pin edges keep the escape routes free
set halo 1.08
set pin_channel 3.0
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {[um [$box xMin]] - $pin_channel}] [expr {[um [$box yMin]] - $halo}] \
    [um [$box xMin]] [expr {[um [$box yMax]] + $halo}]]
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins
# each pin moves to the nearest track of its layer, which the log would report once a pin
suppress_message PPL 70
foreach row $pin_rows {
  lassign $row pin edge group layer offset
  if {$edge eq "west"} {
    set location [list 0 [expr {$die_height - $offset}]]
  } else {
    set location [list $offset $die_height]
  }
  place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# report
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $handle [format "cells %.1f um2 (flops at scan size), macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $handle [format "%-48s %s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $handle

write_db $level_dir/2_1_floorplan.odb
