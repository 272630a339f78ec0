// ============================================================================
// fex_describer.sv : keypoint queue, lattice fetch and descriptor sampling
// ============================================================================

module fex_describer #(
  parameter int LANES = 5
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    frame_phase,
  input  logic [15:0]   wr_pos,

  input  logic          kp_valid,
  input  logic [7:0]    kp_x,
  input  logic [11:0]   kp_y,
  input  logic [9:0]    kp_row,
  input  logic          kp_size,
  input  logic          kp_lap,
  input  logic [14:0]   kp_resp,
  input  logic [7:0]    kp_group,
  input  logic [4:0]    kp_slots_needed,
  output logic          step_hold,

  output logic          tile_valid,
  output logic [5:0]    tile_row,
  output logic [5:0]    tile_word,
  output logic          tile_spill,
  input  logic          tile_rdata_valid,
  input  logic [1023:0] tile_rdata,

  output logic          kpt_valid,
  output logic          kpt_last,
  output logic [39:0]   kpt_data,
  output logic [7:0]    kpt_info,
  input  logic          kpt_credit,

  output logic [15:0]   stat_kpt_count,
  output logic [15:0]   stat_kpt_cycles,
  output logic [15:0]   stat_bank_latency,
  output logic [4:0]    stat_queue_peak
);

  // --------------------------------------------------------------------------
  // Keypoint queue
  // --------------------------------------------------------------------------

  logic        guard_hold;
  logic        next_second;
  logic        next_valid;
  logic [15:0] next_deadline;
  logic [7:0]  next_x;
  logic        next_first_row;
  logic        next_size;
  logic        next_met;
  logic        commit;
  logic [7:0]  head_x;
  logic [11:0] head_y;
  logic        head_size;
  logic        head_lap;
  logic [14:0] head_resp;
  logic [7:0]  head_group;

  fex_keypoint_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wr_pos          (wr_pos),
    .kp_valid        (kp_valid),
    .kp_x            (kp_x),
    .kp_y            (kp_y),
    .kp_row          (kp_row),
    .kp_size         (kp_size),
    .kp_lap          (kp_lap),
    .kp_resp         (kp_resp),
    .kp_group        (kp_group),
    .kp_slots_needed (kp_slots_needed),
    .guard_hold      (guard_hold),
    .step_hold       (step_hold),
    .next_second     (next_second),
    .next_valid      (next_valid),
    .next_deadline   (next_deadline),
    .next_x          (next_x),
    .next_first_row  (next_first_row),
    .next_size       (next_size),
    .next_met        (next_met),
    .head_pop        (commit),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_size       (head_size),
    .head_lap        (head_lap),
    .head_resp       (head_resp),
    .head_group      (head_group),
    .stat_queue_peak (stat_queue_peak)
  );

  // --------------------------------------------------------------------------
  // Lattice fetch
  // --------------------------------------------------------------------------

  logic [5:0]  store_count;
  logic        load_window;
  logic        load_first_rows;
  logic        load_prefetch_first;
  logic        load_prefetch_second;
  logic        load_spill_low;
  logic        load_spill_high;
  logic [8:0]  load_points;
  logic [2:0]  load_lanes;
  logic        load_first_zero;
  logic [19:0] load_slot;
  logic        load_row_spill;
  logic [4:0]  load_row;
  logic [5:0]  load_stamp;
  logic [5:0]  stamp_now;

  fex_lattice_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_phase          (frame_phase),
    .wr_pos               (wr_pos),
    .next_valid           (next_valid),
    .next_deadline        (next_deadline),
    .next_x               (next_x),
    .next_first_row       (next_first_row),
    .next_size            (next_size),
    .next_second          (next_second),
    .next_met             (next_met),
    .commit               (commit),
    .store_count          (store_count),
    .guard_hold           (guard_hold),
    .tile_valid           (tile_valid),
    .tile_row             (tile_row),
    .tile_word            (tile_word),
    .tile_spill           (tile_spill),
    .tile_rdata_valid     (tile_rdata_valid),
    .load_window          (load_window),
    .load_first_rows      (load_first_rows),
    .load_prefetch_first  (load_prefetch_first),
    .load_prefetch_second (load_prefetch_second),
    .load_spill_low       (load_spill_low),
    .load_spill_high      (load_spill_high),
    .load_points          (load_points),
    .load_lanes           (load_lanes),
    .load_first_zero      (load_first_zero),
    .load_slot            (load_slot),
    .load_row_spill       (load_row_spill),
    .load_row             (load_row),
    .load_stamp           (load_stamp),
    .stamp_now            (stamp_now)
  );

  // --------------------------------------------------------------------------
  // Lattice store
  // --------------------------------------------------------------------------

  logic [1:0]  box_pass;
  logic [13:0] rise [9];
  logic [13:0] bend [9];

  fex_lattice_store u_store (
    .clk                  (clk),
    .scan_en              (scan_en),
    .tile_rdata           (tile_rdata),
    .load_window          (load_window),
    .load_first_rows      (load_first_rows),
    .load_prefetch_first  (load_prefetch_first),
    .load_prefetch_second (load_prefetch_second),
    .load_spill_low       (load_spill_low),
    .load_spill_high      (load_spill_high),
    .load_points          (load_points),
    .load_lanes           (load_lanes),
    .load_first_zero      (load_first_zero),
    .load_slot            (load_slot),
    .load_row_spill       (load_row_spill),
    .box_pass             (box_pass),
    .rise                 (rise),
    .bend                 (bend)
  );

  // --------------------------------------------------------------------------
  // Sample control
  // --------------------------------------------------------------------------

  logic [3:0] haar_select;
  logic [4:0] weight_row;
  logic [1:0] weight_column;
  logic       response_valid;
  logic       response_restart;
  logic       response_write;

  fex_sample_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .load_window       (load_window),
    .load_row          (load_row),
    .load_stamp        (load_stamp),
    .stamp_now         (stamp_now),
    .box_pass          (box_pass),
    .haar_select       (haar_select),
    .weight_row        (weight_row),
    .weight_column     (weight_column),
    .response_valid    (response_valid),
    .response_restart  (response_restart),
    .response_write    (response_write),
    .stat_kpt_cycles   (stat_kpt_cycles),
    .stat_bank_latency (stat_bank_latency)
  );

  // --------------------------------------------------------------------------
  // Haar buffer and lanes
  // --------------------------------------------------------------------------

  logic signed [13:0] haar_x     [LANES];
  logic signed [13:0] haar_y     [LANES];
  logic signed [15:0] response_x [LANES];
  logic signed [15:0] response_y [LANES];

  fex_haar_buffer #(
    .LANES (LANES)
  ) u_haar_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .rise        (rise),
    .bend        (bend),
    .haar_select (haar_select),
    .haar_x      (haar_x),
    .haar_y      (haar_y)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    fex_haar_lane #(
      .LANE (k)
    ) u_lane (
      .clk           (clk),
      .haar_x        (haar_x[k]),
      .haar_y        (haar_y[k]),
      .weight_row    (weight_row),
      .weight_column (weight_column),
      .response_x    (response_x[k]),
      .response_y    (response_y[k])
    );
  end

  // --------------------------------------------------------------------------
  // Accumulators and link
  // --------------------------------------------------------------------------

  logic        entry_valid;
  logic [73:0] entry_values;

  fex_descriptor_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .response_x       (response_x),
    .response_y       (response_y),
    .response_valid   (response_valid),
    .response_restart (response_restart),
    .response_write   (response_write),
    .entry_valid      (entry_valid),
    .entry_values     (entry_values)
  );

  fex_keypoint_link u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_values   (entry_values),
    .store_count    (store_count),
    .commit         (commit),
    .head_x         (head_x),
    .head_y         (head_y),
    .head_size      (head_size),
    .head_lap       (head_lap),
    .head_resp      (head_resp),
    .head_group     (head_group),
    .kpt_valid      (kpt_valid),
    .kpt_last       (kpt_last),
    .kpt_data       (kpt_data),
    .kpt_info       (kpt_info),
    .kpt_credit     (kpt_credit),
    .stat_kpt_count (stat_kpt_count)
  );

  // Lane count
  // The Haar buffer, the lane weights and the accumulator's column order are
  // built for five lanes, so any other count would give wrong descriptors.
  if (LANES != 5) begin : g_lane_count
    $fatal(1, "fex_describer: the sampling array is built for LANES = 5, not %0d", LANES);
  end

endmodule
