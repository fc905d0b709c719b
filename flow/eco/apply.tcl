source flow/common.tcl
source $margins_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO)
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set fill_cells [tech_list fill_cells.txt]
set physical_only [concat $fill_cells [tech_list tap_cells.txt]]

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

# the patch
set removed {}
set added {}
set moved {}
set drivers [dict create]
set new_nets {}
set clocks [dict create]
set cones [dict create]
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set words [lrange $line 1 end]
  switch -- [lindex $line 0] {
    remove { lappend removed [lindex $words 0] }
    add { lappend added $words }
    connect { lappend moved $words }
    driver { dict set drivers [lindex $words 0] [lrange $words 1 end] }
    new { lappend new_nets [lindex $words 0] }
    clock { dict set clocks [lindex $words 0] [lindex $words 1] }
    cone { dict set cones [lindex $words 0] [lrange $words 1 end] }
    default { error "eco: cannot read the patch line '$line'" }
  }
}
close $handle

# every cell as it was, to count what the change adds, removes and moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the layout has no cell $name"
  }
  return $inst
}

# routing follows every change from here on
global_route -start_incremental

# nets whose pins change, whose wires are routed again
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# nets of the patch in the layout
# A net of the frozen netlist is the one on its driver's pin in the layout, whatever the repairs named it, and
# buffers that the repairs put behind that pin stay where they are. Where a repair has taken the driver away,
# a copy of it from the frozen netlist's fan-in is added, on the nets of its own inputs.
set layout_nets [dict create]
set count 0
foreach name $new_nets {
  dict set layout_nets $name [odb::dbNet_create $block ${eco}_net_[incr count]]
}
set new_cells {}
set copies 0
proc layout_net {name} {
  if {[dict exists $::layout_nets $name]} {
    return [dict get $::layout_nets $name]
  }
  if {[dict exists $::drivers $name]} {
    lassign [dict get $::drivers $name] inst pin
  } elseif {[dict exists $::cones $name]} {
    lassign [dict get $::cones $name] inst pin
  } else {
    error "eco: the patch names the net $name without its driver"
  }
  if {$inst eq "port"} {
    set net [[$::block findBTerm $pin] getNet]
  } elseif {[$::block findInst $inst] ne "NULL"} {
    set net [[[$::block findInst $inst] findITerm $pin] getNet]
  } elseif {[dict exists $::cones $name]} {
    lassign [dict get $::cones $name] inst pin master_name inputs
    set copy [odb::dbInst_create $::block [$::db findMaster $master_name] ${::eco}_copy_[incr ::copies]]
    set net [odb::dbNet_create $::block ${::eco}_copy_net_$::copies]
    [$copy findITerm $pin] connect $net
    foreach {input input_net} $inputs {
      set source [layout_net $input_net]
      [$copy findITerm $input] connect $source
      touch $source
    }
    lappend ::new_cells $copy
  } else {
    error "eco: the driver $inst of $name is not in the layout, and the patch has no copy of it"
  }
  if {$net eq "NULL"} {
    error "eco: the driver $inst $pin of $name has no net in the layout"
  }
  dict set ::layout_nets $name $net
  return $net
}
foreach name [dict keys $drivers] {
  layout_net $name
}

# cells that the change removes
set lost_loads {}
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      if {[$iterm isInputSignal]} {
        lappend lost_loads $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# pins of kept cells that change nets
foreach change $moved {
  lassign $change name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    if {[$iterm isInputSignal]} {
      lappend lost_loads $old
    }
    $iterm disconnect
  }
  if {$net_name ne ""} {
    set net [layout_net $net_name]
    $iterm connect $net
    touch $net
  }
}

