source flow/common.tcl

# placement picture, with the supply layers hidden
# PICTURE=route draws the routed layout smaller, with the signal layers
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "place"}]
set options {}
if {$picture eq "route"} {
  foreach layer {M1 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution 0.25 {*}$options $report_dir/route.png
} else {
  foreach layer {M1 M2 M5 M6 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution 0.1 {*}$options $report_dir/place.png
}
