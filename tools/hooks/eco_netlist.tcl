# the netlist in the session takes on the logic of eco_netlist, keeping every cell that still serves
update_netlist $eco_netlist
