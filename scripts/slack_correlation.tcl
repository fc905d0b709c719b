# two sessions, the global-route database on its estimate and the routed one on extraction
# For the bad case RC_SCALE scales the estimate's layer values, as in "M* capacitance 1.6", and CHECK_NAME renames
# its files. The routed session keeps the flow's values, since the extraction takes its via resistance from them.
set rc_scale ""
if {[info exists ::env(RC_SCALE)] && [info exists ::env(STAGE)] && $::env(STAGE) eq "route_detail"} {
  set rc_scale $::env(RC_SCALE)
}
rename set_layer_rc flow_set_layer_rc
proc set_layer_rc {args} {
  set name [lindex $args [expr {[lsearch -regexp $args {^-(layer|via)$}] + 1}]]
  foreach {pattern quantity factor} $::rc_scale {
    set position [lsearch -exact $args -$quantity]
    if {[string match $pattern $name] && $position >= 0} {
      lset args $position+1 [expr {[lindex $args $position+1] * $factor}]
    }
  }
  flow_set_layer_rc {*}$args
}

source flow/common.tcl

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "slack_correlation"}]
set work_dir $level_dir/$check_name
file mkdir $work_dir
set global_database $level_dir/[dict get $stage_inputs route_detail]
set global_table $work_dir/global_route.txt
set extracted_table $work_dir/extracted.txt
set endpoint_count 2000
set window 25.0
set share_limit 95.0

# setup slack of every constrained endpoint at the slow corner, the worst where it ends paths of several groups
proc write_endpoint_slacks {file title} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "slack_correlation: $name has slack $slack"
    }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "slack_correlation: no constrained endpoint in [file tail $::input]"
  }
  set handle [open $file w]
  puts $handle "# $title"
  dict for {name slack} $slacks {
    puts $handle [format "%s %.3f" $name $slack]
  }
  close $handle
  puts "slack_correlation: [dict size $slacks] endpoints in $file"
}

proc read_endpoint_slacks {file} {
  set handle [open $file]
  set title [string range [gets $handle] 2 end]
  set slacks {}
  while {[gets $handle line] >= 0} {
    if {[scan $line "%s %f" name slack] != 2} {
      error "slack_correlation: cannot read '$line' in $file"
    }
    dict set slacks $name $slack
  }
  close $handle
  return [list $title $slacks]
}

set ::clock_tree_built 1
switch -- $stage {
  route_detail {
    estimate_parasitics -global_routing
    read_sdc $func_sdc
    set scaled [expr {$rc_scale eq "" ? "" : ", layer values scaled by $rc_scale"}]
    write_endpoint_slacks $global_table \
      "[file tail $input] (time [file mtime $input]), global-route estimate$scaled, slow corner, func"
  }
  routed {
    if {![file exists $global_table]} {
      error "slack_correlation: $global_table is missing, so the global-route side has not been measured"
    }
    lassign [read_endpoint_slacks $global_table] global_title global_slacks
    if {![regexp {time (\d+)} $global_title -> measured] || $measured != [file mtime $global_database]} {
      error "slack_correlation: $global_table was measured on an older [file tail $global_database]"
    }

    # extraction
    # the timer takes the extracted wires through SPEF
    define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $work_dir/routed.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    read_sdc $func_sdc
    write_endpoint_slacks $extracted_table "[file tail $input], extracted, slow corner, func"
    lassign [read_endpoint_slacks $extracted_table] extracted_title extracted_slacks

    # worst endpoints on the global routes, each also timed on extraction
    set worst [lrange [lsort -real -stride 2 -index 1 $global_slacks] 0 [expr {2 * $endpoint_count - 1}]]
    if {[llength $worst] < 2 * $endpoint_count} {
      error "slack_correlation: only [expr {[llength $worst] / 2}] constrained endpoints in [file tail $global_database]"
    }
    set missing {}
    set differences {}
    set within 0
    set rows {}
    foreach {name global_slack} $worst {
      if {![dict exists $extracted_slacks $name]} {
        lappend missing $name
        continue
      }
      set extracted_slack [dict get $extracted_slacks $name]
      set difference [expr {$extracted_slack - $global_slack}]
      lappend differences $difference
      if {abs($difference) <= $window} {
        incr within
      }
      lappend rows [format "%-60s %10.1f %10.1f %+8.1f" $name $global_slack $extracted_slack $difference]
    }
    set count [llength $differences]
    set share [expr {100.0 * $within / $endpoint_count}]
    set sorted [lsort -real $differences]
    set passed [expr {$share >= $share_limit && [llength $missing] == 0}]

    # table
    set lines {}
    lappend lines "setup slack on extraction against the global-route estimate, worst $endpoint_count endpoints of the estimate"
    lappend lines "global route: $global_title"
    lappend lines "extracted: $extracted_title"
    lappend lines [format "endpoints missing on extraction: %d%s" [llength $missing] \
      [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]]
    if {$count > 0} {
      lappend lines [format "extracted minus estimated slack: mean %+.1f ps, median %+.1f ps, from %+.1f to %+.1f ps" \
        [expr {[tcl::mathop::+ {*}$differences] / $count}] [lindex $sorted [expr {$count / 2}]] \
        [lindex $sorted 0] [lindex $sorted end]]
    }
    lappend lines ""
    lappend lines [format "%-20s %10s %8s" "difference, ps" endpoints share]
    foreach {low high label} {-1e9 -50 "-50 or less" -50 -25 "-50 to -25" -25 0 "-25 to 0" 0 25 "0 to +25"
        25 50 "+25 to +50" 50 1e9 "over +50"} {
      set inside 0
      foreach difference $differences {
        if {$difference > $low && $difference <= $high} {
          incr inside
        }
      }
      lappend lines [format "%-20s %10d %7.1f%%" $label $inside [expr {100.0 * $inside / $endpoint_count}]]
    }
    lappend lines ""
    lappend lines [format "within %.0f ps: %d of %d (%.1f%%), limit %.0f%% with none missing: %s" $window $within \
      $endpoint_count $share $share_limit [expr {$passed ? "PASS" : "FAIL"}]]

    set handle [open $report_dir/$check_name.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    set handle [open $work_dir/endpoints.txt w]
    puts $handle [format "%-60s %10s %10s %8s" endpoint global extracted diff]
    puts $handle [join $rows "\n"]
    close $handle
    puts [join $lines "\n"]
    if {!$passed} {
      error [format "slack_correlation: %.1f%% of the endpoints within %.0f ps, %d missing" $share $window [llength $missing]]
    }
  }
  default {
    error "slack_correlation: STAGE must be route_detail (the global-route database) or routed"
  }
}
