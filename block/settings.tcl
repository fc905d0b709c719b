# clocks
# The register-port clock is a small domain of its own. The clock-tree stage delays its root until its mean
# arrival meets that of the core clock as routed (register_port_clock_lag in the margins), and its flops close
# one scan chain behind a lock-up latch.
set core_clock clk
set register_port_clock clk_reg

# planned clock arrivals at placement, in ps ahead of the registers at the slow corner
# Run 18's tree clocked its 93 clock gates, each over a branch of 42 to 448 registers, 90 to 155 ps ahead of the
# mean register arrival. A gate over at most gate_drive_limit registers leads them by its own delay alone. The
# gate lead is given as the lead of such a small gate and that of a gate over a branch.
set planned_gate_lead {40 110}

# a clock gate drives up to this many registers without a tree of its own, sized for a clock slew at them of at
# most the limit in ps at the slow corner, on the placement estimate; one that the largest size leaves over it gets
# a tree buffer amid its registers
set gate_drive_limit 8
set gate_slew_limit 45

# the macros' clock pins hang this many tree stages above the nearest leaf buffer of the registers
set macro_clock_lead 2

# delay cell that buffers an input port whose loads are registers alone, for the inputs' hold
set input_delay_cell HB4xp67_ASAP7_75t_R

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 16
# A scan link meets hold without a delay cell where the capturing flop's late clock, less the launching flop's
# early clock and the pessimism that their common tree path takes back, stays within this budget in ps at the
# fast corner: the clock-to-output of about 33 ps less the 8 ps uncertainty, the scan input's hold of about
# 7 ps and the routed repair's 8 ps margin. Such a link is taken in place of the link to the nearest flop only
# if it is at most the reach in um longer.
set scan_link_budget 10
set scan_safe_reach 10.0

# outline
# Frozen at RTL freeze, so that no resynthesis or ECO moves the die. The synthesized cells, flops at scan size,
# and the macros came to about 19,000 um2, which at the starting utilization of 62% asks for 30,650 um2 of core
# twice as tall as wide: 2,282 sites by 921 rows (30,643 um2), inset by four rows on every side.
set core_margin 1.08
set core_sites 2282
set core_rows 921

# floorplan targets of the floorplan check
set aspect_ratio 2.0
set start_utilization 62.0
set macro_count 18

# late nets of the global route
# Nets of at least this length, in um, on paths within this setup slack, in ps, get twice the spacing. The
# detailed router's own spacing showed on the paths within about 150 ps in run 12.
set late_net_slack 150
set late_net_length 15.0

# bump pads of the chip over the block, which feed the drop analysis
set bump_size 16.0
set bump_pitch 50.0
