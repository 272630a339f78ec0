// ============================================================================
// fex_sample_control.sv : sample cycle tags and sampling status
// ============================================================================

module fex_sample_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_window,
  input  logic [4:0]  load_row,
  input  logic [5:0]  load_stamp,
  input  logic [5:0]  stamp_now,

  output logic [1:0]  box_pass,
  output logic [3:0]  haar_select,
  output logic [4:0]  weight_row,
  output logic [1:0]  weight_column,
  output logic        response_valid,
  output logic        response_restart,
  output logic        response_write,

  output logic [15:0] stat_kpt_cycles,
  output logic [15:0] stat_bank_latency
);

  // --------------------------------------------------------------------------
  // Sample cycle
  // --------------------------------------------------------------------------

  // A row load is followed by the four sample cycles of its sample row, the
  // last of which overlaps the next row load. Sample cycle c loads the Haar
  // responses of pass c and the lane registers for weigh cycle c.
  logic [3:0] column_select;
  logic [4:0] box_row;
  logic [5:0] box_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_select <= '0;
    end else if (load_window) begin
      column_select <= 4'b0001;
    end else begin
      column_select <= {column_select[2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (load_window) begin
      box_row   <= load_row;
      box_stamp <= load_stamp;
    end
  end

  assign box_pass      = column_select[1:0];
  assign haar_select   = column_select;
  assign weight_row    = box_row;
  assign weight_column = {column_select[3] || column_select[2], column_select[3] || column_select[1]};

  // --------------------------------------------------------------------------
  // Weigh and response cycles
  // --------------------------------------------------------------------------

  logic weigh_valid;
  logic weigh_restart;
  logic weigh_write;
  logic band_first;
  logic band_last;

  assign band_first = box_row == 5'd0 || box_row == 5'd5 || box_row == 5'd10 || box_row == 5'd15;
  assign band_last  = box_row == 5'd4 || box_row == 5'd9 || box_row == 5'd14 || box_row == 5'd19;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weigh_valid    <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      weigh_valid    <= column_select != 4'd0;
      response_valid <= weigh_valid;
    end
  end

  always_ff @(posedge clk) begin
    weigh_restart    <= band_first;
    weigh_write      <= band_last;
    response_restart <= weigh_restart;
    response_write   <= weigh_write;
  end

  // --------------------------------------------------------------------------
  // Bank latency
  // --------------------------------------------------------------------------

  // The Haar responses of passes 0 to 2 load in sample cycles 0 to 2. Each
  // is counted from the stamp of the row tile address, both cycles counted.
  logic [5:0] latency;

  assign latency = stamp_now - box_stamp + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_bank_latency <= '0;
    end else if (column_select[2:0] != 3'd0 && 16'(latency) > stat_bank_latency) begin
      stat_bank_latency <= 16'(latency);
    end
  end

  // --------------------------------------------------------------------------
  // Keypoint cycles
  // --------------------------------------------------------------------------

  logic        first_sample;
  logic        last_sample;
  logic [15:0] sample_cycles;

  assign first_sample = column_select[0] && box_row == 5'd0;
  assign last_sample  = column_select[3] && box_row == 5'd19;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_cycles   <= '0;
      stat_kpt_cycles <= '0;
    end else begin
      sample_cycles <= first_sample ? 16'd1 : sample_cycles + 16'd1;
      if (last_sample) begin
        stat_kpt_cycles <= sample_cycles + 16'd1;
      end
    end
  end

endmodule
