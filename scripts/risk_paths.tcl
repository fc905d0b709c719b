# worst setup path of each path class that the specification names as a risk, on the final layout with the
# extracted wires of the slow view
# CLASSES names a file that changes the class table after it is set, for the bad case, and CHECK_NAME renames
# the table
source flow/common.tcl

set check_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "risk_paths"}]
set spef $level_dir/views/${design}_slow.spef
if {![file exists $spef]} {
  error "risk_paths: $spef is missing, so the final layout has no extracted wires"
}
if {[file mtime $spef] < [file mtime $input]} {
  error "risk_paths: $spef is older than [file tail $input]"
}

# classes of the block, then the bad case's changes
if {![info exists ::env(RISK_CLASSES)] || ![file isfile $::env(RISK_CLASSES)]} {
  error "risk_paths: RISK_CLASSES names no class table"
}
source $::env(RISK_CLASSES)
if {[info exists ::env(CLASSES)]} {
  source $::env(CLASSES)
}

# mode func at the slow corner on extracted wires
set ::clock_tree_built 1
set_mode func
define_scene func_slow -mode func -liberty [corner_libs slow SS]
read_spef $spef
read_sdc -mode func $func_sdc
set period [get_property [get_clocks clk] period]
set flag_limit [expr {0.05 * $period}]

# registers and macros by name
# The data pins of a register leave out SI and SE, the scan pins, whose checks time the shift path only.
set register_cells {}
set macro_cells {}
foreach cell [all_registers -cells] {
  if {[get_property $cell is_memory]} {
    dict lappend macro_cells [get_property $cell ref_name] $cell
  } else {
    dict set register_cells [get_full_name $cell] $cell
  }
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE}} {
    set name [get_full_name $pin]
    dict lappend data_pins [string range $name 0 [string last / $name]-1] $pin
  }
}
set clock_cells {}
foreach clock {clk clk_reg} {
  foreach cell [all_registers -cells -clock $clock] {
    dict set clock_cells $clock [get_full_name $cell] 1
  }
}

# start or end objects of one side of a class
proc side_objects {side role} {
  lassign $side kind pattern option
  if {$kind eq "macros" && $role ne "from" || $kind eq "macro_pins" && $role ne "to"} {
    error "risk_paths: '$side' cannot be a $role side"
  }
  set objects {}
  switch -- $kind {
    registers {
      dict for {name cell} $::register_cells {
        if {![regexp $pattern $name] || ($option ne "" && ![dict exists $::clock_cells $option $name])} {
          continue
        }
        if {$role eq "from"} {
          lappend objects $cell
        } elseif {[dict exists $::data_pins $name]} {
          lappend objects {*}[dict get $::data_pins $name]
        }
      }
    }
    macros - macro_pins {
      dict for {master cells} $::macro_cells {
        if {![string match $pattern $master]} {
          continue
        }
        if {$kind eq "macros"} {
          lappend objects {*}$cells
          continue
        }
        foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
          if {[regexp $option [get_property $pin lib_pin_name]]} {
            lappend objects $pin
          }
        }
      }
    }
    default {
      error "risk_paths: a side must be registers, macros or macro_pins, not '$side'"
    }
  }
  return $objects
}

# depth, wire share and ends of one path
# Every register of the block launches on the rising edge. A path whose exception ignores clock latency
# launches at time zero, which shows as a clock pin that the data leaves before the clock arrives.
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  set start_arrival [get_property [lindex $points 0] arrival]
  set launch $start_arrival
  if {![$start is_top_level_port]} {
    set pins [[$path_end path] pins]
    set clock_pin [lindex $pins [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_name]+1]
    if {$clock_pin eq "" || [get_full_name [$clock_pin instance]] ne [get_full_name [$start instance]]} {
      error "risk_paths: no launch clock pin found for $start_name"
    }
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set launch [expr {$clock_arrival <= $start_arrival ? $clock_arrival : 0.0}]
  }
  set depth 0
  set wire 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from_pin [get_property [lindex $points $i-1] pin]
    set to_pin [get_property [lindex $points $i] pin]
    set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points $i-1] arrival]}]
    if {![$from_pin is_top_level_port] && ![$to_pin is_top_level_port]
        && [get_full_name [$from_pin instance]] eq [get_full_name [$to_pin instance]]} {
      incr depth
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set data_delay [expr {[get_property [lindex $points end] arrival] - $launch}]
  return [dict create slack [get_property $path_end slack] depth $depth \
    wire_share [expr {100.0 * $wire / $data_delay}] \
    start $start_name end [get_full_name [get_property $path_end endpoint]]]
}

