# setup margins of the stages before extraction, in ps
# Each covers the 95th-percentile loss of slack from its stage to extracted routing in the stage drift table,
# with the estimates from the extraction rules. Run 8 lost 150 ps from placement, 16 ps from the clock tree and
# 16 ps from global route. Placement is timed with ideal clocks, so most of its loss comes with the tree: the
# hold buffers in front of the macro inputs, the earlier clock at the clock gates' enables, and the dispatch row
# registers. The clock-tree margin stays at the 50 ps that run 6 measured without the rules.
set place_setup_margin 165
set cts_setup_margin 50
set grt_setup_margin 20

# hold margins, in ps
set cts_hold_margin 5
set grt_hold_margin 0

# margins of the hold repair on extracted routing, in ps
# The sign-off extraction and ours agree to a few picoseconds, so a small hold margin covers it, and the setup
# margin keeps the repair from spending setup slack that the port budgets need.
set eco_hold_margin 3
set eco_setup_margin 5

# slew and capacitance margins of every repair before routing, in percent of the Liberty limits
# Routed wires add a little to the estimate, and scan_en's leaves at the entry clock gates had ended 0.1% over.
set slew_margin 10
set cap_margin 10
