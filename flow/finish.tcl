source flow/common.tcl

set block [ord::get_db_block]

# fill
# every gap in the rows gets a filler, decaps first, so that the wells and rails run unbroken
set fill_cells [tech_list fill_cells.txt]
filler_placement $fill_cells
global_connect
check_placement

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def

# netlist without the cells that exist only in the layout
set physical_only [concat $fill_cells [tech_list tap_cells.txt]]
write_verilog -remove_cells $physical_only $level_dir/6_final.v

# counts
set placed 0
set area 0.0
set physical 0
set macros 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getName] in $physical_only} {
    incr physical
  } else {
    incr placed
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set handle [open $report_dir/final.txt w]
puts $handle [format "placed cells %d (%.1f um2), macros %d, fill and tap cells %d" $placed $area $macros $physical]
close $handle
report_design_area >> $report_dir/final.txt
