source flow/common.tcl

set block [ord::get_db_block]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# modes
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

# route
set started [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set minutes [expr {([clock seconds] - $started) / 60.0}]
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/route_antenna.txt]

# the bars over the macro pin columns served the router alone
foreach obstruction [$block getObstructions] {
  if {[$obstruction isExceptPGNetsObstruction] && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# the router's patches are lost on extraction, so the database is written first
write_db $level_dir/5_2_route.odb

# timing on extracted wires
# The timer takes the extraction only through a SPEF file; without it the reports mix in estimates.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_2_route.spef
read_spef $level_dir/5_2_route.spef
set handle [open $report_dir/route_timing.txt w]
puts $handle [format "detailed route: %.1f min, %d violations, %d antenna violations" $minutes $violations $antenna_violations]
foreach scene $scenes {
  puts $handle [format "  %-10s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $handle
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew capacitance fanout} \
  >> $report_dir/route_timing.txt
report_checks -path_delay min -scenes func_fast -group_path_count 3 >> $report_dir/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/route_timing.txt

if {$violations > 0} {
  puts "route_detail: $violations violations are left, see $report_dir/route_drc.rpt"
}
