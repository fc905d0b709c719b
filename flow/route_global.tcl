source flow/common.tcl
source $margins_file

set block [ord::get_db_block]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# modes
# the scenes come before the constraints, so that the port budgets of both modes find the tree's mean arrival
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} kit_corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner $kit_corner]
    lappend scenes ${mode}_$corner
  }
}
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
free_scan_enable {func shift}

proc write_summary {file title} {
  set handle [open $file a]
  puts $handle $title
  foreach scene $::scenes {
    puts $handle [format "  %-10s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $handle
}

# layers
# Tree nets above the leaves stay on M5 to M7, as their estimate assumed.
# The adjustments follow the congestion map of a route without them. The block uses 19 to 35% of each layer,
# and the one tight zone is the channel between the west-edge pins and the buffer macros on the vertical
# layers. M2 and M3 lose most, since the router fills fewest of their tracks around the pins, and M6 loses
# none: its straps leave gcells of one to three tracks, where any cut takes a whole track.
set_routing_layers -signal $signal_layers -clock M5-M7

# macro pin escapes
# Each macro has its pins in one column on M4 at its west edge, 24 nm from its supply rails. A via from M5
# straight onto a pin lands on a rail and puts every pin of the macro on the one M5 track above the column,
# so signal wires are kept off M5 over the column and leave each pin westward on M4 first. The bars are
# taken out again after detailed routing.
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_low 1e12
  set pin_high -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_low [expr {min($pin_low, [[$iterm getBBox] xMin])}]
    set pin_high [expr {max($pin_high, [[$iterm getBBox] xMax])}]
  }
  if {$pin_high - $pin_low > round(0.1 * $dbu)} {
    error "the pins of [$inst getName] are not in one column"
  }
  if {$pin_low - [$box xMin] < [$box xMax] - $pin_high} {
    set strip [list [expr {$pin_low - round(0.012 * $dbu)}] [expr {$pin_low + round(0.1 * $dbu)}]]
  } else {
    set strip [list [expr {$pin_high - round(0.1 * $dbu)}] [expr {$pin_high + round(0.012 * $dbu)}]]
  }
  set bar [odb::dbObstruction_create $block $m5 [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]]
  $bar setExceptPGNetsObstruction
}
foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.20 M5 0.10 M6 0.0 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

# late nets
# The detailed router spaces the nets of late paths from their neighbours by itself, which the global-route
# estimate cannot foresee: in run 12 such paths came out up to 62 ps faster on extraction than estimated. The long
# nets of the late paths on a first route get the wider spacing as a rule instead, so that the second route, the
# estimate, the repair and the detailed router all work with it.
create_ndr -name late_spacing -spacing {M2:M7 *2}
set late_nets {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $late_net_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box getDX] + [$box getDY] >= $late_net_length * $dbu} {
      dict set late_nets $name 1
    }
  }
}
foreach name [dict keys $late_nets] {
  assign_ndr -ndr late_spacing -net $name
}
puts "route_global: [dict size $late_nets] late nets get twice the spacing"
global_route -congestion_report_file $report_dir/grt_congestion.rpt

# congestion map
# gcells at 80% of their tracks or more, in 10 um bins, north at the top; fully blocked gcells are left out
proc write_congestion_map {file layers} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set dbu [$block getDbUnitsPerMicron]
  set bin 10.0
  set columns [expr {int([lindex $xs end] / $dbu / $bin) + 1}]
  set rows [expr {int([lindex $ys end] / $dbu / $bin) + 1}]
  set handle [open $file w]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set counts {}
    set full 0
    set over 0
    set total_capacity 0.0
    set total_usage 0.0
    for {set i 0} {$i < [llength $xs]} {incr i} {
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        set total_capacity [expr {$total_capacity + $capacity}]
        set total_usage [expr {$total_usage + $usage}]
        if {$capacity <= 0} {
          continue
        }
        if {$usage > $capacity} {
          incr over
        }
        if {$usage >= 0.8 * $capacity && $usage != $capacity} {
          incr full
          dict incr counts [expr {int([lindex $xs $i] / $dbu / $bin)}],[expr {int([lindex $ys $j] / $dbu / $bin)}]
        }
      }
    }
    puts $handle [format "%s: usage %.1f%% of capacity, %d gcells at 80%% or more, %d over capacity" $name \
      [expr {100.0 * $total_usage / max(1, $total_capacity)}] $full $over]
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
      set line "  "
      for {set column 0} {$column < $columns} {incr column} {
        set count [expr {[dict exists $counts $column,$row] ? [dict get $counts $column,$row] : 0}]
        append line [expr {$count == 0 ? "." : min(9, $count / 30)}]
      }
      puts $handle $line
    }
  }
  close $handle
}
write_congestion_map $report_dir/grt_congestion_map.txt {M2 M3 M4 M5 M6 M7}

estimate_parasitics -global_routing
file delete $report_dir/grt_timing.txt
write_summary $report_dir/grt_timing.txt "after global route"

# repair
# Only the failing ends are mended here, a few cells at a time, because a repair of the whole block after
# the tree resizes most cells and moves hold on thousands of ends. Hold is mended where it misses by the
# router's estimate; the tree stage keeps the margin.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -few_cells
unset_dont_use [tech_list hold_cells.txt]
repair_timing -hold -hold_margin $grt_hold_margin -hold_missed_only
set_dont_use $dont_use
detailed_placement
check_placement
global_route -end_incremental

# antennas
# the kit has no diode cell, so any violation is cured with metal bridges
set antenna_violations [check_antennas -report_file $report_dir/grt_antenna.txt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  set antenna_violations [check_antennas -report_file $report_dir/grt_antenna.txt]
}

# reports
estimate_parasitics -global_routing
write_summary $report_dir/grt_timing.txt "after repair"
set handle [open $report_dir/grt_timing.txt a]
puts $handle "antenna violations: $antenna_violations"
puts $handle "late nets with twice the spacing: [dict size $late_nets]"
close $handle
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout} \
  >> $report_dir/grt_timing.txt
report_checks -path_delay min -scenes func_fast -group_path_count 3 >> $report_dir/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/grt_timing.txt
report_design_area >> $report_dir/grt_timing.txt

write_db $level_dir/5_1_grt.odb
