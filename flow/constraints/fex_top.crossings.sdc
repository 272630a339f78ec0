# ============================================================================
# fex_top.crossings.sdc : clock domain crossings and reset pins of the top
# ============================================================================

# ============================================================================
# Reset pins
# ============================================================================

# rst_n changes at any time and loads only the first stage of its
# synchronizer. One core period bounds the path, outside delay included, so
# the ports close and the logic enters reset on the counted clk edges. Hold
# has no meaning for the unclocked input.
set core_reset_stage [get_pins u_core_reset/u_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# ring_rst_n likewise loads only its synchronizer, and the same bound keeps
# its counted ring_clk edges, with hold left out for the same reason.
set ring_reset_stage [get_pins u_ring_reset/u_sync/stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage

# ============================================================================
# Configuration crossing, ring_clk to clk
# ============================================================================

# THRESH and HEIGHT are held from the rising request until the acknowledge
# returns through two clk and two ring_clk synchronizer stages, and clk
# captures them only after its synchronized request rises. One core period
# bounds their wires, so the vector has settled before the request can reach
# the core, and hold has no meaning between the asynchronous clocks.
set config_vector [get_cells u_cfg_crossing/held_vector*]
set_max_delay 1000 -ignore_clock_latency -from $config_vector -to [get_clocks clk]
set_false_path -hold -from $config_vector -to [get_clocks clk]

# ============================================================================
# Status crossings, clk to ring_clk
# ============================================================================

# The partitions' own crossings are seen only where their netlists are read
# flat with the top's. Elsewhere the partition is a cell with its own views.
set stripes_flat [expr {![llength [get_lib_cells -quiet */fex_stripe]]}]

# DESC_COUNT and the counters of each partition are held in the same way and
# captured by ring_clk after its synchronized request rises. One core period
# bounds their wires, and hold has no meaning between the asynchronous
# clocks.
set status_vector [get_cells u_desc_count_crossing/held_vector*]
if {$stripes_flat} {
  set status_vector [concat $status_vector [get_cells u_stripe*/u_ring_node/u_status_crossing/held_vector*]]
}
set_max_delay 1000 -ignore_clock_latency -from $status_vector -to [get_clocks ring_clk]
set_false_path -hold -from $status_vector -to [get_clocks ring_clk]

# ============================================================================
# Handshakes
# ============================================================================

# Requests, refresh requests and acknowledges enter their first synchronizer
# stage at any time. One core period bounds them, so the handshake delay
# stays as counted, and hold has no meaning between the asynchronous clocks.
set handshake_stages [get_pins {u_cfg_crossing/u_request_sync/stage1*/D
                                u_cfg_crossing/u_acknowledge_sync/stage1*/D
                                u_cfg_crossing/u_refresh_sync/stage1*/D
                                u_desc_count_crossing/u_request_sync/stage1*/D
                                u_desc_count_crossing/u_acknowledge_sync/stage1*/D}]
if {$stripes_flat} {
  set handshake_stages [concat $handshake_stages \
    [get_pins {u_stripe*/u_ring_node/u_status_crossing/u_request_sync/stage1*/D
               u_stripe*/u_ring_node/u_status_crossing/u_acknowledge_sync/stage1*/D}]]
}
set_max_delay 1000 -ignore_clock_latency -to $handshake_stages
set_false_path -hold -to $handshake_stages
