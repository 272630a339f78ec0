# ============================================================================
# blackbox.tcl : parameter-free instances of the partition
# ============================================================================

# The black box of fex_stripe keeps the parameters of its RTL, and the
# netlist readers of the layout stages take no parameter list on a cell.
# The partition is hardened with its defaults, so they are dropped here.
set names {}
foreach line [split [tee -q -s result.string dump t:fex_stripe] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    dict set names $name 1
  }
}
foreach name [dict keys $names] {
  setparam -unset $name t:fex_stripe
}

# Array registers keep their RTL names, as in the partition
source [file join [file dirname [info script]] .. synth keep_array_names.tcl]
