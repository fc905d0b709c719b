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

# abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  read_sdc $func_sdc
  write_sdc $view_dir/${design}_func.sdc
  file copy -force $level_dir/6_final.v $level_dir/6_final.gds $view_dir
}
