# one session for each database, and the routed session matches the endpoints by name and judges the margins
# MARGINS and CHECK_NAME give the bad case its own margins file and table, in place of the block's
source flow/common.tcl

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "stage_drift"}]
set work_dir $level_dir/stage_drift
file mkdir $work_dir
set endpoint_count 2000
set least_matched 95.0
set counted_share 0.15
set stages {
  cts          {placement    place_setup_margin "placement estimate, planned clocks"}
  route_global {"clock tree" cts_setup_margin   "placement estimate, propagated clocks"}
  route_detail {"global route" grt_setup_margin "global-route estimate"}
}

# setup slack of every constrained endpoint at the slow corner, the worst where it ends paths of several groups
proc write_endpoint_slacks {file title} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "stage_drift: $name has slack $slack"
    }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "stage_drift: no constrained endpoint in [file tail $::input]"
  }
  set handle [open $file w]
  puts $handle "# $title"
  dict for {name slack} $slacks {
    puts $handle [format "%s %.3f" $name $slack]
  }
  close $handle
  puts "stage_drift: [dict size $slacks] endpoints in $file"
}

proc read_endpoint_slacks {file} {
  set handle [open $file]
  set title [string range [gets $handle] 2 end]
  set slacks {}
  while {[gets $handle line] >= 0} {
    if {[scan $line "%s %f" name slack] != 2} {
      error "stage_drift: cannot read '$line' in $file"
    }
    dict set slacks $name $slack
  }
  close $handle
  return [list $title $slacks]
}

if {[dict exists $stages $stage]} {
  lassign [dict get $stages $stage] label margin_name parasitics
  if {$stage eq "route_detail"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  if {$stage ne "cts"} {
    set ::clock_tree_built 1
  }
  read_sdc $func_sdc
  if {$stage eq "cts"} {
    plan_clock_arrivals
  }
  write_endpoint_slacks $work_dir/$stage.txt "[file tail $input] (time [file mtime $input]), $parasitics"
  exit
}
if {$stage ne "routed"} {
  error "stage_drift: STAGE must be one of [dict keys $stages] or routed"
}

# margins
source $margins_file
foreach stage_name [dict keys $stages] {
  set margin_name [lindex [dict get $stages $stage_name] 1]
  if {![info exists $margin_name]} {
    error "stage_drift: $margins_file sets no $margin_name"
  }
}

# the stages' slacks, each from the database that the flow holds now
foreach stage_name [dict keys $stages] {
  set file $work_dir/$stage_name.txt
  set database $level_dir/[dict get $stage_inputs $stage_name]
  if {![file exists $file]} {
    error "stage_drift: $file is missing, so the session STAGE=$stage_name has not run"
  }
  lassign [read_endpoint_slacks $file] title slacks
  if {![regexp {time (\d+)} $title -> measured] || $measured != [file mtime $database]} {
    error "stage_drift: $file was measured on an older [file tail $database]"
  }
  set stage_slacks($stage_name) $slacks
  set stage_title($stage_name) $title
}

# extraction
# the timer takes the extracted wires through SPEF
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $work_dir/$check_name.spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set extracted_table $work_dir/extracted_$check_name.txt
write_endpoint_slacks $extracted_table "[file tail $input], extracted"
lassign [read_endpoint_slacks $extracted_table] extracted_title extracted_slacks
set worst [lrange [lsort -real -stride 2 -index 1 $extracted_slacks] 0 [expr {2 * $endpoint_count - 1}]]
if {[llength $worst] < 2 * $endpoint_count} {
  error "stage_drift: only [expr {[llength $worst] / 2}] constrained endpoints in [file tail $input]"
}

# loss per stage
# Only endpoints that end within 15% of the period count: an endpoint that ends with more slack never needed a
# margin, and its loss is mostly slack that the later repairs gave back for area.
set counted_limit [expr {$counted_share * [get_property [get_clocks $core_clock] period]}]
proc percentile {sorted share} {
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}
set lines {}
lappend lines "setup slack lost from each stage to extraction of [file tail $input], on its $endpoint_count worst endpoints there,\
slow corner, func"
lappend lines "Loss is a stage's slack less the extracted slack, in ps, over the endpoints matched by name that end with less"
lappend lines [format "than %.1f ps, %.0f%% of the period. A stage passes when its setup margin is at least its 95th-percentile\
loss and %.0f%% of the endpoints or more are matched." $counted_limit [expr {100 * $counted_share}] $least_matched]
lappend lines ""
set row_format "%-13s %-14s %-38s %8s %7s %7s %7s %7s %7s  %s"
lappend lines [format $row_format stage database parasitics matched counted mean p95 worst margin result]
set failed {}
foreach stage_name [dict keys $stages] {
  lassign [dict get $stages $stage_name] label margin_name parasitics
  set losses {}
  set matched 0
  foreach {name extracted_slack} $worst {
    if {[dict exists $stage_slacks($stage_name) $name]} {
      incr matched
      if {$extracted_slack < $counted_limit} {
        lappend losses [expr {[dict get $stage_slacks($stage_name) $name] - $extracted_slack}]
      }
    }
  }
  set counted [llength $losses]
  set margin [set $margin_name]
  if {$counted == 0} {
    lappend lines [format $row_format $label [dict get $stage_inputs $stage_name] $parasitics $matched 0 - - - $margin \
      FAIL]
    lappend failed "$label has no matched endpoint within [format %.1f $counted_limit] ps"
    continue
  }
  set sorted [lsort -real $losses]
  set mean [expr {[tcl::mathop::+ {*}$losses] / $counted}]
  set high [percentile $sorted 0.95]
  set result PASS
  if {100.0 * $matched / $endpoint_count < $least_matched} {
    set result FAIL
    lappend failed "$label matches $matched endpoints"
  }
  if {$margin < $high} {
    set result FAIL
    lappend failed [format "%s margin %s ps below %.1f ps" $label $margin $high]
  }
  lappend lines [format $row_format $label [dict get $stage_inputs $stage_name] $parasitics $matched $counted \
    [format %+.1f $mean] [format %+.1f $high] [format %+.1f [lindex $sorted end]] $margin $result]
}
lappend lines ""
lappend lines "margins from $margins_file: [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]"

set handle [open $report_dir/$check_name.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failed] > 0} {
  error "stage_drift: [join $failed {, }]"
}