# cells that the change adds
# A new register becomes the scan flop of its drive and takes the clock leaf and scan enable of its neighbor,
# the register of the frozen netlist nearest its name on the same clock, so the tree keeps its balance.
set new_registers {}
set count 0
foreach cell $added {
  lassign $cell name master_name pins
  set register [regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]
  if {$register} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  } else {
    set master [$db findMaster $master_name]
    set name ${eco}_cell_[incr count]
  }
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    if {$register && $pin eq "CLK"} {
      continue
    }
    set net [layout_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$register} {
    if {![dict exists $clocks $name]} {
      error "eco: the patch gives the new register $name no neighbor"
    }
    set neighbor [find_inst [dict get $clocks $name]]
    foreach pin {CLK SE} {
      set net [[$neighbor findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      touch $net
    }
    lappend new_registers [list $inst $neighbor]
  }
  lappend new_cells $inst
}

# loads of old nets that the removals and moves leave without loads
# A cell whose outputs drive nothing is removed, and so are the cells that then drive only it.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept {}
set work $lost_loads
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|FILL|DECAP)} $master]} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend work [$input getNet]
        touch [$input getNet]
      }
    }
    lappend swept "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# scan
# The new register goes into its neighbor's chain just ahead of it, so the chain keeps its order and the new
# link joins two flops of one clock leaf.
set scan_links {}
foreach pair $new_registers {
  lassign $pair inst neighbor
  set neighbor_in [$neighbor findITerm SI]
  set chain_net [$neighbor_in getNet]
  [$inst findITerm SI] connect $chain_net
  touch $chain_net
  $neighbor_in disconnect
  set output [[$inst findITerm QN] getNet]
  $neighbor_in connect $output
  touch $output
  lappend scan_links [list [$inst getName] [$neighbor getName]]
}

# places
# Each new cell aims at the middle of the pins it connects to, a register at its neighbor, and takes the nearest
# run of fill cells in the rows that is wide enough; only those fill cells go.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set targets [dict create]
foreach pair $new_registers {
  lassign $pair inst neighbor
  dict set targets [$inst getName] [$neighbor getLocation]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $targets [$inst getName]] && [lsearch -exact -index 0 $new_registers $inst] >= 0} {
      continue
    }
    set x 0.0
    set y 0.0
    set points 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $other_inst] >= 0} {
          if {![dict exists $targets [$other_inst getName]]} {
            continue
          }
          lassign [dict get $targets [$other_inst getName]] px py
        } else {
          lassign [pin_center $other] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr points
      }
    }
    if {$points > 0} {
      dict set targets [$inst getName] [list [expr {round($x / $points)}] [expr {round($y / $points)}]]
    }
  }
}

# fill
# The fill cells are taken out while the change is placed and repaired, and each one that no new cell covers
# is put back at the end with its name and place, so only the fill where a new cell goes is lost.
set fill_kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fill_kept [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers

# every cell of the frozen layout stays where it is, and the new cells go to the free sites nearest their aims
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# input pins of new cells on a buffered net take the buffer output nearest them
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}
set retapped 0
foreach inst $new_cells {
  if {[lsearch -exact -index 0 $new_registers $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set best $net
    set best_distance 1e18
    foreach candidate [buffer_tree $net] {
      foreach other [$candidate getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [pin_center $other] px py
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $candidate
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr retapped
    }
  }
}

# wires of every net whose pins changed are routed again
proc route_touched {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set started [clock seconds]
  detailed_route -output_drc $::report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  set ::route_minutes [expr {$::route_minutes + ([clock seconds] - $started) / 60.0}]
}
set route_minutes 0.0
route_touched
write_db $level_dir/6_eco_patch.odb

# timing on extracted wires
# The constraints are read again after the SPEF, so their port budgets count from the register that the
# extraction puts nearest the mean clock arrival, as sign-off does.
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  free_scan_enable {func shift}
}
extracted_timing $level_dir/6_eco_patch.spef
set summary $report_dir/eco_timing.txt
file delete $summary
write_summary $summary "after the patch"

# repair of what the change touches
# Every cell of the frozen layout is held in place and unchanged, so the repair can only size the new cells,
# rebuild their logic and buffer nets.
proc new_cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}
set patched_state [new_cell_state]
set patched_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend patched_nets [[$iterm getNet] getName]
      }
    }
  }
}
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin

