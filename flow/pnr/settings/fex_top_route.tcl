# ============================================================================
# fex_top_route.tcl : top level settings from scan to final
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 15 run through the partitions; the top stitches its own two.
set chain_clocks        {16 clk 17 ring_clk}
set chain_band          2.7
set leaf_band           20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partitions stay on the tree builder's macro tree, which allows for
# the insertion delay that their views give. Only the SRAMs are moved to
# the register tree.
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size        20
set cluster_diameter    40
set cts_options         {}
set sram_clock_buffer   BUFx4_ASAP7_75t_L
set hold_margin         10.0
set cts_setup_margin    5.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments   {M2 0.35 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set clock_layers        M4-M7
set route_setup_floor   -20.0
set fill_masters        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                         DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
