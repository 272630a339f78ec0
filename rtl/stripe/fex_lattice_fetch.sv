// ============================================================================
// fex_lattice_fetch.sv : descriptor tile requests and load tags
// ============================================================================

module fex_lattice_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  frame_phase,
  input  logic [15:0] wr_pos,

  input  logic        next_valid,
  input  logic [15:0] next_deadline,
  input  logic [7:0]  next_x,
  input  logic        next_first_row,
  input  logic        next_size,
  output logic        next_second,
  output logic        next_met,
  output logic        commit,

  input  logic [5:0]  store_count,
  output logic        guard_hold,

  output logic        tile_valid,
  output logic [5:0]  tile_row,
  output logic [5:0]  tile_word,
  output logic        tile_spill,
  input  logic        tile_rdata_valid,

  output logic        load_window,
  output logic        load_first_rows,
  output logic        load_prefetch_first,
  output logic        load_prefetch_second,
  output logic        load_spill_low,
  output logic        load_spill_high,
  output logic [8:0]  load_points,
  output logic [2:0]  load_lanes,
  output logic        load_first_zero,
  output logic [19:0] load_slot,
  output logic        load_row_spill,
  output logic [4:0]  load_row,
  output logic [5:0]  load_stamp,
  output logic [5:0]  stamp_now
);

  localparam int KIND_WINDOW = 0;
  localparam int KIND_FIRST  = 1;
  localparam int KIND_SECOND = 2;
  localparam int KIND_LOW    = 3;
  localparam int KIND_HIGH   = 4;

  // --------------------------------------------------------------------------
  // Geometry of the next keypoint
  // --------------------------------------------------------------------------

  // Offset of lattice point 0 from the first word, with the x = 31 case of
  // size 21 kept apart as the edge case (point 0 at column -1)
  logic [1:0] next_offset;
  logic       next_edge;
  logic       next_spill;
  logic       next_null;

  assign next_offset = next_size ? next_x[1:0] : next_x[1:0] + 2'd3;
  assign next_edge   = next_size && next_x == 8'd31;
  assign next_spill  = next_size && next_x[1:0] != 2'd0 && !next_edge;
  assign next_null   = next_size && next_first_row;

  // --------------------------------------------------------------------------
  // Readiness
  // --------------------------------------------------------------------------

  logic        start;
  logic [9:0]  newest_row;
  logic [5:0]  newest_word;
  logic [15:0] ready_target;
  logic [15:0] ready_distance;
  logic        target_valid;
  logic        ready;

  assign newest_row     = next_deadline[15:6] - (next_size ? 10'd1 : 10'd22);
  assign newest_word    = 6'((next_x + (next_size ? 8'd31 : 8'd21)) >> 2);
  assign ready_distance = wr_pos - ready_target;

  always_ff @(posedge clk) begin
    ready_target <= {newest_row, newest_word};
  end

  // A start moves the next keypoint on, so both stages restart from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      ready        <= 1'b0;
    end else begin
      target_valid <= next_valid && !start;
      ready        <= target_valid && !start && ready_distance != 16'd0 && !ready_distance[15];
    end
  end

  // --------------------------------------------------------------------------
  // Keypoint state
  // --------------------------------------------------------------------------

  logic       active;
  logic [4:0] active_row;
  logic [5:0] active_address;
  logic [5:0] active_base;
  logic [5:0] active_word;
  logic       active_size;
  logic [1:0] active_offset;
  logic       active_edge;
  logic       active_spill;
  logic       high_pending;
  logic [9:0] guard_row;

  logic       first_done;
  logic       second_done;
  logic       low_done;
  logic [9:0] prepared_base;
  logic [5:0] prepared_word;
  logic       prepared_size;
  logic [1:0] prepared_offset;
  logic       prepared_edge;
  logic       prepared_spill;
  logic       prepared_null;

  // --------------------------------------------------------------------------
  // Row tiles (phase-2 slot)
  // --------------------------------------------------------------------------

  // The row tile of lattice row v + 2 is issued in phase 0 for every sample
  // row v, so its last Haar responses load six cycles after its address.
  // A keypoint pauses by whole frames before the last row of a band while the
  // record store cannot take the band's four entries, so a band never waits
  // for room and the latency holds.
  logic       row_phase;
  logic       band_end;
  logic       store_full;
  logic       blocked;
  logic       advance;
  logic [5:0] start_address;
  logic [5:0] active_step;

  assign row_phase     = frame_phase == 2'd0;
  assign band_end      = active_row == 5'd4 || active_row == 5'd9 || active_row == 5'd14 || active_row == 5'd19;
  assign store_full    = store_count > 6'd28;
  assign blocked       = band_end && store_full;
  assign start         = row_phase && !active && first_done && second_done && (low_done || !prepared_spill);
  assign advance       = row_phase && active && !blocked;
  assign commit        = advance && active_row == 5'd19;
  assign start_address = prepared_base[5:0] + (prepared_size ? 6'd6 : 6'd4);
  assign active_step   = active_size ? 6'd3 : 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      next_second <= 1'b0;
    end else begin
      if (start) begin
        active      <= 1'b1;
        next_second <= 1'b1;
      end else if (commit) begin
        active      <= 1'b0;
        next_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_row     <= 5'd1;
      active_address <= start_address + (prepared_size ? 6'd3 : 6'd2);
      active_base    <= prepared_base[5:0];
      active_word    <= prepared_word;
      active_size    <= prepared_size;
      active_offset  <= prepared_offset;
      active_edge    <= prepared_edge;
      active_spill   <= prepared_spill;
    end else if (advance) begin
      active_row     <= active_row + 5'd1;
      active_address <= active_address + active_step;
    end
  end

  // Guard
  // Word steps stop before the write replaces word W0 of the next lattice row
  // to be read, so a paused keypoint holds the stream only once the write has
  // caught up with it. The spill words need no guard of their own: the low
  // tile is read before the start and the high tile in the first frame.
  always_ff @(posedge clk) begin
    if (start) begin
      guard_row <= prepared_base + (prepared_size ? 10'd9 : 10'd6);
    end else if (advance) begin
      guard_row <= guard_row + 10'(active_step);
    end
  end

  assign guard_hold = active && {guard_row, active_word} == wr_pos;

  // --------------------------------------------------------------------------
  // Prefetch and spill tiles (phase-3 slot)
  // --------------------------------------------------------------------------

  // The next keypoint meets its deadline with row 0. Row 0 is read two frames
  // before the active keypoint ends, so a keypoint meets its deadline at
  // about its start of sampling and a stall forecast from the start times
  // holds. Row 0 waits until the store has room for the last band of the
  // active keypoint, which then cannot pause, so the rows of only one
  // keypoint are open between the queue deadlines and the guard. Spill slots
  // 16 to 21 free up once the previous keypoint has issued its last row,
  // slots 0 to 15 once the active one has issued lattice row 15, and the low
  // spill tile is read before row 0.
  logic extra_phase;
  logic low_free;
  logic first_due;
  logic take_first;
  logic take_second;
  logic take_high;
  logic take_low;

  assign extra_phase = frame_phase == 2'd1;
  assign low_free    = !active || active_row >= 5'd14;
  assign first_due   = !active || (active_row >= 5'd18 && !store_full);
  assign take_first  = extra_phase && ready && next_valid && !first_done && first_due;
  assign take_second = extra_phase && !take_first && first_done && !second_done;
  assign take_high   = extra_phase && !take_first && !take_second && high_pending;
  assign take_low    = extra_phase && !take_first && !take_second && !take_high
                    && ready && next_valid && next_spill && !low_done && low_free;
  assign next_met    = take_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_done   <= 1'b0;
      second_done  <= 1'b0;
      low_done     <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      if (start) begin
        first_done   <= 1'b0;
        second_done  <= 1'b0;
        low_done     <= 1'b0;
        high_pending <= prepared_spill;
      end else begin
        first_done   <= first_done || take_first;
        second_done  <= second_done || take_second;
        low_done     <= low_done || take_low;
        high_pending <= high_pending && !take_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first || take_low) begin
      prepared_base   <= next_deadline[15:6];
      prepared_word   <= next_deadline[5:0];
      prepared_size   <= next_size;
      prepared_offset <= next_offset;
      prepared_edge   <= next_edge;
      prepared_spill  <= next_spill;
      prepared_null   <= next_null;
    end
  end

  // Pause with the next keypoint open
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_phase && active && blocked && first_done));
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= start || advance || (take_first && !next_null) || take_second || take_high || take_low;
    end
  end

  always_ff @(posedge clk) begin
    tile_spill <= take_high || take_low;
    if (start) begin
      tile_row  <= start_address;
      tile_word <= prepared_word;
    end else if (advance) begin
      tile_row  <= active_address;
      tile_word <= active_word;
    end else if (take_first) begin
      tile_row  <= next_deadline[11:6];
      tile_word <= next_deadline[5:0];
    end else if (take_second) begin
      tile_row  <= prepared_base[5:0] + (prepared_size ? 6'd3 : 6'd2);
      tile_word <= prepared_word;
    end else if (take_high) begin
      tile_row  <= active_base + 6'd48;
      tile_word <= active_word + 6'd16;
    end else begin
      tile_row  <= next_deadline[11:6];
      tile_word <= next_deadline[5:0] + 6'd16;
    end
  end

  // --------------------------------------------------------------------------
  // Load tags
  // --------------------------------------------------------------------------

  // Stage 0 is the request cycle, stage 1 the address cycle (its time is the
  // stamp of the bank latency) and stage 3 the cycle the rotated words arrive.
  localparam int STAGES = 4;

  logic [4:0] tag_kind     [STAGES];
  logic       tag_start    [STAGES];
  logic       tag_prepared [STAGES];
  logic       tag_null     [STAGES];
  logic [4:0] tag_row      [STAGES];
  logic [5:0] clock_count;
  logic [5:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_count <= '0;
      for (int s = 0; s < STAGES; s++) begin
        tag_kind[s] <= '0;
      end
    end else begin
      clock_count <= clock_count + 6'd1;
      tag_kind[0] <= {take_high, take_low, take_second, take_first, start || advance};
      for (int s = 1; s < STAGES; s++) begin
        tag_kind[s] <= tag_kind[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_start[0]    <= start;
    tag_prepared[0] <= !(start || advance || take_high);
    tag_null[0]     <= take_first && next_null;
    tag_row[0]      <= start ? 5'd0 : active_row;
    for (int s = 1; s < STAGES; s++) begin
      tag_start[s]    <= tag_start[s-1];
      tag_prepared[s] <= tag_prepared[s-1];
      tag_null[s]     <= tag_null[s-1];
      tag_row[s]      <= tag_row[s-1];
    end
    stamp      <= clock_count;
    load_stamp <= stamp;
  end

  assign stamp_now = clock_count;

  // Point and lane selects, decoded one cycle ahead of the data
  logic       select_size;
  logic [1:0] select_offset;
  logic       select_edge;
  logic       select_null;
  logic [3:0] select_code;

  assign select_size   = tag_prepared[2] ? prepared_size : active_size;
  assign select_offset = tag_prepared[2] ? prepared_offset : active_offset;
  assign select_edge   = tag_prepared[2] ? prepared_edge : active_edge;
  assign select_null   = tag_null[2];
  assign select_code   = select_size ? (select_edge ? 4'd8 : 4'd4 + 4'(select_offset)) : 4'(select_offset);

  always_ff @(posedge clk) begin
    load_points     <= '0;
    load_lanes      <= '0;
    load_slot       <= '0;
    if ((tag_kind[2][KIND_WINDOW] || tag_kind[2][KIND_FIRST] || tag_kind[2][KIND_SECOND]) && !select_null) begin
      load_points[select_code] <= 1'b1;
    end
    if (tag_kind[2][KIND_LOW] || tag_kind[2][KIND_HIGH]) begin
      load_lanes <= 3'((4'b0001 << select_offset) >> 1);
    end
    load_slot[tag_row[2]] <= 1'b1;
    load_first_zero <= tag_kind[2][KIND_LOW] && prepared_null;
    load_row_spill  <= active_spill;
  end

  // Null tiles read nothing and load zeros
  logic load_enable;

  assign load_enable          = tag_null[3] || tile_rdata_valid;
  assign load_window          = tag_kind[3][KIND_WINDOW] && load_enable;
  assign load_first_rows      = tag_start[2];
  assign load_prefetch_first  = tag_kind[3][KIND_FIRST] && load_enable;
  assign load_prefetch_second = tag_kind[3][KIND_SECOND] && load_enable;
  assign load_spill_low       = tag_kind[3][KIND_LOW] && load_enable;
  assign load_spill_high      = tag_kind[3][KIND_HIGH] && load_enable;
  assign load_row             = tag_row[3];

endmodule
