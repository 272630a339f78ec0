// ============================================================================
// fex_lattice_store.sv : lattice window and column differences
// ============================================================================

module fex_lattice_store (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [1023:0] tile_rdata,

  input  logic          load_window,
  input  logic          load_first_rows,
  input  logic          load_prefetch_first,
  input  logic          load_prefetch_second,
  input  logic          load_spill_low,
  input  logic          load_spill_high,
  input  logic [8:0]    load_points,
  input  logic [2:0]    load_lanes,
  input  logic          load_first_zero,
  input  logic [19:0]   load_slot,
  input  logic          load_row_spill,

  input  logic [1:0]    box_pass,
  output logic [13:0]   rise [9],
  output logic [13:0]   bend [9]
);

  localparam int POINTS = 22;
  localparam int BITS   = 14;
  localparam int WIDTH  = POINTS * BITS;

  // Tile column of lattice point i for each select code: size 15 with
  // offsets 0 to 3, size 21 with offsets 0 to 3, and size 21 at x = 31.
  // Columns past the tile belong to the spill word and read as zero here.
  function automatic int point_column(input int code, input int point);
    int column;
    if (code < 4) begin
      column = code + 2 * point;
    end else if (code < 8) begin
      column = code - 4 + 3 * point;
    end else begin
      column = 3 * point - 1;
    end
    return (column >= 0 && column < 64) ? column : -1;
  endfunction

  function automatic logic [BITS-1:0] tile_point(input logic [1023:0] data, input int column);
    return data[64 * (column / 4) + 16 * (column % 4) +: BITS];
  endfunction

  // --------------------------------------------------------------------------
  // Point selection
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] tile_row;

  always_comb begin
    int column;
    tile_row = '0;
    for (int i = 0; i < POINTS; i++) begin
      for (int code = 0; code < 9; code++) begin
        column = point_column(code, i);
        if (column >= 0) begin
          tile_row[i*BITS +: BITS] = tile_row[i*BITS +: BITS]
                                   | (tile_point(tile_rdata, column) & {BITS{load_points[code]}});
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spill points
  // --------------------------------------------------------------------------

  // Element j of a spill tile is at position 3 j mod 16, and the last lattice
  // point sits in lane offset - 1 of the spill word.
  logic [BITS-1:0] spill_element [16];
  logic [BITS-1:0] spill_low     [16];
  logic [BITS-1:0] spill_high    [6];
  logic            spill_low_clk;
  logic            spill_high_clk;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      spill_element[j] = '0;
      for (int lane = 0; lane < 3; lane++) begin
        spill_element[j] = spill_element[j]
                         | (tile_point(tile_rdata, 4 * ((3 * j) % 16) + lane) & {BITS{load_lanes[lane]}});
      end
    end
    if (load_first_zero) begin
      spill_element[0] = '0;
    end
  end

  fex_clock_gate u_spill_low_gate (
    .clk         (clk),
    .enable      (load_spill_low),
    .test_enable (scan_en),
    .gated_clk   (spill_low_clk)
  );

  fex_clock_gate u_spill_high_gate (
    .clk         (clk),
    .enable      (load_spill_high),
    .test_enable (scan_en),
    .gated_clk   (spill_high_clk)
  );

  always_ff @(posedge spill_low_clk) begin
    for (int j = 0; j < 16; j++) begin
      spill_low[j] <= spill_element[j];
    end
  end

  always_ff @(posedge spill_high_clk) begin
    for (int j = 0; j < 6; j++) begin
      spill_high[j] <= spill_element[j];
    end
  end

  // Spill point of the lattice row being loaded
  logic [BITS-1:0] slot_point;

  always_comb begin
    slot_point = '0;
    for (int r = 0; r < 20; r++) begin
      slot_point = slot_point | ((r + 2 < 16 ? spill_low[(r+2)%16] : spill_high[(r+2-16)%6]) & {BITS{load_slot[r]}});
    end
    slot_point = slot_point & {BITS{load_row_spill}};
  end

  // --------------------------------------------------------------------------
  // Prefetch rows
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] prefetch_first;
  logic [WIDTH-1:0] prefetch_second;
  logic             prefetch_first_clk;
  logic             prefetch_second_clk;

  fex_clock_gate u_prefetch_first_gate (
    .clk         (clk),
    .enable      (load_prefetch_first),
    .test_enable (scan_en),
    .gated_clk   (prefetch_first_clk)
  );

  fex_clock_gate u_prefetch_second_gate (
    .clk         (clk),
    .enable      (load_prefetch_second),
    .test_enable (scan_en),
    .gated_clk   (prefetch_second_clk)
  );

  always_ff @(posedge prefetch_first_clk) begin
    prefetch_first <= tile_row;
  end

  always_ff @(posedge prefetch_second_clk) begin
    prefetch_second <= tile_row;
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // Rows shift down by one on every row load. Rows 0 and 1 of a keypoint
  // enter from the prefetch rows in the cycle before its first row load, with
  // their spill points from slots 0 and 1. The previous keypoint's last row
  // load is at least a frame earlier, so its passes have ended by then.
  logic [WIDTH-1:0] window [3];
  logic [WIDTH-1:0] row_spill_first;
  logic [WIDTH-1:0] row_spill_second;
  logic [WIDTH-1:0] row_spill_new;
  logic             window_clk;

  assign row_spill_first  = {spill_low[0] & {BITS{load_row_spill}}, {(WIDTH-BITS){1'b0}}};
  assign row_spill_second = {spill_low[1] & {BITS{load_row_spill}}, {(WIDTH-BITS){1'b0}}};
  assign row_spill_new    = {slot_point, {(WIDTH-BITS){1'b0}}};

  fex_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load_window || load_first_rows),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[2] <= load_first_rows ? prefetch_second | row_spill_second : tile_row | row_spill_new;
    window[1] <= load_first_rows ? prefetch_first | row_spill_first : window[2];
    window[0] <= window[1];
  end

  // --------------------------------------------------------------------------
  // Column differences
  // --------------------------------------------------------------------------

  // Pass 0 takes lattice columns 0 to 8 in the row load cycle, with the new
  // row straight from the tile, and passes 1 and 2 take columns 7 to 15 and
  // 14 to 21 from the window in the next two cycles. Position 8 of pass 2
  // would be column 22, which no sample uses, so it keeps the pass 0 source.
  logic [BITS-1:0] point [3][9];

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      point[2][m] = tile_row[m*BITS +: BITS];
      point[1][m] = window[2][m*BITS +: BITS];
      point[0][m] = window[1][m*BITS +: BITS];
    end
    if (box_pass[0]) begin
      for (int m = 0; m < 9; m++) begin
        for (int r = 0; r < 3; r++) begin
          point[r][m] = window[r][(7+m)*BITS +: BITS];
        end
      end
    end
    if (box_pass[1]) begin
      for (int m = 0; m < 8; m++) begin
        for (int r = 0; r < 3; r++) begin
          point[r][m] = window[r][(14+m)*BITS +: BITS];
        end
      end
    end
  end

  // Rise spans both rows of a sample, bend is the second difference down the
  // column. Both are exact modulo 2^14 because |dx| and |dy| stay below 4,591.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++) begin
      rise[m] <= point[2][m] - point[0][m];
      bend[m] <= point[2][m] - (point[1][m] << 1) + point[0][m];
    end
  end

endmodule
