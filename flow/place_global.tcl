source flow/common.tcl
read_sdc $func_sdc
free_scan_enable {""}

# placement
# timing weights the nets and the router's estimate swells crowded cells; the density leaves room for repair
# and the clock tree
global_placement -timing_driven -routability_driven -density 0.70

write_db $level_dir/3_1_gpl.odb
