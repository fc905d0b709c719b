# Scan chains are stitched by location before the tree is built, so successive flops of a chain mostly hang on
# different leaf nets, and hold repair then puts a delay cell on almost every scan input. Once the tree is
# built, each chain keeps its flops but is walked again so that a flop is followed by a near flop on its own
# leaf net wherever there is one. The last flop of each segment stays in place: it ends the chain or launches
# into the lock-up latch.

proc scan_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a chain from scan_in to its scan-out gate, as a list of segments; a lock-up latch starts a new segment
# Placement repair may have buffered an output that also feeds a scan input, with buffers or inverter pairs,
# so the trace passes through both.
proc scan_chain_segments {gate} {
  set items {}
  set net [[$gate findITerm B] getNet]
  while {1} {
    set driver [scan_driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend items $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      lappend items $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set segments {}
  set segment {}
  foreach inst [lreverse $items] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend segments $segment
      set segment {}
    } else {
      lappend segment $inst
    }
  }
  lappend segments $segment
  return $segments
}

# A walk along the old order: from each flop the chain goes on to the nearest flop on the same leaf net within
# a short distance, else to the nearest flop to which the link meets hold by its clocks alone, else to the
# nearest flop, among the next flops of the old order that are still free. The window keeps the chain on its
# strip and leaves no flop far behind. A link meets hold by its clocks where the capturing flop's late clock,
# less the launching flop's early clock and the pessimism that their common tree path takes back, stays within
# the clock-to-output that is left at the fast corner (safe_budget). Such a link is taken only where it is at
# most safe_reach um longer than the link to the nearest flop: the scan wire loads the launching flop's output,
# which also drives the logic, and longer links slowed the LQ record's read paths by up to 120 ps.
proc scan_leaf_order {segment clocks safe_budget safe_reach {window 200} {reach 15.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [expr {[llength $segment] - 1}]
  if {$count < 2} {
    return $segment
  }
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $segment $index]
    set box [$inst getBBox]
    set x($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y($index) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set leaf($index) [[$inst findITerm CLK] getNet]
    lassign [scan_clock_of $clocks $inst] arrival($index) path($index)
  }
  set free [lrange [lsort -integer [array names x]] 1 end]
  set current 0
  set order [list [lindex $segment 0]]
  while {[llength $free] > 0} {
    array unset on_path
    array set on_path $path($current)
    set launch [lindex $arrival($current) 0]
    set best_same -1
    set best_same_distance $reach
    set best_safe -1
    set best_safe_distance 1e30
    set best_any -1
    set best_any_distance 1e30
    foreach index [lrange $free 0 [expr {$window - 1}]] {
      set distance [expr {abs($x($index) - $x($current)) + abs($y($index) - $y($current))}]
      if {$leaf($index) eq $leaf($current) && $distance <= $best_same_distance} {
        set best_same $index
        set best_same_distance $distance
      }
      if {$distance < $best_safe_distance} {
        set pessimism 0.0
        foreach {net times} $path($index) {
          if {[info exists on_path($net)]} {
            set pessimism [expr {[lindex $times 1] - [lindex $times 0]}]
            break
          }
        }
        if {[lindex $arrival($index) 1] - $launch - $pessimism <= $safe_budget} {
          set best_safe $index
          set best_safe_distance $distance
        }
      }
      if {$distance < $best_any_distance} {
        set best_any $index
        set best_any_distance $distance
      }
    }
    if {$best_same >= 0} {
      set current $best_same
    } elseif {$best_safe >= 0 && $best_safe_distance <= $best_any_distance + $safe_reach} {
      set current $best_safe
    } else {
      set current $best_any
    }
    set free [lreplace $free [set at [lsearch -exact -integer -sorted $free $current]] $at]
    lappend order [lindex $segment $current]
  }
  lappend order [lindex $segment end]
  return $order
}

# a flop's early and late clock arrival and its tree path up from the leaf net, as pairs of net and arrivals
proc scan_clock_of {clocks inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $clocks $name]} {
    error "scan order: no clock arrival for $name"
  }
  return [dict get $clocks $name]
}

