# scan shift mode, times in ps and loads in fF as in the ASAP7 Liberty

# tester clock
# The tester drives clk and clk_reg from one clock with one waveform, so the two register trees are timed as one
# synchronous clock and the lock-up latch between them is checked for hold.
create_clock -name tck -period 10000 [get_ports {clk clk_reg}]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every register loads its scan input, and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]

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
set tester [at_mean_arrival tck]

# scan chains
# The tester reaches the scan pins through the chip's test wrapper and pads. 40% of the shift period (4 ns) each
# way leaves that path most of the cycle, while the block needs only the wire to the first or from the last
# register of a chain.
set_input_delay {*}$tester -max 4000 [get_ports scan_in]
set_input_delay {*}$tester -min 0 [get_ports scan_in]
set_output_delay {*}$tester -max 4000 [get_ports scan_out]
set_output_delay {*}$tester -min 0 [get_ports scan_out]

# functional ports
# They carry nothing while shifting, but the tester drives and strobes them on the same clock, so they keep the
# scan budget and every endpoint stays constrained.
set functional_inputs [get_ports -filter "direction == input" {disp_* agu_* inv_* probe_* fill_* reg_*}]
set functional_outputs [get_ports -filter "direction == output" {probe_* cmpl_* reg_*}]
set_input_delay {*}$tester -max 4000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 4000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs

# resets
# Each reset is asynchronous and enters a two-flop synchronizer. It takes a nominal delay on the tester clock, so
# that its endpoint is constrained, and the bounds below replace that budget.
set_input_delay {*}$tester 0 [get_ports {rst_n rst_reg_n}]
# the wire to each synchronizer settles within one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# an asynchronous input has no hold relation to the tester clock
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
