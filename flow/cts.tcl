source flow/common.tcl
source $margins_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

# modes
# shift times both trees as one tester clock, so hold between them is seen and repaired with the rest; the
# scenes come before the constraints, so that the port budgets of both modes find the tree's mean arrival
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} kit_corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner $kit_corner]
    lappend scenes ${mode}_$corner
  }
}
proc read_modes {} {
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  free_scan_enable {func shift}
}
read_modes

# clock wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# macro clock pins
# They come off the clock net while the tree is built and are hung on the register tree afterwards, since
# the tree builder would give the 36 pins of 25 fF a branch of their own.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "[$inst getName]/$pin is not on a clock port"
    }
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# gates over a few registers
# Most gates that synthesis puts on register enables have five to eight registers beside them, which the gate
# drives itself. Their clock nets are held out of the tree builder, which would give each one a root buffer of
# its own, and the tree is balanced with the gates' own delay.
set small_gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $sinks {expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $registers] == [llength $sinks] && [llength $registers] <= $gate_drive_limit} {
    lappend small_gate_nets [$net getName]
  }
}
set_dont_touch [get_nets $small_gate_nets]
puts "clock nets of gates over at most $gate_drive_limit registers held out of the tree: [llength $small_gate_nets]"

# trees
set tree_cells [tech_list cts_cells.txt]
set max_slew 55
set max_skew 25
# Every gated clock net is a root of its own, most of them over a few registers, so the root cell is the smallest
# tree cell.
clock_tree_synthesis -buf_list $tree_cells -root_buf [lindex $tree_cells 0] -no_inverters \
  -max_slew $max_slew -max_skew $max_skew -apply_ndr half
report_cts -out_file $report_dir/cts_tree.txt
set ::clock_tree_built 1
unset_dont_touch [get_nets $small_gate_nets]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# drive of the gates over a few registers
# A gate that drives its registers itself is sized for the clock slew at them, up to the largest of the kit's
# plain gates, whose clock pin loads the tree as the smallest one does. Slew at the slow corner is taken on
# the placement estimate, which routing raises by a few percent.
estimate_parasitics -placement
set gate_sizes {}
foreach drive {1 3 4 5} {
  lappend gate_sizes [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
}
proc gate_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max])}]
    }
  }
  return $worst
}
set gates_sized 0
set gates_over 0
foreach name $small_gate_nets {
  set net [$block findNet $name]
  set gate [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set size 0
  while {[gate_net_slew $net] > $gate_slew_limit && $size < [llength $gate_sizes] - 1} {
    incr size
    $gate swapMaster [lindex $gate_sizes $size]
  }
  if {$size > 0} {
    incr gates_sized
  }

  # a gate that the largest size leaves over the limit gets one tree buffer amid its registers after all
  if {[gate_net_slew $net] > $gate_slew_limit} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [center [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    $gate swapMaster [lindex $gate_sizes 0]
    insert_buffer -buffer_cell [lindex $tree_cells 1] -net [$net getName] \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clk_gate_buffer -net_name clk_gate_buffer
    incr gates_over
  }
}
puts "gates over a few registers sized up for a clock slew of at most $gate_slew_limit ps: $gates_sized, given a\
  tree buffer: $gates_over"

# the clock port above a tree buffer, through buffers alone; empty behind a clock gate
proc ungated_port {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set inst [$driver getInst]
  }
}

# the clock port above a clock net, through tree buffers and clock gates
proc ungated_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[is_buffer $inst] ? "A" : "CLK"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf buffers of the ungated branches, by clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set port [ungated_port $inst]
  if {$registers > 0 && $port ne ""} {
    dict lappend leaves $port $inst
  }
}

