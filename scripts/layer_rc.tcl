# unit rc as the flow sets it
# The settings are recorded as common.tcl and the files it sources make them, so that the table shows the values
# that the estimates use. RC_SCALE scales some of them for the check's bad case, as triples of layer pattern,
# quantity and factor, such as "M4 capacitance 1.1", and CHECK_NAME renames its table.
set flow_layer_rc {}
set flow_via_rc {}
set flow_wire_rc {}
set rc_scale [expr {[info exists ::env(RC_SCALE)] ? $::env(RC_SCALE) : ""}]
proc option_values {words} {
  set options {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -signal -data -fitted -redistribution_layer}} {
      dict set options $word 1
    } else {
      dict set options $word [lindex $words [incr i]]
    }
  }
  return $options
}
rename set_layer_rc flow_set_layer_rc
proc set_layer_rc {args} {
  set options [option_values $args]
  set name [expr {[dict exists $options -layer] ? [dict get $options -layer] : [dict get $options -via]}]
  foreach {pattern quantity factor} $::rc_scale {
    set position [lsearch -exact $args -$quantity]
    if {[string match $pattern $name] && $position >= 0} {
      lset args $position+1 [expr {[lindex $args $position+1] * $factor}]
    }
  }
  set options [option_values $args]
  foreach key {-resistance -capacitance} {
    if {[dict exists $options $key] && [dict exists $options -layer]} {
      dict set ::flow_layer_rc $name $key [dict get $options $key]
    } elseif {[dict exists $options $key]} {
      dict set ::flow_via_rc $name $key [dict get $options $key]
    }
  }
  flow_set_layer_rc {*}$args
}
rename set_wire_rc flow_set_wire_rc
proc set_wire_rc {args} {
  set options [option_values $args]
  if {[dict exists $options -layer]} {
    set values [dict get $::flow_layer_rc [dict get $options -layer]]
  } else {
    set values [dict filter $options key -resistance -capacitance]
  }
  foreach kind {signal clock} {
    if {[dict exists $options -$kind] || (![dict exists $options -signal] && ![dict exists $options -clock])} {
      dict set ::flow_wire_rc $kind $values
    }
  }
  flow_set_wire_rc {*}$args
}

source flow/common.tcl
set block [ord::get_db_block]
set layers {M2 M3 M4 M5 M6 M7}
set clock_layers {M5 M6 M7}
foreach layer $layers {
  if {![dict exists $flow_layer_rc $layer -resistance] || ![dict exists $flow_layer_rc $layer -capacitance]} {
    error "layer_rc: the flow sets no unit resistance and capacitance for $layer"
  }
}
foreach kind {signal clock} {
  if {![dict exists $flow_wire_rc $kind -resistance] || ![dict exists $flow_wire_rc $kind -capacitance]} {
    error "layer_rc: the flow sets no $kind wire resistance and capacitance"
  }
}

# extraction
# Extraction faults stop the check, because a net with an open or a short has no true resistance.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# wire length by layer and vias by cut layer
# The extraction keeps no shapes for its resistors, so each signal net gives one equation: its extracted
# resistance and capacitance against its length on each layer and its vias on each cut layer. Nets with a
# non-default rule are left out. Clock nets only weigh the clock layers for the clock wire values.
set decoder [odb::dbWireDecoder]
set path_ops {0 1 2 3}
set point_ops {4 5}
set via_ops {6 7}
set end_op 12
set rows {}
set routed_length {}
set clock_length {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set row {}
  set last {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $end_op} {
    if {$op in $path_ops} {
      set last {}
    } elseif {$op in $point_ops} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {[llength $last] > 0 && [lindex $last 2] eq $layer} {
        dict incr row $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y $layer]
    } elseif {$op in $via_ops} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr row "cut [[[$via getBottomLayer] getUpperLayer] getName]"
      lassign [$decoder getPoint] x y
      set last [list $x $y [[$decoder getLayer] getName]]
    }
  }
  if {$type eq "CLOCK"} {
    dict for {key value} $row {
      dict incr clock_length $key $value
    }
    continue
  }
  if {[dict size $row] == 0 || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }

  # OpenRCX keeps the ground part of a net and its couplings apart, and the timer counts the couplings as ground
  set resistance [$net getTotalResistance]
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  lappend rows [list $row $resistance $capacitance]
  dict for {key value} $row {
    dict incr routed_length $key $value
  }
}
set nets [llength $rows]
if {$nets == 0} {
  error "layer_rc: [file tail $input] has no routed signal nets"
}

