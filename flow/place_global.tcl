source flow/common.tcl
read_sdc $func_sdc
free_scan_enable {""}
plan_clock_arrivals

# placement
# timing weights the nets and the router's estimate swells crowded cells; the density leaves room for repair
# and the clock tree
# The placer's own passes of buffering and sizing are not kept. They buffered every late net under ideal
# clocks and wire estimates that later steps replace, 10,110 buffers in run 18, where the repair after
# placement puts in what the placed design needs.
global_placement -timing_driven -routability_driven -density 0.70 -keep_resize_below_overflow 0

write_db $level_dir/3_1_gpl.odb
