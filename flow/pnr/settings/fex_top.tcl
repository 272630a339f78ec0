# ============================================================================
# fex_top.tcl : top level settings by stage
# ============================================================================

set design        fex_top
set vt_list       {R L SL}
set ram_masters   {fakeram_256x64 fakeram7_256x256}
set block_lefs    [list $::env(STRIPE_LEF)]
set block_libs    [list SS [list $::env(STRIPE_LIB_SS)] FF [list $::env(STRIPE_LIB_FF)]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set target_utilization  0.50
set core_margin         1.08
set band_room           12.0

# ----------------------------------------------------------------------------
# Partitions and macros
# ----------------------------------------------------------------------------

set partition_master    fex_stripe
set partition_count     4
set partition_channel   10.8
set buffer_master       fakeram7_256x256
set buffer_count        2
set header_master       fakeram_256x64
set header_count        1
set ram_channel         14.0
set packer_strip        21.6
set macro_halo          1.0

# Regions that steer global placement
set band_channel        8.64
set intake_width        43.2
# Run 033's DRC markers clustered in the normalizer at 86.4 um, where its
# 17,673 cells stood densest, while the band west of it was nearly empty.
set normalizer_width    172.8
# The dealer's registers at each partition's pixel port, and its relay,
# in the strip above the partitions (floorplan.tcl); the widths are the
# pixel port's, from the specification's partition interface.
set port_region_width   43.2
set pixel_data_width    64
set pixel_config_width  27

# ----------------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------------

set pin_layer_hor       M4
set pin_layer_ver       M5
set west_pins           {{pix_tdata* pix_tvalid pix_tlast pix_tuser} {pix_tready}}
set east_pins           {{desc_tdata* desc_tlast desc_tready} {desc_tvalid}}
set south_pins          {{ring_in_*} {ring_out_*}}
set north_span          {0.40 0.75}
set north_order {
  {scan_in*}
  {clk ring_clk ring_rst_n scan_en}
  {scan_out*}
}
set reset_position      0.30

# ----------------------------------------------------------------------------
# Taps, grid and routing
# ----------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set min_row_width       10.0
set signal_layers       M2-M7
set supply_pin_layer    M9
# The rails reach M5 only through stacks of single cuts, so dense logic
# needs its M5 straps close, and the M6 straps that feed them as well.
set m5_strap_pitch      2.16
set m6_strap_pitch      2.7
# Each partition draws 190 mA (133.4 mW on the workload) through the top's
# M7 straps onto its M6 pins. At 10.8 um M7 and 21.6 um M8 and M9 the
# static drop was 3.02% at the partitions (run 033), against the level's
# 1.5%. With the partitions' current alone on the placed grid, M7 at 5.4
# read 2.05%, M8 and M9 at 10.8 read 1.93%, both 1.17%, and M7 and M8 at
# 5.4 with M9 at 10.8 read 0.91% (trials of run 035).
set m7_strap_pitch      5.4
set m8_strap_pitch      5.4
set m9_strap_pitch      10.8

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_clocks      {
  clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16]}
  ring_clk {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[17]}
}
set tie_fanout          16
set tie_beside_load     1
set place_density       0.60
set max_wire_length     80
set setup_margin        0.0

# The partitions tie their chain outputs until the chains are stitched, so
# their views give scan_out no arc and the top's chain ports 0 to 15 have no
# arrival in functional mode.
set allowed_unconstrained {{scan_out\[[0-9]\]} {scan_out\[1[0-5]\]}}
