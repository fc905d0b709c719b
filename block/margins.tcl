# setup margins of the stages before extraction, generated from the measured drift to extracted routing
source [file join [file dirname [info script]] setup_margins.tcl]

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
