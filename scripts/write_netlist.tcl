# Verilog netlist of a layout stage, read by the equivalence check
# usage: NETLIST_DB=build/uluru_rake/3_place.odb NETLIST_FILE=build/uluru_rake/3_place.v \
#        $(PNR) scripts/write_netlist.tcl

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
