source flow/common.tcl

set block [ord::get_db_block]
set patch_file $::env(ECO_PATCH)
set eco_netlist $::env(ECO_NETLIST)

# cells and their connections
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $cells
}

# the driver of every net of the frozen netlist, an output pin or an input port
set drivers [dict create]
set known [dict create]
foreach net [$block getNets] {
  dict set known [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set drivers [$net getName] [list port [$bterm getName]]
    }
  }
}
set before [snapshot $block]

# the logic of the changed netlist
# The comparison of the two netlists differs from program to program, so it stands in a hook that make names.
if {![info exists ::env(ECO_NETLIST_HOOK)] || ![file isfile $::env(ECO_NETLIST_HOOK)]} {
  error "eco patch: ECO_NETLIST_HOOK names no script, so the netlists cannot be compared"
}
source $::env(ECO_NETLIST_HOOK)
set after [snapshot $block]

# the patch: cells removed, cells added with their pins, pins of kept cells that change nets
set removed {}
set added {}
set moved {}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
dict for {name cell} $after {
  lassign $cell master pins
  if {![dict exists $before $name]} {
    lappend added [list $name $master $pins]
    continue
  }
  lassign [dict get $before $name] old_master old_pins
  if {$master ne $old_master} {
    error "eco patch: $name changes from $old_master to $master, which the patch cannot carry"
  }
  foreach {pin net} $pins {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      lappend moved [list $name $pin $net]
    }
  }
  foreach {pin net} $old_pins {
    if {![dict exists $pins $pin]} {
      lappend moved [list $name $pin {}]
    }
  }
}

# nets of the patch that the frozen netlist already has are found in the layout by their drivers there
set used {}
foreach cell $added {
  foreach {pin net} [lindex $cell 2] {
    lappend used $net
  }
}
foreach change $moved {
  lappend used [lindex $change 2]
}
foreach name $removed {
  foreach {pin net} [lindex [dict get $before $name] 1] {
    lappend used $net
  }
}

# a new register takes the clock of the register of the frozen netlist whose name is nearest its own and that
# shares its clock net there
proc name_stem {name} {
  regsub {\\?\[[0-9]+\\?\].*$} $name {} stem
  return $stem
}
set clocks {}
foreach cell $added {
  lassign $cell name master pins
  if {![dict exists $pins CLK] || [string match ICG* $master]} {
    continue
  }
  set clock_net [dict get $pins CLK]
  set neighbor ""
  dict for {other cell} $before {
    lassign $cell other_master other_pins
    if {[string match ICG* $other_master] || ![dict exists $other_pins CLK] || [dict get $other_pins CLK] ne $clock_net} {
      continue
    }
    if {[name_stem $other] eq [name_stem $name] && ($neighbor eq "" || [string compare $other $neighbor] > 0)} {
      set neighbor $other
    }
  }
  if {$neighbor eq ""} {
    error "eco patch: the new register $name has no register of its name and clock in the frozen netlist"
  }
  lappend clocks [list $name $neighbor]
}

set handle [open $patch_file w]
puts $handle "# written by flow/eco/patch.tcl from $eco_netlist"
foreach name $removed {
  puts $handle [list remove $name]
}
foreach cell $added {
  puts $handle [list add {*}$cell]
}
foreach change $moved {
  puts $handle [list connect {*}$change]
}
foreach net [lsort -unique $used] {
  if {$net eq ""} {
    continue
  }
  if {[dict exists $drivers $net]} {
    puts $handle [list driver $net {*}[dict get $drivers $net]]
  } elseif {![dict exists $known $net]} {
    puts $handle [list new $net]
  } else {
    error "eco patch: $net of the frozen netlist has no driver"
  }
}
foreach pair $clocks {
  puts $handle [list clock {*}$pair]
}

# fan-in of those nets, for drivers that the repairs of the layout have taken away
# Each gate is written with its input nets, up to cone_depth gates deep, and ends at registers and ports.
set cone_depth 6
set level [lsort -unique $used]
set written [dict create]
for {set depth 0} {$depth < $cone_depth && [llength $level] > 0} {incr depth} {
  set next {}
  foreach net $level {
    if {$net eq "" || [dict exists $written $net] || ![dict exists $drivers $net]} {
      continue
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "port" || ![dict exists $before $inst]} {
      continue
    }
    lassign [dict get $before $inst] master pins
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master] || ![string match *_ASAP7_* $master]} {
      continue
    }
    set inputs {}
    set library_cell [[ord::get_db] findMaster $master]
    foreach {input input_net} $pins {
      if {[[$library_cell findMTerm $input] getIoType] eq "INPUT"} {
        lappend inputs $input $input_net
        lappend next $input_net
      }
    }
    puts $handle [list cone $net $inst $pin $master $inputs]
    dict set written $net 1
  }
  set level $next
}
close $handle
puts [format "eco patch: %d cells removed, %d added, %d pins moved, %d new registers" \
  [llength $removed] [llength $added] [llength $moved] [llength $clocks]]
