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
# sites, rows and the inset come frozen from the block's settings
set row_height 0.27
set site_width 0.054
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# pin order
set handle [open $pin_order_file]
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
    and the die is [format %.1f $die_width] x [format %.1f $die_height] um; tighten the pitch of the pin order"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# macros
# the block's own script finds its macros by name and places them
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
source $macro_placement_file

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
