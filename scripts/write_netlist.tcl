# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST_OUT)
