# functional mode, times in ps and loads in fF as in the ASAP7 Liberty

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan is off in this mode, which also holds every clock gate to its functional enable
set_case_analysis 0 [get_ports scan_en]

# neighbor's driver and pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only, so their delays carry a wider margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_reg]

# dispatch
set_input_delay {*}$core -max 500 [get_ports disp_*]
set_input_delay {*}$core -min 0 [get_ports disp_*]

# agu
set_input_delay {*}$core -max 410 [get_ports agu_*]
set_input_delay {*}$core -min 0 [get_ports agu_*]

# invalidate
set_input_delay {*}$core -max 360 [get_ports inv_*]
set_input_delay {*}$core -min 0 [get_ports inv_*]

# probe
set_input_delay {*}$core -max 360 [get_ports probe_slot_free]
set_input_delay {*}$core -min 0 [get_ports probe_slot_free]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" probe_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" probe_*]

# fill
set_input_delay {*}$core -max 360 [get_ports fill_*]
set_input_delay {*}$core -min 0 [get_ports fill_*]

# completion
set_output_delay {*}$core -max 455 [get_ports cmpl_*]
set_output_delay {*}$core -min 0 [get_ports cmpl_*]

# register port
set_input_delay {*}$register_port -max 2000 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$register_port -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register_port -max 2000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register_port -min 0 [get_ports -filter "direction == output" reg_*]

# scan ports carry nothing in this mode, but keep a budget of 40% of the core period so that every endpoint is
# constrained
set_input_delay {*}$core -max 364 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 364 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# resets
# rst_n is asynchronous and enters a two-flop synchronizer. It takes a nominal delay on clk, so that its endpoint is
# constrained, and the bound below replaces that budget.
set_input_delay {*}$core 0 [get_ports rst_n]
# the wire to the synchronizer settles within one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# rst_reg_n enters its own synchronizer in clk_reg and is constrained alike
set_input_delay {*}$register_port 0 [get_ports rst_reg_n]
# the wire to the synchronizer settles within one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_reg_n]
# an asynchronous input has no hold relation to clk_reg
set_false_path -hold -from [get_ports rst_reg_n]

# crossings
# held address, data and write flag from clk_reg must settle within one core period, well before the two-flop
# synchronized request lets the core side load them
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# the clocks are asynchronous, so no hold relation exists from clk_reg to clk
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# held read data and the acknowledge level from clk settle within one core period, far inside the synchronizer
# delay of the register-port side
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# the clocks are asynchronous, so no hold relation exists from clk to clk_reg
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
