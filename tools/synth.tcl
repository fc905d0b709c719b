proc lines {path} {
  set in [open $path r]
  set found {}
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] ne ""} {
      lappend found [string trim $line]
    }
  }
  close $in
  return $found
}

set design $::env(DESIGN)
set build [file join $::env(BUILD) $design]
set tech $::env(TECH_DIR)
set reports [file join $build reports]
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries: the first gives the units and the LVT flops, the register files come last
foreach lib [lines [file join $tech slow_libs.txt]] {
  read_liberty $lib
}
set_dont_use [lines [file join $tech dont_use_synth.txt]]
lassign [lines [file join $tech tie_cells.txt]] tie_high tie_low
set_tie_cells -high $tie_high -low $tie_low

# wires of the process for the layout estimate
foreach lef [lines [file join $tech lef.txt]] {
  read_lef $lef
}
flow_source [file join $::env(PLATFORM_DIR) setRC.tcl]

# design, in the order of the block's list, packages first
read_rtl -top $design -parameter ENTRIES=$::env(ENTRIES) {*}$::env(RTL)

set_reset_inputs $::env(RESETS)

# registers pair by name with the RTL, hold their true value, and stay even where constant or equal
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# register enables become clock gates, also behind the design's own gates
# The rows of the LQ record and the fields of each entry load under enables of their own behind their group's
# gate, which is open whenever any row of the group is written.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# inner stages guide the equivalence checker and leave the netlist as it is
set stages [file join $build synth_stages]
file delete -force $stages
synthesize -stages $stages

write_netlist [file join $build 1_synth.v]

# reports
report_results > [file join $reports synth_results.txt]
report_cell_usage -flat > [file join $reports synth_cells.txt]
report_design_area > [file join $reports synth_area.txt]
report_estimate -path_count 4 > [file join $reports synth_estimate.txt]
report_checks -group_count 10 -format end > [file join $reports synth_endpoints.txt]
report_checks -group_count 3 > [file join $reports synth_paths.txt]

# cells by threshold
array set by_vt {LVT 0 SLVT 0 RVT 0 macro 0}
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_L { incr by_vt(LVT) }
    *_ASAP7_75t_SL { incr by_vt(SLVT) }
    *_ASAP7_75t_R { incr by_vt(RVT) }
    default { incr by_vt(macro) }
  }
}
set out [open [file join $reports synth_vt.txt] w]
set total [expr {$by_vt(LVT) + $by_vt(SLVT) + $by_vt(RVT)}]
foreach vt {LVT SLVT RVT} {
  puts $out [format "%-6s %8d %6.1f%%" $vt $by_vt($vt) [expr {$total ? 100.0 * $by_vt($vt) / $total : 0}]]
}
puts $out [format "%-6s %8d" cells $total]
puts $out [format "%-6s %8d" macros $by_vt(macro)]
close $out

# worst endpoints grouped by register or port name, bit indexes dropped
set ends [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "is_macro == true" *] -filter "direction == input"] [all_outputs]]
foreach pin $ends {
  set slack [get_property $pin slack_max]
  if {$slack >= 1e29} {
    continue
  }
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {} group
  regsub {\$_[A-Z0-9_]+} $group {} group
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
  }
  incr count($group)
  if {$slack < 0} {
    incr failing($group)
  }
}
set ranked {}
foreach group [array names worst] {
  lappend ranked [list $worst($group) $group]
}
set out [open [file join $reports synth_groups.txt] w]
puts $out [format "%10s %7s %7s  %s" slack_ps ends failing group]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 29] {
  lassign $entry slack group
  set fails [expr {[info exists failing($group)] ? $failing($group) : 0}]
  puts $out [format "%10.1f %7d %7d  %s" $slack $count($group) $fails $group]
}
close $out
