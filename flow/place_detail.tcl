source flow/common.tcl
source $margins_file
read_sdc $func_sdc
free_scan_enable {""}
estimate_parasitics -placement

# repair
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $place_setup_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement

# reports
estimate_parasitics -placement
set handle [open $report_dir/place_timing.txt w]
puts $handle [format "worst slack, slow corner: %.1f ps" [worst_slack -max -corner slow]]
puts $handle [format "total negative slack, slow corner: %.1f ps" [total_negative_slack -max -corner slow]]
puts $handle [format "worst hold slack, fast corner: %.1f ps" [worst_slack -min -corner fast]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} >> $report_dir/place_timing.txt
report_design_area > $report_dir/place_area.txt

write_db $level_dir/3_3_place.odb
write_def $level_dir/3_3_place.def
