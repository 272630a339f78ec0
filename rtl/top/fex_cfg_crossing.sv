// ============================================================================
// fex_cfg_crossing.sv : configuration handshake from ring_clk to clk
// ============================================================================

module fex_cfg_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        config_write,
  input  logic [26:0] config_vector,

  input  logic        clk,
  input  logic        rst_n,
  output logic [26:0] captured_vector,
  output logic        refresh
);

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        refresh_synced;
  logic        write_pending;
  logic        idle;
  logic        start;
  logic [26:0] held_vector;

  // Ring side
  fex_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  fex_sync u_refresh_sync (
    .clk      (ring_clk),
    .data_in  (refresh),
    .data_out (refresh_synced)
  );

  assign idle  = !request && !acknowledge_synced;
  assign start = idle && (write_pending || refresh_synced);

  // Held vector is not reset, so a ring reset never hands a reset value to the core
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_vector <= config_vector;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request       <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= config_write || (write_pending && !start);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // Core side
  fex_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // The acknowledge is held high through a core reset, so a request raised
  // before the release is answered without a capture. The refresh request
  // stays high until a capture after the release, and the pixel intake waits
  // for it, so the captured vector needs no reset value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
      refresh     <= 1'b1;
    end else begin
      acknowledge <= request_synced;
      if (request_synced && !acknowledge) begin
        refresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_synced && !acknowledge) begin
      captured_vector <= held_vector;
    end
  end

endmodule
