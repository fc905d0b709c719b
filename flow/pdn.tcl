source flow/common.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6 over rows and macros alike, light M7 straps that lift M6 to the mesh,
# and a mesh on M8 and M9 that carries power alone; M9 pairs repeat every 5.4 um, so three straps of each net lie
# under every 16 um bump pad
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A stack from M5 straight to M8 leaves M6 pads 1.6 um tall, over the deck's 640 nm limit, and V7 without its
# enclosure, so M6 reaches M8 through the M7 straps. V6 and V7 need cuts 78 nm apart for the 45 nm spacing of
# the deck, and V8 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# the core straps on M5 pass over each macro and drop onto its M4 supply pins
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo 1.08
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/2_2_pdn.odb
