# register-file prefetch unit after its first functional ECO, ASAP7, one flat level: the block's limits, unchanged
kind = "block"
kit = "asap7"

# ceiling: twice the 80,000-cell estimate
cells = 160000

[limits]
ir_drop_pct = 3

# crossings settle within one core period
[timing]
max_delay_ns = 0.909

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# west edge, core clock
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["agu_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["fill_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# the free-slot bits come from the fill side of the cache
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["cmpl_*"]
modes = ["func"]
output_ns = [0.0, 0.455]

# north edge, register-port clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbor's driver and pin load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# signals on M2 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# throughput of the workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_probes_per_cycle"
min = 2.0

[[goal]]
figure = "bench_completions_per_cycle"
min = 3.0

# die outline at RTL freeze: 125.388 x 250.830 um, from the starting utilization of 62%
[[goal]]
figure = "die_area_um2"
max = 31452.0
