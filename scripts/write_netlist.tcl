# Write the flat Verilog netlist of a database
#
# openroad -exit scripts/write_netlist.tcl, with DROMORE_ODB (the database) and
# DROMORE_OUT (the netlist to write).

read_db $::env(DROMORE_ODB)
write_verilog $::env(DROMORE_OUT)