# worst path and endpoint count of each class
set rows {}
set failures {}
dict for {name class} $classes {
  set from [side_objects [dict get $class from] from]
  set to [side_objects [dict get $class to] to]
  if {[llength $from] == 0 || [llength $to] == 0} {
    lappend failures "$name: [expr {[llength $from] ? "no end matches [dict get $class to]" : "no start matches [dict get $class from]"}]"
    continue
  }
  set endpoints {}
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -scenes func_slow -from $from -to $to \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set endpoints [get_full_name $pin] $pin
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    lappend failures "$name: no timed path from [llength $from] starts ([dict get $class from]) to [llength $to] ends ([dict get $class to])"
    continue
  }

  # every macro of a macro side must be on a path of the class
  set idle {}
  switch -- [lindex [dict get $class to] 0] {
    macro_pins {
      set reached {}
      foreach pin [dict values $endpoints] {
        dict set reached [get_full_name [$pin instance]] 1
      }
      foreach pin $to {
        set macro [get_full_name [$pin instance]]
        if {![dict exists $reached $macro]} {
          dict set idle $macro 1
        }
      }
    }
  }
  if {[lindex [dict get $class from] 0] eq "macros"} {
    foreach macro $from {
      if {[llength [find_timing_paths -path_delay max -scenes func_slow -from $macro -to $to]] == 0} {
        dict set idle [get_full_name $macro] 1
      }
    }
  }
  if {[dict size $idle] > 0} {
    lappend failures "$name: no timed path at [join [dict keys $idle] {, }]"
    continue
  }
  lappend rows $name [path_figures $worst] [dict size $endpoints]
}

# whole block for reference
set endpoints {}
set worst ""
foreach path_end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000000 -endpoint_path_count 1] {
  dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
  if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
    set worst $path_end
  }
}
if {$worst eq ""} {
  lappend failures "whole block: no timed path"
} else {
  lappend rows "whole block" [path_figures $worst] [dict size $endpoints]
}

# table
set lines {}
lappend lines "worst setup path of each risk class: [file tail $input] with [file tail $spef], mode func, slow corner"
lappend lines [format "flagged under %.1f ps, 5%% of the %.0f ps period" $flag_limit $period]
lappend lines "depth counts the cells after the launch register, and the wire share is the delay of the path's net arcs"
lappend lines "over its delay from the launch clock at the register"
lappend lines ""
lappend lines [format "%-24s %9s %6s %7s %10s %-5s  %s" class "slack ps" depth "wire %" endpoints flag "start -> end"]
set flagged 0
foreach {name figures count} $rows {
  set low [expr {[dict get $figures slack] < $flag_limit}]
  incr flagged $low
  lappend lines [format "%-24s %9.1f %6d %7.1f %10d %-5s  %s -> %s" $name [dict get $figures slack] \
    [dict get $figures depth] [dict get $figures wire_share] $count [expr {$low ? "LOW" : ""}] \
    [dict get $figures start] [dict get $figures end]]
}
lappend lines ""
lappend lines [format "rows under %.1f ps: %d" $flag_limit $flagged]
foreach failure $failures {
  lappend lines "FAIL $failure"
}

set handle [open $report_dir/$check_name.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $failures] > 0} {
  error "risk_paths: [llength $failures] of [expr {[dict size $classes] + 1}] rows failed, see $report_dir/$check_name.txt"
}