# hang the macros
# Each clock pin gets a buffer of its own beside it, fed from the net macro_clock_lead stages above the nearest
# leaf buffer, so that the macro clocks run ahead of the registers. Every macro input needs 50 ps of hold,
# and an early macro clock meets much of it without hold buffers, while the read paths gain the same time.
# The macro inputs are driven by registers beside the macros and have the setup slack to spare. A buffer per
# pin keeps the spread between macros small, where one for both pins came about 25 ps late.
set hang_master [[ord::get_db] findMaster [lindex $tree_cells 2]]
set hang_buffers {}
foreach pin $macro_pins {
  lassign $pin iterm port
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best NULL
  set best_distance 1e30
  foreach leaf [dict get $leaves $port] {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set driver [driver_of $feed]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set name clk_macro_[llength $hang_buffers]
  set buffer [odb::dbInst_create $block $hang_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - round(4.0 * $dbu) - [$hang_master getWidth]}] [expr {$pin_y - round(0.135 * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend hang_buffers $name
}
set_dont_touch [get_cells $hang_buffers]
global_connect
detailed_placement
estimate_parasitics -placement

# register-port clock root delay
# In shift both trees take one tester clock, so the small register-port tree is delayed at its root by a chain
# of tree buffers until its mean arrival meets that of the core clock where it binds, for hold at the fast
# corner. Routed wires run faster than this stage's estimate, the long core tree by more than the register-port
# tree with its chain of cells, so the chain aims register_port_clock_lag below the core clock's estimated mean.
# Cells of the same kind as the tree keep the two close at the slow corner as well.
set register_port_net [[$block findBTerm $register_port_clock] getNet]
lassign [center [[lindex [$register_port_net getBTerms] 0] getBBox]] port_x port_y
set delay_master [lindex $tree_cells 0]
set target [expr {[mean_clock_arrival $core_clock func_fast] - $register_port_clock_lag}]
set start [mean_clock_arrival $register_port_clock func_fast]
set chain {}
while {[llength $chain] < 40} {
  set reached [mean_clock_arrival $register_port_clock func_fast]
  set step [expr {[llength $chain] > 0 ? ($reached - $start) / [llength $chain] : 0}]
  if {$reached + $step / 2 >= $target} {
    break
  }
  lappend chain [insert_buffer -buffer_cell $delay_master -net [$register_port_net getName] \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 2.0}]] \
    -buffer_name ${register_port_clock}_delay -net_name ${register_port_clock}_delay]
  estimate_parasitics -placement
}
if {[llength $chain] > 0} {
  set_dont_touch $chain
}
global_connect
detailed_placement

