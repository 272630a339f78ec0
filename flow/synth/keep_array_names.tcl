# ============================================================================
# keep_array_names.tcl : array registers keep their RTL names
# ============================================================================

# read_slang turns unpacked arrays into memories, and synthesis then widens
# them into a few wide words, so a register such as address_complement[1][3]
# was named address_complement[0][11]. Mapped here, before synthesis proper,
# each element keeps its own index and the netlist can be compared with the
# RTL register by register.
memory_collect
memory_map