# least squares
# Lengths are in database units until the end. Resistance is fitted against the lengths and the vias. Capacitance
# is fitted against the lengths alone, since the estimates give vias none. A net's capacitance varies with its
# neighbours along its length, so each net is weighted by the inverse of its length: the fitted layers then give
# the block's total capacitance. Without weights single layers move by up to 3%; weights by the inverse square
# length, which let the many short nets lead, move them by up to 15%.
proc least_squares {rows columns side} {
  set size [llength $columns]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j < $size} {incr j} {
      set normal($i,$j) 0.0
    }
    set right($i) 0.0
  }
  foreach item $rows {
    lassign $item row resistance capacitance
    set measured [expr {$side eq "r" ? $resistance : $capacitance}]
    set values {}
    set length 0
    foreach column $columns {
      set value [expr {[dict exists $row $column] ? double([dict get $row $column]) : 0.0}]
      lappend values $value
      if {![string match cut* $column]} {
        set length [expr {$length + $value}]
      }
    }
    set weight [expr {1.0 / max($length, 1.0)}]
    for {set i 0} {$i < $size} {incr i} {
      set weighted [expr {$weight * [lindex $values $i]}]
      if {$weighted == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $weighted * [lindex $values $j]}]
      }
      set right($i) [expr {$right($i) + $weighted * $measured}]
    }
  }

  # gaussian elimination with partial pivoting
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      if {abs($normal($i,$k)) > abs($normal($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($normal($pivot,$k)) < 1e-30} {
      error "layer_rc: the fit is singular at [lindex $columns $k]"
    }
    if {$pivot != $k} {
      for {set j 0} {$j < $size} {incr j} {
        lassign [list $normal($k,$j) $normal($pivot,$j)] normal($pivot,$j) normal($k,$j)
      }
      lassign [list $right($k) $right($pivot)] right($pivot) right($k)
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$normal($i,$k) / $normal($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($k,$j)}]
      }
      set right($i) [expr {$right($i) - $factor * $right($k)}]
    }
  }
  set solution {}
  for {set k [expr {$size - 1}]} {$k >= 0} {incr k -1} {
    set sum $right($k)
    for {set j [expr {$k + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $normal($k,$j) * [dict get $solution [lindex $columns $j]]}]
    }
    dict set solution [lindex $columns $k] [expr {$sum / $normal($k,$k)}]
  }
  return $solution
}
set columns [lsort [dict keys $routed_length]]
set metal_columns [lsearch -all -inline -not $columns cut*]
dict for {column value} [least_squares $rows $columns r] {
  set fit($column,r) $value
  set fit($column,c) 0.0
}
dict for {column value} [least_squares $rows $metal_columns c] {
  set fit($column,c) $value
}

# fitted values in the session's units, per micron
set dbu [$block getDbUnitsPerMicron]
set resistance_unit [sta::unit_scale resistance]
set capacitance_unit [expr {[sta::unit_scale capacitance] / 1e-15}]
set fitted_layers {}
foreach column $columns {
  if {$column in $layers} {
    dict set fitted_layers $column -resistance [expr {$fit($column,r) * $dbu / $resistance_unit}]
    dict set fitted_layers $column -capacitance [expr {$fit($column,c) * $dbu / $capacitance_unit}]
  }
}
foreach layer [dict keys $fitted_layers] {
  if {[dict get $fitted_layers $layer -resistance] <= 0 || [dict get $fitted_layers $layer -capacitance] <= 0} {
    error "layer_rc: the fit gives $layer no positive resistance and capacitance"
  }
}

