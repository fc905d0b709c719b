source flow/common.tcl

# small picture for the run records, supply layers hidden
set options {}
foreach layer {M1 M2 M5 M6 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$options $report_dir/picture_full.png
