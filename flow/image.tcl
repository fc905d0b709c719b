source flow/common.tcl

# placement picture, with the supply layers hidden
set options {}
foreach layer {M1 M2 M5 M6 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $report_dir/place.png
