source flow/common.tcl
source $margins_file
read_sdc $func_sdc
free_scan_enable {""}
plan_clock_arrivals
estimate_parasitics -placement

# repair
buffer_ports

# input port buffers
# An input's minimum delay is zero at the mean clock arrival, so each register that captures an input needs hold
# delay behind its port. Where a port's buffer drives register data pins alone, it becomes a delay cell: the
# delay then stands in the placement from the start, and hold repair adds no cells there.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $input_delay_cell]
set delayed {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set registers_only 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && !([string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D")} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    $buffer swapMaster $delay_master
    lappend delayed [$buffer getName]
  }
}
if {[llength $delayed] > 0} {
  set_dont_touch [get_cells $delayed]
}
puts "input port buffers made delay cells: [llength $delayed]"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $place_setup_margin

# tie cells
# Repair gives every tied pin a tie cell of its own beside it, which at the macros' constant inputs comes to over
# a thousand cells. The tied pins of one macro share one tie cell of each kind instead, since a constant net
# has no timing and the tie cells have no load limit.
set ties_removed 0
set tie_nets {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set kept [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set kind [[[$driver getInst] getMaster] getName]
    if {![dict exists $kept $kind]} {
      dict set kept $kind $net
      lappend tie_nets [$net getName]
      continue
    }
    set shared [dict get $kept $kind]
    if {$net eq $shared} {
      continue
    }
    $iterm disconnect
    $iterm connect $shared
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
if {[llength $tie_nets] > 0} {
  set_dont_touch [get_nets $tie_nets]
}
puts "tie cells at macro pins: $ties_removed removed, [llength $tie_nets] left"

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
