# ============================================================================
# fex_stripe.func.sdc : functional-mode constraints of the stripe partition
# ============================================================================

# The flow reads a copy of this file from its results folder, so the folder
# of the files sourced below comes from FEX_SDC_DIR when that is set.
set sdc_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FEX_SDC_DIR)]} {
  set sdc_dir $::env(FEX_SDC_DIR)
}

set clk_period      1000
set ring_clk_period 4000
source $sdc_dir/fex_stripe.clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan_en low. The chain inputs are idle and held low
# too, so the first register of each chain has no open path into SI.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source $sdc_dir/fex_stripe.ports.sdc

# ============================================================================
# Scan
# ============================================================================

# Chain ends are read by nobody in functional mode. They keep the budget of
# the other outputs of their chain's clock, so the last flip-flop of a chain
# is timed to its port like any other output and needs no exception.
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -max $core_outside $core_chain_ends
set_output_delay {*}$core_clock -min 0             $core_chain_ends
set_output_delay {*}$ring_clock -max $ring_outside [get_ports {scan_out[3]}]
set_output_delay {*}$ring_clock -min 0             [get_ports {scan_out[3]}]

source $sdc_dir/fex_stripe.crossings.sdc
