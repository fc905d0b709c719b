# setup margins of the stages before extraction, generated from the measured drift to extracted routing
source [file join [file dirname [info script]] setup_margins.tcl]

# hold margins, in ps
set cts_hold_margin 5
set grt_hold_margin 0

# drift of the register-port clock against the core clock, in ps at the fast corner
# From the tree stage's estimate to sign-off extraction, run 34's core clock's mean register arrival fell from
# 227.8 to 208.2 ps and the register port's from 227.2 to 224.4 ps (16.2 ps behind the core; 27.0 ps at the
# slow corner), which took hold slack from the register port's inputs in shift. The tree stage aims the
# register port's mean arrival this far below the core clock's estimated mean.
set register_port_clock_lag 16.8

# margins of the hold repair on extracted routing, in ps
# A top that times the block flat, with its own clock tree and extraction, reads the inner hold paths a few
# picoseconds apart from the block's own analysis, so routed hold keeps 10 ps in hand: 8 ps, as much as the hold
# uncertainty, and 2 ps for sign-off's own extraction and mean clock arrival, which read the worst hold path 1.5 ps
# below the flow's in run 31 and 1.3 ps below it in func in run 33; with the constraints read on the extraction,
# the register that the port budgets count from arrives within 1 ps of sign-off's at the fast corner (run 36). The
# setup margin keeps the repair from spending setup slack that the port budgets need, and has it lift every path
# under 50 ps: the specification keeps 5% of the period, 45 ps, and sign-off extraction reads a few ps apart.
set eco_hold_margin 10
set eco_setup_margin 50

# slew and capacitance margins of every repair before routing, in percent of the Liberty limits
# Routed wires add a little to the estimate, and scan_en's leaves at the entry clock gates had ended 0.1% over.
set slew_margin 10
set cap_margin 10
