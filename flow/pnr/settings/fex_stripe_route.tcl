# ============================================================================
# fex_stripe_route.tcl : partition settings from scan to final
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain k runs from scan_in[k] to scan_out[k] over the flops of its clock.
set chain_clocks        {0 clk 1 clk 2 clk 3 ring_clk}
set chain_band          2.7
set leaf_band           20.0
set scan_in_buffer      BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size        20
set cluster_diameter    40
set cts_options         {}
set sram_clock_buffer   BUFx4_ASAP7_75t_L
# Covers hold that flat timing at the top reads worse than the partition alone.
set hold_margin         10.0
set cts_setup_margin    5.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With the platform's 0.25 on every layer, detailed routing of run 016 left
# 44,386 violations after its first pass, most of them spacing and shorts
# on M2 and M3 between dense pins. Keeping 55% and 45% of them free left
# overflow that global route had not removed after 40 minutes, and 45% and
# 35% cost 116 ps of setup in detours (run 021).
set route_adjustments   {M2 0.35 M3 0.30 M4 0.25 M5 0.25 M6 0.25}
# The tree is sized for wires on M5. With clocks routed on M2 to M6, hold at
# the fast corner fell from +7 to -81 ps between the tree and global route.
set clock_layers        M4-M6
# Setup at global route reads worse than after detailed route on this kit
# (signoff help closing), and the ECO stage repairs what is left. On the
# outline with the SRAMs counted, reads from the banks into the crossbar
# start from SRAM clocks up to 180 ps after their capture registers and
# reach global route at -44 ps (run 030).
set route_setup_floor   -60.0
set fill_masters        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                         DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# Detailed route stops after its first pass (pass 0; the router counts its
# passes from 0, and the bound names the last). That pass leaves some 37,000
# violations on M2 to M4 (run 025), and the second had not reached 20%
# after 40 minutes on 11 threads. Neither a core with the SRAMs counted nor
# a free site beside each cell changed that much: 16,233 violations at 80%
# of the first pass of run 031 against 19,878 in run 028. A routed database
# with its violations listed is the most this level gives until their cause
# is found. The ECO stage's routing keeps the same bound.
set route_end_iteration 0
