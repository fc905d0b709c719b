source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "$scan_enable_port has no net"
}

# every flop becomes the scan flop of the same drive
# SI joins D until the chains are stitched, so that placement sees no new net and shift captures as func does
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^ICG} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

# test enables of the clock gates
# The gates that synthesis puts on register enables hold their test enable low, so shift would stop every
# register behind them. Each one takes the scan enable, as the gates of the design's own wrapper do.
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    lappend old_nets $net
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}

# tie cells left without loads
foreach net [lsort -unique $old_nets] {
  set loads 0
  set tie NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "NULL"} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
global_connect
puts "scan flops: $swapped, clock gates given the scan enable: $gates"

# cell area as the design enters placement, which the floorplan check holds to the starting utilization
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
odb::dbDoubleProperty_create $block start_cell_area $cell_area

write_db $level_dir/2_3_scan.odb
