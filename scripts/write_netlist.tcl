# usage: INPUT=LAYOUT.odb OUTPUT=NETLIST.v, run by the place-and-route tool
read_db $::env(INPUT)
write_verilog $::env(OUTPUT)
