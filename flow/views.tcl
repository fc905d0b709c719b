source flow/common.tcl

if {[llength $corners] != 1} {
  error "views: VIEW_CORNER must name one corner, slow or fast"
}
set corner [lindex $corners 0]
set view_dir $level_dir/views
file mkdir $view_dir

# parasitics
# The extraction rules have one corner, so both corners' files hold the same values. The timer takes the
# extracted wires through SPEF.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# timing model
# The model's constraints leave out the driving cells of the inputs, which would otherwise count the port
# driver into every input arc. The user's own driver takes its place.
set ::clock_tree_built 1
set handle [open $func_sdc]
set lines [split [read $handle] "\n"]
close $handle
set model_sdc $view_dir/model_func.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $handle
read_sdc $model_sdc
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# abstract, constraints, netlist and layout, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  file copy -force $level_dir/6_final.v $level_dir/6_final.gds $view_dir

  # constraints of both modes, each mode with a scene of its own
  # The port budgets count from the mean clock arrival, which the constraints find from the scene's arrivals
  # and which the written file keeps as the clock pin of the register nearest that mean. Every value is written
  # out as a number, so the files need no project or sign-off file.
  set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner SS]
  }
  read_spef $view_dir/${design}_$corner.spef
  foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    read_sdc -mode $mode $sdc
    write_sdc -mode $mode $view_dir/${design}_$mode.sdc
  }
}