# hold is mended on the touched nets alone, since the frozen layout's own ends stay as signed off
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
  }
}
unset_dont_use [tech_list hold_cells.txt]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
set repaired_state [new_cell_state]
set repaired 0
foreach cell $repaired_state {
  if {$cell ni $patched_state} {
    incr repaired
  }
}
if {$repaired > 0} {
  foreach name [lsort -unique $patched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      touch $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
  route_touched
} else {
  global_route -end_incremental
}

# fill put back where no new cell stands, then the gaps around the new cells
set new_spans [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_removed {}
foreach fill $fill_kept {
  lassign $fill name master_name location orient status
  lassign $location x y
  set master [$db findMaster $master_name]
  set covered 0
  if {[dict exists $new_spans $y]} {
    foreach span [dict get $new_spans $y] {
      if {[lindex $span 0] < $x + [$master getWidth] && [lindex $span 1] > $x} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# fill the rest of the gaps
filler_placement $fill_cells
global_connect
set placement_error ""
if {[catch {check_placement -verbose -report_file_name $report_dir/eco_placement.rpt} message]} {
  set placement_error $message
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

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells $physical_only $level_dir/6_final.v

# scan chains with the new registers
set chains_in [open $::env(SCAN_CHAINS_FROZEN)]
set chains_out [open $report_dir/scan_chains.txt w]
set ahead [dict create]
foreach link $scan_links {
  lassign $link new neighbor
  dict set ahead [string map {\\ {}} $neighbor] [string map {\\ {}} $new]
}
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set chain_lines {}
proc flush_chain {} {
  if {[llength $::chain_lines] == 0} {
    return
  }
  set header [lindex $::chain_lines 0]
  set members [lrange $::chain_lines 1 end]
  set length [llength [lsearch -all -inline -not -glob $members "  lockup *"]]
  regsub {length [0-9]+} $header "length $length" header
  puts $::chains_out $header
  foreach member $members {
    puts $::chains_out $member
  }
  set ::chain_lines {}
}
foreach line $lines {
  if {[string match "chain *" $line]} {
    flush_chain
    lappend chain_lines $line
    continue
  }
  set name [string trim $line]
  if {[dict exists $ahead $name]} {
    lappend chain_lines "  [dict get $ahead $name]"
    dict unset ahead $name
  }
  lappend chain_lines $line
}
flush_chain
close $chains_out
if {[dict size $ahead] > 0} {
  error "eco: the chains of the frozen layout lack [dict keys $ahead]"
}

# counts
set added_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added_cells "$name [[$inst getMaster] getName]"
  } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved_cells $name
  }
}
set removed_cells {}
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells "$name [lindex $cell 0]"
  }
}

extracted_timing $level_dir/6_final.spef
write_summary $summary "after the change"
set handle [open $summary a]
puts $handle [format "detailed route %.1f min" $route_minutes]
puts $handle "cells added [llength $added_cells], removed [llength $removed_cells], moved [llength $moved_cells]"
puts $handle "router violations $violations"
puts $handle "antenna violations $antenna_violations"
puts $handle "unrouted nets $unrouted"
close $handle
set pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -scenes func_slow -through $pins -group_path_count 5 -fields {slew capacitance fanout} >> $summary
report_checks -path_delay min -scenes func_fast -through $pins -group_path_count 5 >> $summary
report_checks -path_delay min -scenes shift_fast -through $pins -group_path_count 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary

set handle [open $report_dir/eco_cells.txt w]
puts $handle "cells added [llength $added_cells]"
foreach line $added_cells {
  puts $handle "  + $line"
}
puts $handle "cells removed [llength $removed_cells]"
foreach line $removed_cells {
  puts $handle "  - $line"
}
puts $handle "cells moved [llength $moved_cells]"
foreach name $moved_cells {
  puts $handle "  > $name"
}
puts $handle "cells swept [llength $swept]"
foreach line $swept {
  puts $handle "  x $line"
}
puts $handle "fill cells removed for new cells [llength $fill_removed]"
puts $handle "input pins moved to a nearer buffer output $retapped"
puts $handle "cells added or resized by the repair $repaired"
puts $handle "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $handle "  ~ $name"
}
close $handle

# the stage fails on a placement fault once its reports are written
if {$placement_error ne ""} {
  error "eco: $placement_error, see $report_dir/eco_placement.rpt"
}