# length-weighted means, of the signal layers by signal wire and of the clock layers by clock wire
proc weighted_mean {fitted lengths names} {
  set sums {-resistance 0.0 -capacitance 0.0}
  set total 0
  foreach name $names {
    if {[dict exists $fitted $name] && [dict exists $lengths $name]} {
      set length [dict get $lengths $name]
      foreach key {-resistance -capacitance} {
        dict set sums $key [expr {[dict get $sums $key] + [dict get $fitted $name $key] * $length}]
      }
      incr total $length
    }
  }
  if {$total == 0} {
    error "layer_rc: no routed wire on [join $names {, }]"
  }
  return [dict map {key sum} $sums {expr {$sum / $total}}]
}
set fitted_wire [dict create \
  signal [weighted_mean $fitted_layers $routed_length $layers] \
  clock [weighted_mean $fitted_layers $clock_length $clock_layers]]

# generated values for the flow
# LAYER_RC_WRITE names the file to write. The extraction takes each via's resistance from the value that the
# session sets for it, as neither the rules nor the LEF give one, so a fit only returns that value and the vias
# keep theirs. So do the layers without routed wire.
if {[info exists ::env(LAYER_RC_WRITE)]} {
  set source [expr {[info exists ::env(FIT_SOURCE)] && $::env(FIT_SOURCE) ne "" ? $::env(FIT_SOURCE) : ""}]
  set lines [list "# generated by make layer-rc-write, the fit of scripts/layer_rc.tcl to extraction of [file tail $input]$source" \
    "# layers M2 to M7 are fitted, the others and the vias keep the values set before" ""]
  foreach layer [lsort -dictionary [dict keys [dict merge $flow_layer_rc $fitted_layers]]] {
    set values [expr {[dict exists $fitted_layers $layer] ? [dict get $fitted_layers $layer] : [dict get $flow_layer_rc $layer]}]
    lappend lines [join [concat set_layer_rc -layer $layer [dict map {key value} $values {format %.5e $value}]]]
  }
  lappend lines ""
  foreach via [lsort -dictionary [dict keys $flow_via_rc]] {
    lappend lines [join [concat set_layer_rc -via $via [dict map {key value} [dict get $flow_via_rc $via] {format %.5e $value}]]]
  }
  lappend lines ""
  foreach kind {signal clock} {
    lappend lines [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $kind \
      [dict get $fitted_wire $kind -resistance] [dict get $fitted_wire $kind -capacitance]]
  }
  set handle [open $::env(LAYER_RC_WRITE) w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "layer_rc: wrote $::env(LAYER_RC_WRITE) from [file tail $input]"
}

# residuals of the fit and the block's totals
set squares {r 0.0 c 0.0}
set totals {r 0.0 c 0.0 flow_r 0.0 flow_c 0.0}
foreach item $rows {
  lassign $item row resistance capacitance
  set model {r 0.0 c 0.0 flow_r 0.0 flow_c 0.0}
  dict for {column value} $row {
    dict set model r [expr {[dict get $model r] + $fit($column,r) * $value}]
    dict set model c [expr {[dict get $model c] + $fit($column,c) * $value}]
    set cut [lindex $column 1]
    if {[string match cut* $column] && [dict exists $flow_via_rc $cut -resistance]} {
      dict set model flow_r [expr {[dict get $model flow_r] + [dict get $flow_via_rc $cut -resistance] * $resistance_unit * $value}]
    } elseif {[dict exists $flow_layer_rc $column -resistance] && [dict exists $flow_layer_rc $column -capacitance]} {
      set microns [expr {double($value) / $dbu}]
      dict set model flow_r [expr {[dict get $model flow_r] + \
        [dict get $flow_layer_rc $column -resistance] * $resistance_unit * $microns}]
      dict set model flow_c [expr {[dict get $model flow_c] + \
        [dict get $flow_layer_rc $column -capacitance] * $capacitance_unit * $microns}]
    }
  }
  foreach side {r c} measured [list $resistance $capacitance] {
    set relative [expr {([dict get $model $side] - $measured) / max($measured, 1e-9)}]
    dict set squares $side [expr {[dict get $squares $side] + $relative * $relative}]
  }
  foreach key {r c flow_r flow_c} value [list $resistance $capacitance [dict get $model flow_r] [dict get $model flow_c]] {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}

# table
set limit 5.0
set lines {}
set row_format "%-6s %10s %12s %12s %8s %12s %12s %8s"
set value_format "%-6s %10.0f %12.5e %12.5e %+8.1f %12.5e %12.5e %+8.1f"
lappend lines "layer rc of the flow against a fit to extraction, [file tail $input], $nets routed signal nets"
lappend lines [format $row_format layer length flow_r fitted_r error flow_c fitted_c error]
lappend lines [format $row_format "" um kohm/um kohm/um % fF/um fF/um %]
set failed {}
foreach layer $layers {
  if {![dict exists $fitted_layers $layer]} {
    lappend failed "$layer has no routed wire"
    lappend lines [format "%-6s %10s %12s" $layer 0 "no wire"]
    continue
  }
  set flow_r [dict get $flow_layer_rc $layer -resistance]
  set flow_c [dict get $flow_layer_rc $layer -capacitance]
  set fitted_r [dict get $fitted_layers $layer -resistance]
  set fitted_c [dict get $fitted_layers $layer -capacitance]
  set error_r [expr {100.0 * ($flow_r - $fitted_r) / $fitted_r}]
  set error_c [expr {100.0 * ($flow_c - $fitted_c) / $fitted_c}]
  lappend lines [format $value_format $layer [expr {double([dict get $routed_length $layer]) / $dbu}] \
    $flow_r $fitted_r $error_r $flow_c $fitted_c $error_c]
  if {abs($error_r) > $limit} {
    lappend failed [format "%s resistance %+.1f%%" $layer $error_r]
  }
  if {abs($error_c) > $limit} {
    lappend failed [format "%s capacitance %+.1f%%" $layer $error_c]
  }
}

# the placement estimate takes one value for signal wires and one for clock wires, so these are not judged
foreach kind {signal clock} names [list $layers $clock_layers] lengths [list $routed_length $clock_length] {
  set length 0
  foreach name $names {
    if {[dict exists $lengths $name]} {
      incr length [dict get $lengths $name]
    }
  }
  set flow_r [dict get $flow_wire_rc $kind -resistance]
  set flow_c [dict get $flow_wire_rc $kind -capacitance]
  set fitted_r [dict get $fitted_wire $kind -resistance]
  set fitted_c [dict get $fitted_wire $kind -capacitance]
  lappend lines [format "$value_format  %s" $kind [expr {double($length) / $dbu}] \
    $flow_r $fitted_r [expr {100.0 * ($flow_r - $fitted_r) / $fitted_r}] \
    $flow_c $fitted_c [expr {100.0 * ($flow_c - $fitted_c) / $fitted_c}] "(mean of [join $names {, }], not judged)"]
}

lappend lines ""
lappend lines "vias: the extraction takes their resistance from the flow's values, which the fit only returns"
lappend lines [format "%-6s %10s %12s %12s" via count flow_r fitted_r]
lappend lines [format "%-6s %10s %12s %12s" "" "" ohm ohm]
foreach column $columns {
  if {[string match cut* $column]} {
    set cut [lindex $column 1]
    set flow_r none
    if {[dict exists $flow_via_rc $cut -resistance]} {
      set flow_r [format %.2f [expr {[dict get $flow_via_rc $cut -resistance] * $resistance_unit}]]
    }
    lappend lines [format "%-6s %10d %12s %12.2f" $cut [dict get $routed_length $column] $flow_r $fit($column,r)]
  }
}
lappend lines ""
lappend lines [format "rms relative residual of the fit per net: resistance %.1f%%, capacitance %.1f%%" \
  [expr {100.0 * sqrt([dict get $squares r] / $nets)}] [expr {100.0 * sqrt([dict get $squares c] / $nets)}]]
lappend lines [format "flow values on the routed lengths against extraction, all nets: resistance %+.1f%%, capacitance %+.1f%%" \
  [expr {100.0 * ([dict get $totals flow_r] / [dict get $totals r] - 1)}] \
  [expr {100.0 * ([dict get $totals flow_c] / [dict get $totals c] - 1)}]]
lappend lines [format "limit %.0f%% per layer on M2 to M7: %s" $limit [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]]

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "layer_rc"}]
set handle [open $report_dir/$check_name.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failed] > 0 && ![info exists ::env(LAYER_RC_WRITE)]} {
  error "layer_rc: [join $failed {, }]"
}
