# setup margins of the stages before extraction, generated from the measured drift to extracted routing
source [file join [file dirname [info script]] setup_margins.tcl]

# hold margins, in ps
set cts_hold_margin 5
set grt_hold_margin 0

# margins of the hold repair on extracted routing, in ps
# A top that times the block flat, with its own clock tree and extraction, reads the inner hold paths a few
# picoseconds apart from the block's own analysis, so routed hold keeps 17 ps in hand: 8 ps, as much as the hold
# uncertainty, and 9 ps for sign-off's own extraction and mean clock arrival, which read the worst hold path 1.5 ps
# below the flow's in run 31 and the register port's inputs in shift 6.8 ps below it in run 33. The
# setup margin keeps the repair from spending setup slack that the port budgets need, and has it lift every path
# under 50 ps: the specification keeps 5% of the period, 45 ps, and sign-off extraction reads a few ps apart.
set eco_hold_margin 17
set eco_setup_margin 50

# slew and capacitance margins of every repair before routing, in percent of the Liberty limits
# Routed wires add a little to the estimate, and scan_en's leaves at the entry clock gates had ended 0.1% over.
set slew_margin 10
set cap_margin 10