# scan chains by leaf net
# Each link is judged by the clocks of its flops at the fast corner, where hold binds: the early and late
# arrival at each flop, and at each tree net above it, so that the common path of a link is known.
source flow/scan_order.tcl
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}
set scan_clocks [dict create]
set net_arrival [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set clock [expr {[ungated_clock_port $net] eq $register_port_clock ? $register_port_clock : $core_clock}]
  set arrival [clock_pin_arrival [get_pins "[$inst getName]/CLK"] func_fast $clock]
  set path {}
  while {[llength [$net getBTerms]] == 0 && [set driver [driver_of $net]] ne "NULL"} {
    set key [$net getName]
    if {![dict exists $net_arrival $key]} {
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      dict set net_arrival $key [clock_pin_arrival $pin func_fast $clock]
    }
    lappend path $key [dict get $net_arrival $key]
    set upstream [expr {[is_buffer [$driver getInst]] ? "A" : "CLK"}]
    set input [[$driver getInst] findITerm $upstream]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set scan_clocks [string map {\\ {}} [$inst getName]] [list $arrival $path]
}
scan_reorder $report_dir/scan_chains.txt $scan_clocks $scan_link_budget $scan_safe_reach

# constraints with the tree
# the port budgets now count from the mean arrival at the registers
read_modes
estimate_parasitics -placement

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
file delete $report_dir/cts_timing.txt
write_summary $report_dir/cts_timing.txt "after the tree"

# repair
# setup keeps a margin for the drift to routed timing; hold cells are free only around hold repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [tech_list hold_cells.txt]
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $dont_use

detailed_placement
check_placement
estimate_parasitics -placement
write_summary $report_dir/cts_timing.txt "after repair"

# clock report
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# registers on port paths: ahead of each output and behind each input, through logic of a few levels
proc port_registers {{direction ""}} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$direction ne "" && [$port getIoType] ne $direction} {
      continue
    }
    set input [expr {[$port getIoType] eq "INPUT"}]
    set front [list $net]
    set depth [expr {$direction eq "" ? 4 : 8}]
    for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set found "[string map {\\ {}} [$inst getName]]/CLK" 1
          } elseif {![[$inst getMaster] isBlock]} {
            foreach other [$inst getITerms] {
              if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

set handle [open $report_dir/cts_clock.txt w]
puts $handle [format "%s root delay: %d x %s, aimed at %.1f ps at the fast corner, %.1f ps below the core clock's mean" \
  $register_port_clock [llength $chain] $delay_master $target $register_port_clock_lag]
set ports [port_registers]
foreach clock [list $core_clock $register_port_clock] {
  set sinks [::clock_arrival::sinks $clock]
  foreach scene {func_slow func_fast} {
    set arrivals [dict get $sinks $scene]
    set registers {}
    set macros {}
    dict for {pin arrival} $arrivals {
      if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        dict set macros $pin $arrival
      } else {
        dict set registers $pin $arrival
      }
    }
    set mean [::clock_arrival::mean $registers]
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {pin arrival} $registers {
      set name [get_full_name $pin]
      if {[dict exists $ports $name]} {
        incr count
        if {abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
          set worst_name $name
        }
      }
    }
    puts $handle [format "%s %-7s mean register arrival %6.1f ps, %4d port registers, farthest %+6.1f ps (%s)" \
      $scene $clock $mean $count $worst $worst_name]
    if {[dict size $macros] > 0} {
      set offsets [lmap arrival [dict values $macros] {expr {$arrival - $mean}}]
      puts $handle [format "%s %-7s %d macro clock pins against that mean: %+.1f to %+.1f ps" $scene $clock \
        [dict size $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}

# clock slew at the slow corner, at register and macro clock pins and inside the trees
set worst {sinks 0.0 tree 0.0}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      set kind [expr {[is_register $inst] || [[$inst getMaster] isBlock] ? "sinks" : "tree"}]
      dict set worst $kind [expr {max([dict get $worst $kind], $slew)}]
    }
  }
}
puts $handle [format "largest clock slew, slow corner: %.1f ps at register and macro pins, %.1f ps inside the trees" \
  [dict get $worst sinks] [dict get $worst tree]]
close $handle
report_clock_latency -scenes func_slow >> $report_dir/cts_clock.txt
report_clock_latency -scenes func_fast >> $report_dir/cts_clock.txt
report_clock_skew -scenes func_slow >> $report_dir/cts_clock.txt
report_clock_skew -hold -scenes func_fast >> $report_dir/cts_clock.txt

# hold buffers by the kind of pin that they serve
# A buffer counts for the first pin that it reaches through other hold buffers. Scan inputs are timed in
# shift; port registers hold the inputs' minimum delay of zero at the mean arrival.
set input_registers [port_registers INPUT]
proc hold_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro input"
  } elseif {[string match SDF* $master] && $pin eq "SI"} {
    return "scan input"
  } elseif {[string match SDF* $master] && $pin eq "D"} {
    if {[dict exists $::input_registers "[string map {\\ {}} [$inst getName]]/CLK"]} {
      return "input port register"
    }
    return "register data"
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    return "lock-up latch"
  } elseif {[string match ICG* $master]} {
    return "clock-gate enable"
  }
  return "other"
}
set classes {"scan input" "lock-up latch" "input port register" "register data" "macro input" "clock-gate enable" "other"}
set buffer_count [dict create]
set pin_count [dict create]
foreach class $classes {
  dict set buffer_count $class 0
  dict set pin_count $class 0
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set front [list [[$inst findITerm Y] getNet]]
  set class ""
  while {$class eq "" && [llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match hold* [[$iterm getInst] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {$class eq ""} {
          set class [hold_class $iterm]
        }
      }
    }
    set front $next
  }
  if {$class eq ""} {
    set class other
  }
  dict incr buffer_count $class
}
set macro_inputs 0
set worst_hold 1e30
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
    } else {
      dict incr pin_count [hold_class $iterm]
    }
    if {[[$inst getMaster] isBlock]} {
      incr macro_inputs
      set worst_hold [expr {min($worst_hold, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min])}]
    }
  }
}
set handle [open $report_dir/cts_hold.txt w]
puts $handle "hold buffers: [tcl::mathop::+ {*}[dict values $buffer_count]]"
puts $handle [format "  %-20s %8s %8s" "served pin" buffers pins]
foreach class $classes {
  puts $handle [format "  %-20s %8d %8d" $class [dict get $buffer_count $class] [dict get $pin_count $class]]
}
puts $handle [format "worst hold slack at the %d macro inputs: %.1f ps" $macro_inputs $worst_hold]
close $handle

write_db $level_dir/4_cts.odb
