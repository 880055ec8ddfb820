# -----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a level's database
# -----------------------------------------------------------------------------

read_db $::env(FXT_ODB)
write_verilog $::env(FXT_NETLIST)