# the capturing flop's late clock less the launching flop's early clock and the common path's pessimism, in ps
proc scan_link_cost {clocks launch capture} {
  lassign [scan_clock_of $clocks $launch] launch_arrival launch_path
  lassign [scan_clock_of $clocks $capture] capture_arrival capture_path
  array set on_path $launch_path
  set pessimism 0.0
  foreach {net times} $capture_path {
    if {[info exists on_path($net)]} {
      set pessimism [expr {[lindex $times 1] - [lindex $times 0]}]
      break
    }
  }
  return [expr {[lindex $capture_arrival 1] - [lindex $launch_arrival 0] - $pessimism}]
}

proc scan_length {order} {
  set length 0.0
  set previous ""
  foreach inst $order {
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scan_reorder {report_file clocks safe_budget safe_reach} {
  set block [ord::get_db_block]
  set handle [open $report_file w]
  set before 0
  set after 0
  set unsafe_before 0
  set unsafe_after 0
  set old_nets {}
  set chained 0
  set length_before 0.0
  set length_after 0.0
  for {set chain 0} {[set gate [$block findInst scan_out_gate_$chain]] ne "NULL"} {incr chain} {
    set segments [scan_chain_segments $gate]
    set items {}
    set new_segments {}
    foreach segment $segments {
      set order [scan_leaf_order $segment $clocks $safe_budget $safe_reach]

      # the segment's input net passes to its new first flop, each later flop takes its predecessor's output
      set input [[[lindex $segment 0] findITerm SI] getNet]
      foreach inst $segment {
        lappend old_nets [[$inst findITerm SI] getNet]
      }
      set previous $input
      foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      foreach old $segment new $order {
        if {$old ne [lindex $segment 0] && [[$old findITerm CLK] getNet] ne [[$old_previous findITerm CLK] getNet]} {
          incr before
          if {[scan_link_cost $clocks $old_previous $old] > $safe_budget} {
            incr unsafe_before
          }
        }
        set old_previous $old
      }
      set new_previous ""
      foreach inst $order {
        if {$new_previous ne "" && [[$inst findITerm CLK] getNet] ne [[$new_previous findITerm CLK] getNet]} {
          incr after
          if {[scan_link_cost $clocks $new_previous $inst] > $safe_budget} {
            incr unsafe_after
          }
        }
        set new_previous $inst
      }
      lappend new_segments $order
      set length_before [expr {$length_before + [scan_length $segment]}]
      set length_after [expr {$length_after + [scan_length $order]}]
    }

    # the lock-up latch takes the last flop of the core-clock segment, which stays in place
    set length [llength [concat {*}$new_segments]]
    incr chained $length
    puts $handle "chain $chain length $length scan_in\[$chain\] scan_out\[$chain\]"
    set index 0
    foreach order $new_segments {
      if {$index > 0} {
        puts $handle "  lockup scan_lockup_$chain"
      }
      foreach inst $order {
        puts $handle "  [string map {\\ {}} [$inst getName]]"
      }
      incr index
    }
  }
  close $handle

  # repair buffers and inverters that fed only scan inputs now drive nothing
  set removed 0
  while {[llength $old_nets] > 0} {
    set next {}
    foreach net [lsort -unique $old_nets] {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
      set driver [scan_driver_of $net]
      if {[llength $sinks] > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [$driver getInst]
      lappend next [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
    set old_nets $next
  }
  if {$chain == 0} {
    error "no scan-out gate found, so no chain was reordered"
  }
  set flops [llength [lsearch -all [lmap inst [$block getInsts] {string match SDFH* [[$inst getMaster] getName]}] 1]]
  if {$chained != $flops} {
    error "the chains hold $chained of $flops scan flops"
  }
  puts [format "scan order: %d chains, scan paths between leaf nets %d before and %d after, of which over the hold\
    budget of %.0f ps by their clocks %d before and %d after, scan wire %.0f um before and %.0f um after, %d\
    buffers without loads removed" $chain $before $after $safe_budget $unsafe_before $unsafe_after $length_before \
    $length_after $removed]
  return [list $before $after $unsafe_before $unsafe_after]
}
