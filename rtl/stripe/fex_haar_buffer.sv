// ============================================================================
// fex_haar_buffer.sv : Haar responses of a sample row for the lanes
// ============================================================================

module fex_haar_buffer #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic [13:0]        rise [9],
  input  logic [13:0]        bend [9],
  input  logic [3:0]         haar_select,

  output logic signed [13:0] haar_x [LANES],
  output logic signed [13:0] haar_y [LANES]
);

  // --------------------------------------------------------------------------
  // Haar responses of one pass
  // --------------------------------------------------------------------------

  logic [13:0] pass_x [7];
  logic [13:0] pass_y [7];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      pass_x[k] = rise[k] - (rise[k+1] << 1) + rise[k+2];
      pass_y[k] = bend[k+2] - bend[k];
    end
  end

  // --------------------------------------------------------------------------
  // Hold and queue registers
  // --------------------------------------------------------------------------

  // Pass p forms samples 7p to 7p + 6 while haar_select[p] is set. Samples 5
  // and 6 of pass 0, 10 to 13 of pass 1 and 15 to 19 of pass 2 wait one cycle
  // before the lanes take them.
  logic [13:0] hold_x  [5];
  logic [13:0] hold_y  [5];
  logic [13:0] queue_x [4];
  logic [13:0] queue_y [4];
  logic        hold_clk;
  logic        queue_clk;

  fex_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (haar_select[0] || haar_select[2]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  fex_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (haar_select[1]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int k = 0; k < 5; k++) begin
      if (haar_select[0] && k < 2) begin
        hold_x[k] <= pass_x[k+5];
        hold_y[k] <= pass_y[k+5];
      end else begin
        hold_x[k] <= pass_x[k+1];
        hold_y[k] <= pass_y[k+1];
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < 4; k++) begin
      queue_x[k] <= pass_x[k+3];
      queue_y[k] <= pass_y[k+3];
    end
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  // In weigh cycle c lane k takes sample 5 c + k, loaded in the cycle before
  logic [13:0] second_x [LANES];
  logic [13:0] second_y [LANES];
  logic [13:0] third_x  [LANES];
  logic [13:0] third_y  [LANES];
  logic        lane_clk;

  for (genvar k = 0; k < LANES; k++) begin : g_source
    if (k < 2) begin : g_second_hold
      assign second_x[k] = hold_x[k];
      assign second_y[k] = hold_y[k];
    end else begin : g_second_pass
      assign second_x[k] = pass_x[k-2];
      assign second_y[k] = pass_y[k-2];
    end

    if (k < 4) begin : g_third_queue
      assign third_x[k] = queue_x[k];
      assign third_y[k] = queue_y[k];
    end else begin : g_third_pass
      assign third_x[k] = pass_x[k-4];
      assign third_y[k] = pass_y[k-4];
    end
  end

  fex_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (haar_select != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      haar_x[k] <= (pass_x[k] & {14{haar_select[0]}}) | (second_x[k] & {14{haar_select[1]}})
                 | (third_x[k] & {14{haar_select[2]}}) | (hold_x[k] & {14{haar_select[3]}});
      haar_y[k] <= (pass_y[k] & {14{haar_select[0]}}) | (second_y[k] & {14{haar_select[1]}})
                 | (third_y[k] & {14{haar_select[2]}}) | (hold_y[k] & {14{haar_select[3]}});
    end
  end

endmodule
