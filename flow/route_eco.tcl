source flow/common.tcl
source $margins_file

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

# timing on extracted wires
# The timer takes the extraction only through a SPEF file; without it the reports mix in estimates. The
# constraints come after it: their port budgets count from the register nearest the mean clock arrival, and
# read on the estimate that register was one about 6 ps later at the fast corner than the one on extraction,
# which sign-off takes, so that the repair saw the inputs' hold paths 6 ps better than sign-off (run 36).
set summary $report_dir/eco_timing.txt
file delete $summary
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_3_eco_start.spef
read_spef $level_dir/5_3_eco_start.spef
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
free_scan_enable {func shift}
write_summary $summary "routed, before the change"

# every instance as it was, to count what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# The repair of routed timing differs from program to program, so it stands in a hook that make names.
if {![info exists ::env(ROUTE_REPAIR_HOOK)] || ![file isfile $::env(ROUTE_REPAIR_HOOK)]} {
  error "route_eco: ROUTE_REPAIR_HOOK names no script, so the routed design cannot be repaired"
}
unset_dont_use [tech_list hold_cells.txt]
source $::env(ROUTE_REPAIR_HOOK)
set_dont_use $dont_use
set block [ord::get_db_block]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}

# what is left
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.txt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# the router's patches are lost on extraction, so the database is written first
write_db $level_dir/5_3_eco.odb

# results
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_3_eco.spef
read_spef $level_dir/5_3_eco.spef
write_summary $summary "after the change"
set handle [open $summary a]
puts $handle "cells added, resized or moved $changed_cells"
puts $handle "router violations $violations"
puts $handle "antenna violations $antenna_violations"
puts $handle "unrouted nets $unrouted"
close $handle
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew capacitance fanout} >> $summary
report_checks -path_delay min -scenes func_fast -group_path_count 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
