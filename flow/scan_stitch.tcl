source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $scan_chains
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![dict exists $clock_of_net $net]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      dict set clock_of_net $net [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes through $master"
    }
  }
  dict set clock_of_net $start [dict get $clock_of_net $net]
  return [dict get $clock_of_net $net]
}
set clock_of_net [dict create]

# flops by domain
# a synchronizer stage either sits in a synchronizer instance or takes D straight from another domain
set flops [dict create $core_clock {} $register_port_clock {}]
set location [dict create]
set synchronizer [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "[$inst getName] is clocked from $domain"
  }
  dict lappend flops $domain $inst
  set box [$inst getBBox]
  dict set location $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {sync[^./]*[./]} [string map {\\ {}} [$inst getName]]]} {
    dict set synchronizer $inst 1
  }
}
foreach inst [concat [dict get $flops $core_clock] [dict get $flops $register_port_clock]] {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]} {
        dict set synchronizer $inst 1
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
}

proc sorted_by {axis insts {order -increasing}} {
  set keyed [lmap inst $insts {list [lindex [dict get $::location $inst] $axis] $inst}]
  return [lmap pair [lsort -real -index 0 $order $keyed] {lindex $pair 1}]
}

# chain lengths differ by one flop at most; the register-port flops end the chain whose strip lies nearest them
set core_flops [sorted_by 0 [dict get $flops $core_clock]]
set reg_flops [dict get $flops $register_port_clock]
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set reg_x 0
foreach inst $reg_flops {
  set reg_x [expr {$reg_x + [lindex [dict get $location $inst] 0]}]
}
set reg_x [expr {$reg_x / max(1, [llength $reg_flops])}]
set below 0
foreach inst $core_flops {
  if {[lindex [dict get $location $inst] 0] < $reg_x} {
    incr below
  }
}
set reg_chain [expr {min($chain_count - 1, $chain_count * $below / max(1, [llength $core_flops]))}]

# strips of equal count from west to east; each chain runs south along the west half of its strip and
# back north along the east half, so that both ends lie at the north edge with the scan pins
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set core_length [expr {$chain == $reg_chain ? $length - [llength $reg_flops] : $length}]
  set strip [lrange $core_flops $start [expr {$start + $core_length - 1}]]
  incr start $core_length
  set half [expr {[llength $strip] / 2}]
  set order [concat [sorted_by 1 [lrange $strip 0 [expr {$half - 1}]] -decreasing] \
    [sorted_by 1 [lrange $strip $half end]]]
  lappend chains $order
}
if {$start != [llength $core_flops]} {
  error "chain lengths do not add up"
}

# register-port flops in nearest-neighbour order from the end of the core part
set order [lindex $chains $reg_chain]
set last [lindex $order end]
set remaining $reg_flops
set reg_order {}
while {[llength $remaining] > 0} {
  lassign [dict get $location $last] x0 y0
  set best -1
  set best_distance 1e30
  set index 0
  foreach inst $remaining {
    lassign [dict get $location $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set last [lindex $remaining $best]
  lappend reg_order $last
  set remaining [lreplace $remaining $best $best]
}
set core_part [llength $order]
lset chains $reg_chain [concat $order $reg_order]

# no chain ends on a synchronizer stage: the nearest other flop of the same domain takes the last place
set chain 0
foreach order $chains {
  set first [expr {$chain == $reg_chain ? $core_part : 0}]
  set position [expr {[llength $order] - 1}]
  while {$position >= $first && [dict exists $synchronizer [lindex $order $position]]} {
    incr position -1
  }
  if {$position < $first} {
    error "chain $chain ends in synchronizer stages alone"
  }
  set inst [lindex $order $position]
  lset chains $chain [concat [lreplace $order $position $position] [list $inst]]
  incr chain
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}
proc place_near {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# stitch
set handle [open $report_dir/scan_chains_stitch.txt w]
set chain 0
foreach order $chains {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $previous
  }
  puts $handle "chain $chain length [llength $order] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  set position 0
  foreach inst $order {
    if {$chain == $reg_chain && $position == $core_part} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set launch [lindex $order [expr {$position - 1}]]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net [$latch findITerm Q] "scan_lockup_${chain}_q"]
      place_near $latch $launch
      puts $handle "  lockup [$latch getName]"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN] "scan_${chain}_$position"]
    puts $handle "  [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # scan_out is low outside shift
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
      set driver [driver_of $old_net]
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  place_near $gate [lindex $order end]

  # the port gets its own buffer beside the pin, which later repairs must keep, because the gate's output is
  # constant in func and the port buffering passes it by
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  set pin_box [$out_port getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [$port_buffer_master getHeight]}]
  $port_buffer setPlacementStatus PLACED
  $port_buffer setDoNotTouch 1
  incr chain
}
close $handle
global_connect

set lengths [lmap order $chains {llength $order}]
puts "scan chains: $chain_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], register-port flops on chain $reg_chain"

write_db $level_dir/3_2_stitch.odb
